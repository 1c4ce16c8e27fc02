# Nebo-VWR

Nebo-VWR is the virtual-wire relay fabric of a multi-FPGA prototyping
interconnect chip, in ASAP7. Sixteen link ports receive framed 32-bit words at
1.5 GHz (clk_line). Every received 64-bit slot is written into its input port's
slot buffer, and every output port reads one slot per clk_half cycle from any
input port's buffer under a compiled schedule, so values are retimed between
links with different multiplexing ratios and frame phases. The block also
carries the trace engine's 384-bit bus through two clk_trc stages. It is one
flat level, `nebo_vwr`, with 48 SRAM macros.

![Routed layout of release 1.2, signal layers M1 to M7](runs/layout.png)

**Release 1.2, commit 6cf2a72: signed off.** Release 1.2 is release 1.1 with
one functional ECO: ``STATUS`` bit 2 and ``PORT_STATUS`` bit 3 report
non-zero error counters (interface chapter, section Error summary). The ECO
is a script on release 1.1's routed database (`eco/`, specification section
Error summary ECO); the RTL, constraints and flow of release 1.1 are
unchanged, and `make` rebuilds release 1.1's routed and final DEFs byte for
byte. The release run (`runs/release-1.2.rst`) is `make signoff` from a
clean checkout of that commit: release 1.1's database to GDS with its views,
whole sign-off run, own checks and equivalence check, then the ECO on that
database with the same for its layout. Sign-off printed **SIGNOFF PASS** for both:
release 1.1's database (27 checks passed; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable) and the ECO's layout (28 checks
passed, the frozen check among them; lock, antenna, rebuilt, levels, faults
and record not applicable). Every own check, the views check and the
equivalence check passed on both layouts, and make ended with status 0 after
97 min.

The testbench of release 1.2 is that of commit 0871d42
(`runs/bench-1.2.rst`). The throughput figure is derived from the period
given to the run, and both benches pass every run at 0.625 ns (819.2 Gb/s)
and at the default period (768 Gb/s) with `make bench-periods`; the base
bench passes from 0.35 to 1.5 ns, and the ECO bench from 0.5 to 0.666667 ns
(slower clk_line leaves its reads open by the interface chapter). The slot history of the scoreboard was checked
against the simulator's queue fault by a case of its own, and the error
summary bench has its boundary, reset and `presetn` tests. The RTL,
constraints, flow and ECO scripts are those of 6cf2a72, and `make` rebuilds
every DEF of release 1.2 byte for byte. Sign-off's function checks (bench,
coverage, mutants, gatesim, rtl) passed for both configurations (the base
bench on d9d5b2c, whose base bench 0871d42 keeps, and the ECO bench on
0871d42).
Later commits touch documents and run records only.

Release 1.1 (commit bd5ccc5, `runs/release-1.1.rst`) and release 1.0
(commit 8cde298, `runs/release-1.0.rst`) were signed off before it.

## Targets and results

Figures from the release run of commit 6cf2a72, on the ECO's layout unless
marked; the function rows come from the runs of the testbench of commit
0871d42 (fn-base and fn-eco2 in `runs/bench-1.2.rst`). The block is one level, so these flat timing figures are the
sign-off timing itself.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 Gb/s | 768 Gb/s (0.9961 slots per port per clk_half cycle); 819.2 Gb/s with clk_line at 0.625 ns | sign-off bench, `+test=workload`, fn-base and fn-eco2; `make bench-periods` |
| Relay latency | at most 18 clk_line cycles | 16 | sign-off bench, `+test=latency`, fn-base and fn-eco2 |
| ERRORS bits | as the interface chapter gives them | 2,797 reads judged exactly against the counters, 5 left open where the chapter leaves the outcome open (2,790 and 11 with clk_line at 0.625 ns) | ECO bench, every run, fn-eco2 and `make bench-periods` |
| Setup at SS, both modes, 5% OCV | no negative slack | +45.5 ps (42 of 42 slack items) | release-1.2 |
| Hold at every corner | no negative slack | +8.6 ps | release-1.2 |
| Router violations, opens, shorts | none | 0 | release-1.2, routing |
| LVS (opens, shorts, ports, wells) | none | none, 7 of 7 items | release-1.2 |
| DRC | no rule that stock blocks keep | none (112 of 560 windows; seeds 2 to 5 also none, 305 windows in all) | release-1.2 |
| Static IR drop | 2.5% per rail | 1.46% VDD, 1.57% VSS | release-1.2 |
| Power | none set | 288.2 mW at TT on the workload | release-1.2 |
| Die area | at most 52,719 um2 | 52,719 um2 (270.81 x 194.67 um) | release-1.2 |
| Frozen against release 1.1 | ports, pins, pin order, outline, clock tree, placement | all kept; two clock sinks added, listed | release-1.2, frozen |
| ECO cells added | at most 1,220 (twice the estimate of 610) | 663 | release-1.2, goals |
| ECO cells moved | 0 | 0 (none removed or resized; 2,374 nets rerouted) | release-1.2, goals |
| Equivalence, netlist and RTL | equal | equal (sign-off's equiv and rtl, and the equivalence check) | release-1.2 |
| Mutants | 85% of all, 70% of control | 28 of 30 (93%), 17 of 20 control (85%); release 1.1's RTL 27 of 30, 17 of 20 | fn-eco2; fn-base |
| Coverage | 90% lines and branches | 99.66% lines, 98.30% branches; release 1.1's RTL 99.66%, 98.28% | fn-eco2; fn-base |
| Gate-level simulation | every run on both netlists | 24 of 24 items, both configurations | fn-base, fn-eco2 |
| Bench at another clk_line period | every run passes | 12 of 12 runs of each bench at 0.625 ns and at 0.666667 ns | `make bench-periods`, `runs/bench-1.2.rst` |
| Insertion delay, clk_line / divided, SS | 380 / 450 ps | 352.1 / 353.6 and 352.8 ps | own clock report, release-1.2 |
| Skew per domain, SS and FF | 60 ps | at most 36.0 ps | own clock report, release-1.2 |
| Arrival spread at ratio crossings, SS and FF | 60 ps | at most 39.5 ps (`runs/crossings-1.2.rst`) | own crossing report, release-1.2 |
| SLVT share | at most 28% | 11.55% of standard cells | own check, release-1.2 |
| Utilization, outline | 56%, 1.4:1 | core 266.49 x 190.35 um (1.4000:1) | floorplan check, release-1.2 |
| Scan | 32 chains, flushed | 32 chains of 44 to 768 flops, 0 mismatches | own scan flush, release-1.2 |
| Hold buffers | counted by class | 8,293 of 116,542 placed cells | own hold count, release-1.2 |

## Closed and open

Closed: the full-size RTL and its freeze (with two changes after it, review
rows DR-17 and DR-18), the bench and its function checks, the constraints for
both modes with the divided clocks defined at their divider flops, the flow
from synthesis to GDS with the ECO stage on the routed database, the power
grid (IR drop met on both rails with about 0.9 points to spare), DRC (the
macros' cells stay empty as black boxes, which removed the M4.S.2 markers),
LVS, timing, the clock targets (clk_line insertion 27.9 ps under its limit),
the crossing report, the hand-off views and their check in a top-level
harness, the integration notes, and every own check with its self-test.
The error summary ECO of release 1.2: its review (rows DR-19 to DR-27), the
patched RTL, model and testbench, the ECO stages on release 1.1's routed
database, its own sign-off configuration with the frozen table and goals,
its views, and its landing checks. The testbench at any clk_line period
(throughput from the period, every run of both benches at 0.625 ns), the
slot history question (the scoreboard's 16 by 256 array is not hit by the
simulator's queue fault, which needs a dimension that is not a power of
two; a case and a run-time guard stand for it), and the error summary
bench's reset, `presetn` and half-counter boundary tests (`runs/bench-1.2.rst`).
`signoff/pending` is empty.

Open, with their figures from release-1.2 (none is a sign-off item):

- The macros lead their clock's registers by -9.1 to 26.1 ps (clk_half) and
  9.3 to 32.3 ps (clk_quarter) at SS rather than about 30 ps each; 1,878 hold
  buffers serve macro inputs, and 3,525 serve ratio crossings, which pay the
  5% derate on trees that part at the clock generator.
- The DRC deck checks a fifth of the windows in each draw. The ECO's layout
  passed five draws (the release's and seeds 2 to 5), which cover 305 of the
  560 windows and 591 of the 663 new cells, so the die is not covered whole.
- Two of thirty mutants and three of twenty control mutants survive on the
  ECO's RTL (three and three on release 1.1's), all in logic of release
  1.1; `tb/README.rst` and the README of the patched testbench give the
  reasons.
- `first_entry` fails with clk_line below 0.35 ns: the window in which an
  APB enable can act then reaches past its error pattern. Gate-level
  simulation, coverage and mutants run at the period of `design.json` only.
- The ECO adds two clk_line registers and two clock sinks (the specification
  says why), so its frozen table lists them under `except`.
- The clean checkout of the release run stood outside the workspace, so
  sign-off's lock check was not applicable there; it passed in the project's
  own checkout (eco-so2).

## RTL freeze

RTL freeze is declared with run `signoff-3`: the RTL of commit 8995f45 at
DEPTH 2, 94,621 cells from synthesis, and the outline that 56% utilization at
1.4:1 gives from that netlist: core 266.490 x 190.350 um, die 270.810 x
194.670 um, frozen as `CORE_SIZE` in `flow/flow.mk`. From here an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. Two such changes were made: each port's clk_half gate takes its own
enable flop (review row DR-17), and the clock generator's divider flops drive
their bypass muxes directly, with a matched delay of three buffers (review
row DR-18, from the 0.9 ps insertion margin of release 1.0). The release 1.1
netlist has 94,610 cells by sign-off's count.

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
| `harness/` | the top-level harness that times the block from its views |
| `eco/` | the error summary ECO of release 1.2: the RTL, model and testbench patch, the added logic and its budget, and the ECO's layout stages and make include |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's EDA tools (see `tools/README.rst` for the tool
that runs each step), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two halves that run side by side. The function half runs the testbench, mutants and coverage through sign-off, the own checks' self-tests, the slot history case, every bench run at 0.625 ns, and the ECO's testbench on the patched RTL, through sign-off and at 0.625 ns. The layout half runs the flow at full size through detailed routing and the ECO stage, then sign-off's timing, routing and parasitics checks on that design beside the floorplan check, the equivalence check and the early sign-off run, and the error summary ECO through its routed database with its frozen check and equivalence check, and last the own clock and crossing reports on those parasitics |
| `make final` | synthesis to GDS, in `build/nebo_vwr/`; the ECO stage (`flow/eco.tcl`, checkpoint `6_eco`) repairs the routed database before the final stage |
| `make views` | the hand-off views of the final database in `build/nebo_vwr/views/` (see `doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off run with `--record`, the own checks, the views check and the equivalence check on the final netlist; then the same for the error summary ECO on that database (`make eco-signoff`) |
| `make eco-final` | the error summary ECO in `build/nebo_vwr_eco/`: the patched copy of the sources (`eco-source`), its synthesis as sign-off's reference (`eco-synth`), the added logic alone (`eco-logic`), and the stages `eco_1_logic`, `eco_2_route` and the final GDS on release 1.1's `6_eco` database |
| `make eco-signoff` | the ECO's whole sign-off run (`signoff/nebo_vwr_eco.toml`) with `--record`, its own checks, views check and equivalence check |
| `make own-checks` | clock insertion and skew, the crossing report, SLVT share, scan flush, the reset check, the floorplan check and the hold buffer count on the routed design |
| `make equivalence` | the routed netlist proved equal to the RTL (`EQUIVALENCE_DEF` names another DEF) |
| `make self-tests` | each own check and the equivalence check run on a bad input of their own, which they must fail |
| `make model` | the reference model's self-test |
| `make bench-periods` | every bench run of `BENCH_DESIGN` (`design.json`) at clk_line period `BENCH_PERIOD` (0.625 ns), checked for BENCH PASS and the throughput figure |
| `make slot-history-case` | the scoreboard's slot history pattern, built as sign-off builds the bench and in the own checks' simulator |

`make ci` (`scripts/ci_halves.sh`) starts `make ci-function` and `make -j2 ci-layout` together, each into
its own log under `build/ci/`, and prints each log when its half ends, followed
by the wall time of both halves. The run fails when either half does. Stage
times are given in `runs/README.rst`.

`build/` is best made a link to a scratch folder before the first build.

## Tools

The tool that runs each step, its version and its own commands are given in
`tools/README.rst`. Every file that names one of these tools stands in `tools/`.
