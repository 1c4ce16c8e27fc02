# Nebo-VWR

Nebo-VWR is the virtual-wire relay fabric of a multi-FPGA prototyping
interconnect chip, in ASAP7. Sixteen link ports receive framed 32-bit words at
1.5 GHz (clk_line). Every received 64-bit slot is written into its input port's
slot buffer, and every output port reads one slot per clk_half cycle from any
input port's buffer under a compiled schedule, so values are retimed between
links with different multiplexing ratios and frame phases. The block also
carries the trace engine's 384-bit bus through two clk_trc stages. It is one
flat level, `nebo_vwr`, with 48 SRAM macros.

![Routed layout of run signoff-1, signal layers M1 to M7](runs/layout.png)

**Status: not signed off.** The figures below come from the layout and
sign-off run recorded in `runs/` (commit given in the table's heading). Every
miss stands in `signoff/pending` with its figure.

## Targets and results

Figures from commit 516befb: the function and layout checks of `make ci`
(run `ci-516befb` in `runs/`) and, where marked, the one whole sign-off run on
an earlier routed layout (run `signoff-1`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 Gb/s | 768 Gb/s (0.9961 slots per port per clk_half cycle) | bench, `+test=workload` |
| Relay latency | at most 18 clk_line cycles | 16 (15 in the other receive word phase) | bench, `+test=latency` |
| Setup at SS, both modes, 5% OCV | no negative slack | met (42 of 42 slack items) | ci-516befb |
| Hold at SS and FF | no negative slack | met | ci-516befb |
| Router violations, opens, shorts | none | 0 | ci-516befb |
| Equivalence, routed netlist to RTL | equal | equal | ci-516befb |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | bench engineer's sign-off run on 516befb's bench |
| Coverage | 90% lines and branches | 99.7% lines, 98.7% branches | ci-516befb |
| Insertion delay, clk_line / divided | 380 / 450 ps | 375-402 / 372-399 ps, flow estimate | not measured on sign-off parasitics |
| Skew per domain | 60 ps | about 27 / 80 / 65 ps (line, half, quarter), flow estimate | not measured on sign-off parasitics |
| Arrival spread at ratio crossings | 60 ps | not measured on the current layout | open |
| Static IR drop | 2.5% per rail | not measured: the analysis failed on bracketed net names, since renamed | signoff-1 |
| SLVT share | at most 28% | 5.5% of cells | signoff-1 layout |
| Utilization, outline | 56%, 1.4:1 | 55.9% synthesized, core 266.49 x 190.35 um (1.40:1) | floorplan check |
| DRC, LVS | none | 708 DRC markers and 41 shorts, 2 opens on the earlier layout | signoff-1, not rerun |

## Closed and open

Closed: the full-size RTL, the bench (ten plus one runs, all passing), coverage
and mutants, the constraints for both modes, the flow from synthesis to GDS
with zero router violations and met setup and hold, equivalence of the routed
netlist, and the own checks with their self-tests.

Open, each in `signoff/pending` once a run judges it: DRC, LVS, parasitics,
power and IR drop, and port buffers were last judged on a layout before the
macro-pin and port-buffer fixes and must be judged again by a whole sign-off
run; the clock tree misses its insertion and skew targets by the flow's
estimate; the arrival-spread report has not run on the current layout; the
outline is not yet frozen (`CORE_SIZE`), so RTL freeze is not declared.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `vwr_pkg.sv` holds formats and the register map |
| `tb/` | the self-checking testbench, the macro models (`tb/macros/`) and models of the kit cells instantiated in the RTL (`tb/cells/`) |
| `model/` | the reference model, with its self-test |
| `constraints/` | the SDC for both modes (`SIGNOFF_MODE` = `func` or `shift`) |
| `flow/` | the layout flow, one script per stage, and its make include |
| `scripts/` | the project's own checks for what sign-off does not measure |
| `signoff/` | sign-off configuration, the locked limits, the bump feed points and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | the specification, the interface chapter, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's EDA tools (see `tools/README.rst` for the tool
that runs each step), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench, mutants and coverage through sign-off, the own checks' self-tests, the flow at full size through detailed routing, the early sign-off run on the placed design, the floorplan check, the equivalence check and sign-off's timing and routing checks on the routed design |
| `make final` | synthesis to GDS, in `build/nebo_vwr/` |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the own checks |
| `make own-checks` | clock insertion and skew, the crossing report, SLVT share, scan flush and the reset check on the routed design |
| `make model` | the reference model's self-test |

`build/` is best made a link to a scratch folder before the first build.
