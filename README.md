# Nebo-VWR

Nebo-VWR is the virtual-wire relay fabric of a multi-FPGA prototyping
interconnect chip, in ASAP7. Sixteen link ports receive framed 32-bit words at
1.5 GHz (clk_line). Every received 64-bit slot is written into its input port's
slot buffer, and every output port reads one slot per clk_half cycle from any
input port's buffer under a compiled schedule, so values are retimed between
links with different multiplexing ratios and frame phases. The block also
carries the trace engine's 384-bit bus through two clk_trc stages. It is one
flat level, `nebo_vwr`, with 48 SRAM macros.

![Routed layout](runs/layout.png)

**Status: not signed off.** The figures below come from the layout and
sign-off run recorded in `runs/` (commit given in the table's heading). Every
miss stands in `signoff/pending` with its figure.

## Targets and results

FIGURES_TABLE

## Closed and open

OPEN_LIST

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
