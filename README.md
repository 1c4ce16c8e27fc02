# Nebo-VWR

Nebo-VWR is the virtual-wire relay fabric of a multi-FPGA prototyping
interconnect chip, in ASAP7. Sixteen link ports receive framed 32-bit words at
1.5 GHz (clk_line). Every received 64-bit slot is written into its input port's
slot buffer, and every output port reads one slot per clk_half cycle from any
input port's buffer under a compiled schedule, so values are retimed between
links with different multiplexing ratios and frame phases. The block also
carries the trace engine's 384-bit bus through two clk_trc stages. It is one
flat level, `nebo_vwr`, with 48 SRAM macros.

![Routed layout of run signoff-3, signal layers M1 to M7](runs/layout.png)

**Status: not signed off.** The whole sign-off run of the frozen design
(run `signoff-3` in `runs/`, layout built by the flow of commit 9c447a8)
printed SIGNOFF FAIL: static IR drop failed, and DRC rule M4.S.2 was open on
a pending row whose reason starts with 'tool:'. The IR items have been added
to `signoff/pending` with their figures since. Every other check of the
command passed, and so did every own check.
**RTL freeze is declared** (see below).

## Targets and results

Figures from run `signoff-3`: the whole sign-off run, both modes, at the slow,
typical and fast corners, on the routed layout and GDS of commit 9c447a8's
flow, and the own checks on the same layout with that run's parasitics. The
block is one level, so these flat timing figures are the sign-off timing
itself.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 Gb/s | 768 Gb/s (0.9961 slots per port per clk_half cycle) | sign-off bench, `+test=workload` |
| Relay latency | at most 18 clk_line cycles | 16 (15 in the other receive word phase) | sign-off bench, `+test=latency` |
| Setup at SS, both modes, 5% OCV | no negative slack | +20.0 ps (42 of 42 slack items) | signoff-3 |
| Hold at every corner | no negative slack | +7.6 ps | signoff-3 |
| Router violations, opens, shorts | none | 0 | signoff-3, routing |
| LVS (opens, shorts, ports, wells) | none | none, 7 of 7 items | signoff-3 |
| DRC | no rule that stock blocks keep | 620 M4.S.2 markers, all inside the kit's macro views; open, 'tool:' row | signoff-3 |
| Static IR drop | 2.5% per rail | 3.86% VDD, 5.03% VSS: **missed** | signoff-3 |
| Power | none set | 288 mW at TT on the workload | signoff-3 |
| Equivalence, netlist and RTL | equal | equal (sign-off's equiv, and the equivalence check in CI) | signoff-3 |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 16 of 20 control (80%) | signoff-3 |
| Coverage | 90% lines and branches | 99.7% lines (580 of 582), 98.3% branches (227 of 231) | signoff-3 |
| Insertion delay, clk_line / divided, SS | 380 / 450 ps | 370.7 / 366.9 and 373.3 ps | own clock report, signoff-3 |
| Skew per domain, SS and FF | 60 ps | at most 34.2 ps | own clock report, signoff-3 |
| Arrival spread at ratio crossings, SS and FF | 60 ps | at most 31.7 ps | own crossing report, signoff-3 |
| SLVT share | at most 28% | 4.99% of standard cells | own check, signoff-3 |
| Utilization, outline | 56%, 1.4:1 | 55.93% synthesized; core 266.49 x 190.35 um (1.4000:1) | floorplan check, signoff-3 |
| Scan | 32 chains, flushed | 32 chains, 0 mismatches | own scan flush, signoff-3 |

## Closed and open

Closed: the full-size RTL and its freeze, the bench (eleven runs, all passing
in sign-off), coverage and mutants, the constraints for both modes, the flow
from synthesis to GDS (router violations 0, setup and hold met in sign-off),
LVS, electrical rules, parasitics, power, equivalence, the clock-tree targets
(insertion, skew, arrival spread at SS and FF), SLVT share, the floorplan and
scan targets, and the own checks with their self-tests.

Open, each in `signoff/pending` with its figure:

- Static IR drop, 3.86% on VDD and 5.03% on VSS against 2.5%, worst in the
  macro rows along the north and south edges. A trial mesh of 2 um M8 and M9
  stripes every 5 um met the limit (2.02% and 2.20%) but broke the 1 um
  spacing beside wide M8 metal (`runs/signoff-3.rst`). One of 2 um stripes
  every 6 um met it in a whole run (2.49% and 2.20%, run `signoff-4`, which
  read SIGNOFF OPEN), but that layout's clk_line insertion read 382.0 ps at SS
  against 380 in the own clock report, so the grid was reverted
  (`runs/signoff-4.rst`).
- DRC rule M4.S.2, a 'tool:' row: every marker lies inside the kit's
  `fakeregfile_128x64` and `fakeram7_128x64` views, whose LEF puts signal pins
  24 nm from the ends of their own supply straps (rule 40 nm), and sign-off
  checks a black-box macro's own metal. The router's DRC, 0 violations and run
  in CI, is the check that stands in for the spacing between the design's
  wires and the macros.

Also open, not sign-off items: the macro clock pins are not tapped about 30 ps
early as the plan asks (the clock-tree step's estimate puts them 12 to 13 ps
after their region's registers; hold is met by repair); the DRC deck ran on
112 of the die's 560 windows, as sign-off draws them; four mutants of thirty
and four control mutants of twenty survive the bench (the mutants check
passes at its bar; the survivors are named in the sign-off report); the interface chapter leaves the parity count of the first
entry after a transmitter starts unsettled; and a port's half-clock gate enable
can change on a clk_half edge in zero-delay simulation, which timing covers
but the RTL simulation does not model.

## RTL freeze

RTL freeze is declared with run `signoff-3`: the RTL of commit 8995f45 at
DEPTH 2, 94,621 cells from synthesis, and the outline that 56% utilization at
1.4:1 gives from that netlist: core 266.490 x 190.350 um, die 270.810 x
194.670 um, frozen as `CORE_SIZE` in `flow/flow.mk`. From here an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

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
| `make ci` | the test command, in two halves that run side by side. The function half runs the testbench, mutants and coverage through sign-off and the own checks' self-tests. The layout half runs the flow at full size through detailed routing and the ECO stage, then sign-off's timing, routing and parasitics checks on that design beside the floorplan check, the equivalence check and the early sign-off run, and last the own clock and crossing reports on those parasitics |
| `make final` | synthesis to GDS, in `build/nebo_vwr/`; the ECO stage (`flow/eco.tcl`, checkpoint `6_eco`) repairs the routed database before the final stage |
| `make views` | the hand-off views of the final database in `build/nebo_vwr/views/` (see `doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off run with `--record`, the own checks, the views check and the equivalence check on the final netlist |
| `make own-checks` | clock insertion and skew, the crossing report, SLVT share, scan flush, the reset check, the floorplan check and the hold buffer count on the routed design |
| `make equivalence` | the routed netlist proved equal to the RTL (`EQUIVALENCE_DEF` names another DEF) |
| `make self-tests` | each own check and the equivalence check run on a bad input of their own, which they must fail |
| `make model` | the reference model's self-test |

`make ci` (`scripts/ci_halves.sh`) starts `make ci-function` and `make -j2 ci-layout` together, each into
its own log under `build/ci/`, and prints each log when its half ends, followed
by the wall time of both halves. The run fails when either half does. Stage
times are given in `runs/README.rst`.

`build/` is best made a link to a scratch folder before the first build.

## Tools

The tool that runs each step, its version and its own commands are given in
`tools/README.rst`. Every file that names one of these tools stands in `tools/`.
