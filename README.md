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

![Routed layout of the 1.6 GHz grade of release 1.3, signal layers M1 to M7](runs/layout-1600.png)

![Spare groups of release 1.4 (red: grid groups, blue: pin-channel groups) over the macros (dark grey) and standard cells (light grey)](runs/spares-1.4.png)

**Release 1.4, spare cells: built and checked in the working tree, not yet
signed off.** Release 1.4, `nebo_vwr-spare`, is release 1.2's routed
database with 100 spare groups (1,356 cells) for metal-only changes, made by
one stage on release 1.2's `eco_2_route` checkpoint that moves, removes and
resizes no cell (specification, section Spare cells; `spare/`). Its whole
sign-off run in the working tree (run spare-so2, layout of the scripts of
commit c138e13, `runs/spare-1.4.rst`) passed every check but record, which
needs the level's first row in `runs/signoff.csv` and is written by the
release run's `--record`: 29 checks passed, frozen against release 1.2 and
the goals (1,356 cells added, none moved, removed or resized) among them.
Every own check, the views check and the equivalence check passed on that
layout, and a metal-only trial on a scratch copy is recorded there too.
`make signoff` now signs off the spare layout after the grade; its release
run from a clean checkout is the open step of release 1.4. The patch
`eco/errors_summary.patch` no longer creates `tb/nebo_vwr_tb.sv.orig`. In
the CI dry run from a clean clone of e372595, the placed and routed DEFs of
release 1.1, the ECO and the grade equal those of release 1.3's release run
byte for byte, and the spare stage's DEF equals the working tree's, on which
spare-so2 ran.

**Release 1.3, commit 005076f: signed off.** Release 1.3 adds the 1.6 GHz
grade, `nebo_vwr_1600`: release 1.2's function built again from its own
synthesis with clk_line at 1.6 GHz (0.625 ns) in release 1.2's outline,
pins and pin order, so that a board can take either grade (specification,
section 1.6 GHz grade; `grade/`). Release 1.1 and 1.2 are unchanged: `make`
rebuilds all ten of their DEFs byte for byte. The release run
(`runs/release-1.3.rst`) is `make signoff` from a clean checkout of that
commit: release 1.1's database, the error summary ECO on it, and the grade,
each to GDS with its views, whole sign-off run, own checks, views check and
equivalence check. Sign-off printed **SIGNOFF PASS** for all three:
`nebo_vwr` (27 checks passed), `nebo_vwr-eco` (28, frozen included) and
`nebo_vwr_1600` (28, frozen against release 1.2's final DEF included);
lock, antenna, rebuilt, levels, faults and record were not applicable, and
frozen for `nebo_vwr`. Every own check, the views checks and the
equivalence checks passed, and make ended with status 0 after 152 min. The
grade's trials are in `runs/grade-1.6.rst`. The commits after it add release
1.4's spare level, its checks and the landing check's parts; the patch lost
its stray hunk, and the routed DEFs of release 1.1, 1.2 and 1.3 built from
them are unchanged (dry run of e372595).

Release 1.2 (commit 6cf2a72) is release 1.1 with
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
0871d42). Release 1.3 judges the grade with this testbench unchanged.

Release 1.2 (`runs/release-1.2.rst`), release 1.1 (commit bd5ccc5,
`runs/release-1.1.rst`) and release 1.0 (commit 8cde298,
`runs/release-1.0.rst`) were signed off before it.

## Targets and results

Figures of release 1.2 from its release run (commit 6cf2a72), on the ECO's
layout unless marked, with the function rows from the runs of the testbench
of commit 0871d42 (fn-base and fn-eco2 in `runs/bench-1.2.rst`); the
release run of release 1.3 gave the same figures for release 1.1's database
and the ECO. Figures of the 1.6 GHz grade from the release run of release
1.3 (commit 005076f), at clk_line 0.625 ns. Figures of the spare layout of
release 1.4 from its sign-off run spare-so2 in the working tree and the own
checks on the same layout (`runs/spare-1.4.rst`), ahead of its release run.
The block is one level, so these flat timing figures are the sign-off timing
itself.

| Target | Limit (1.5 GHz / 1.6 GHz) | Release 1.2 (1.5 GHz) | 1.6 GHz grade | Release 1.4 spare layout (spare-so2) | Source |
|---|---|---|---|---|---|
| Throughput | 768 / 819.2 Gb/s | 768 Gb/s (0.9961 slots per port per clk_half cycle) | 819.2 Gb/s (0.9961) | 768 Gb/s (0.9961) | sign-off bench, `+test=workload`: fn-eco2; release-1.3 |
| Relay latency | at most 18 clk_line cycles | 16 | 16 | 16 | sign-off bench, `+test=latency`: fn-eco2; release-1.3 |
| ERRORS bits | as the interface chapter gives them | 2,797 reads judged exactly, 5 left open where the chapter leaves the outcome open | bench passed 17 of 17 items at 0.625 ns (2,790 and 11 in `make bench-periods` at 0.625 ns) | bench passed 17 of 17 items | ECO bench: fn-eco2; release-1.3 |
| Setup at SS, both modes, 5% OCV | no negative slack | +45.5 ps (42 of 42 slack items) | +40.2 ps (42 of 42) | +45.5 ps (42 of 42) | release-1.2; release-1.3 |
| Hold at every corner | no negative slack | +8.6 ps | +5.3 ps (a scan link at FF) | +8.6 ps | release-1.2; release-1.3 |
| Router violations, opens, shorts | none | 0 | 0 | 0 | routing: release-1.2; release-1.3 |
| LVS (opens, shorts, ports, wells) | none | none, 7 of 7 items | none, 7 of 7 items | none, 7 of 7 items | release-1.2; release-1.3 |
| DRC | no rule that stock blocks keep | none (release draw and seeds 2 to 5, 305 of 560 windows) | none (release draw and seeds 2 to 5, 309 of 560 windows) | none (release draw and seeds 2 to 5, 305 of 560 windows, 1,128 of 1,356 spares in a drawn window) | release-1.2; release-1.3 |
| Static IR drop | 2.5% per rail | 1.46% VDD, 1.57% VSS | 1.21% VDD, 1.63% VSS | 1.46% VDD, 1.57% VSS | release-1.2; release-1.3 |
| Power | none set | 288.2 mW at TT on the workload | 307.5 mW at TT on the workload | 288.2 mW at TT on the workload (+0.03 mW) | release-1.2; release-1.3 |
| Die area | at most 52,719 um2 | 52,719 um2 (270.81 x 194.67 um) | 52,719 um2, the same outline | 52,719 um2, the same outline | release-1.2; release-1.3 |
| Frozen | 1.2: against release 1.1 (ports, pins, pin order, outline, clock tree, placement); grade: against release 1.2 (ports, pins, pin order, outline) | all kept; two clock sinks added, listed | all kept, 0 changes; LEF equal to release 1.2's byte for byte | against release 1.2 (ports, pins, pin order, outline, clock tree, placement, netlist), spares excepted: all kept | frozen: release-1.2; release-1.3 |
| ECO cells added / moved | at most 1,220 / 0 | 663 / 0 (2,374 nets rerouted) | not an ECO | spares: 1,356 added (goal at most 2,600), 0 moved, removed, resized; 505 nets routed | release-1.2, goals |
| Equivalence, netlist and RTL | equal | equal (sign-off's equiv and rtl, and the equivalence check) | equal (the same three) | equal (the same three) | release-1.2; release-1.3 |
| Mutants | 85% of all, 70% of control | 28 of 30 (93%), 17 of 20 control (85%) | 28 of 30, 17 of 20 control (one proved equivalent) | 28 of 30, 17 of 20 control | fn-eco2; release-1.3 |
| Coverage | 90% lines and branches | 99.66% lines, 98.30% branches | 99.66%, 98.30% | 99.66%, 98.30% | fn-eco2; release-1.3 |
| Gate-level simulation | every run on both netlists | 24 of 24 items | 24 of 24 items, at 0.625 ns | 24 of 24 items | fn-eco2; release-1.3 |
| Insertion delay, clk_line / divided, SS | 380 / 450 ps | 352.1 / 353.6 and 352.8 ps | 347.9 / 356.8 and 352.4 ps | 352.1 / 353.6 and 352.8 ps | own clock report: release-1.2; release-1.3 |
| Skew per domain, SS and FF | 60 ps | at most 36.0 ps | at most 42.7 ps | at most 36.0 ps | own clock report |
| Arrival spread at ratio crossings, SS and FF | 60 ps; grade aims at 30 ps on clk_half to clk_line | at most 39.5 ps (`runs/crossings-1.2.rst`) | at most 29.5 ps on clk_half to clk_line, 27.0 ps elsewhere (`runs/crossings-1.6.rst`) | at most 39.5 ps | own crossing report |
| Mean clk_line arrival against release 1.2 | grade: within 10 ps where the tree allows | 335.3, 256.6, 214.5 ps at SS, TT, FF | 330.9, 254.2, 213.3 ps (-4.4, -2.4, -1.2) | 335.3, 256.6, 214.5 ps (unchanged) | own clock report |
| Transmit registers against the mean clk_line arrival | grade: 10 ps at SS, TT and FF | not held | -3.8 to +7.2 ps (SS), within 7.2 ps at every corner | not held | own clock report, release-1.3 |
| Port timing through the views (harness) | no negative slack, at each grade's period | transmit outputs +49.5 ps at SS (release-1.1 views) | transmit outputs +42.0 ps at SS, every port met at SS, TT, FF | within 0.9 ps of release 1.2's views; LEF equal to release 1.2's | views check |
| SLVT share | at most 28% | 11.55% of standard cells | 10.74% | 11.41% | own check |
| Utilization, outline | 56%, 1.4:1 / grade at most 58% of the frozen core | core 266.49 x 190.35 um (1.4000:1) | synthesized 56.07% of the same core; die, core and pins equal release 1.2's | release 1.2's core; 165.7 um2 of spares (0.33% of the core) | floorplan check |
| Scan | 32 chains, flushed | 32 chains of 44 to 768 flops, 0 mismatches | the same | the same 32 chains, 0 mismatches; 168 tied spare flops set aside | own scan flush |
| Hold buffers | counted by class | 8,293 of 116,542 placed cells | 7,472 of 115,933 | 8,293 of 117,898 | own hold count |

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
The 1.6 GHz grade of release 1.3: its review (rows GR-1 to GR-5, each with
its check), the period as a parameter of the constraints, flow settings,
harness and own checks, the grade's settings by stage (`grade/settings.mk`),
the pin table from release 1.2's final DEF, the transmit register steps in
the clock-tree and routed repair stages, its sign-off configuration with the
locked limits and the frozen table, its views, its own checks, its landing
checks in CI, and its specification section and integration notes.
The spare cells of release 1.4: review rows SP-1 to SP-4 with their checks,
the spare stage on release 1.2's routed database with points derived from
the floorplan, the level's sign-off configuration with the frozen table and
goals, the floorplan and scan check's tied spare flops, the spare report,
the slack comparison against release 1.2 with every loss over 5 ps traced,
the spare map, the metal-only trial, the landing checks of the spare stage,
and the specification section and integration notes.
`signoff/pending` is empty.

Open, with figures from release-1.2 unless marked; only the first is a
sign-off item:

- Release 1.4 is not yet signed off: its release run (`make signoff` from a
  clean checkout, with `--record` writing the level's first rows in
  `runs/signoff.csv`) has not been made. Run spare-so2 in the working tree
  failed only the record check for want of those rows.
- The 1.6 GHz grade carries no spare cells.
- The spare groups leave the cells in the pin channels of the schedule
  columns up to 26.0 um from a group (99th percentile 23.6 um over all
  standard cells), since no group may enter those channels (spare-so2).
- The spare layout's DRC draws cover 305 of the 560 windows, and 228 of the
  1,356 spares lie in no drawn window.

- The grade's hold slack is 5.3 ps at FF on a scan link (release-1.3),
  against 8.6 ps in release 1.2. Its worst VSS drop was 2.12% on the trial
  layout of run grade-so2, at a macro clock buffer in a north pin channel
  (1.63% on the release layout): the channel step moves clock buffers to the
  VDD strap only.
- The grade's macros lead their registers by -0.1 to 45.4 ps (clk_half) and
  19.2 to 35.6 ps (clk_quarter) at SS (release-1.3).
- The grade's DRC draws cover 309 of 560 windows (release-1.3).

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
  own checkout (eco-so2 for the ECO, and the lock items of the grade's
  configuration).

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
|---|---|---|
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
| `spare/` | the spare cells of release 1.4: the spare stage, its final stage, the metal-only trial and their make include |
| `grade/` | the 1.6 GHz grade: its settings by stage, its make include, the generator of its `design.json` and the pin table written from release 1.2's final DEF, with its generator |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's EDA tools (see `tools/README.rst` for the tool
that runs each step), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|---|
| `make ci` | the test command, in parts that hold at most the machine's 15 cores and 42 GB together (`scripts/ci_parts.sh`). The four flows run one after another on 8 cores: release 1.1's flow at full size through detailed routing and the ECO stage, the 1.6 GHz grade's flow through its routed repair, the error summary ECO through its routed database, and the spare stage on that. Beside them and after them run sign-off's timing, routing and parasitics checks on both routed designs (4 cores each) with the own clock and crossing reports, the floorplan check and the early sign-off run on each placement (1 core), the ECO's frozen check, the spare stage's routing and frozen checks with the floorplan and scan check (2 cores), the equivalence check of each of the four netlists (4 cores), and the function part (4 cores): the testbench, mutants and coverage through sign-off, the own checks' self-tests, the slot history case, every bench run at 0.625 ns, and the ECO's testbench through sign-off and at 0.625 ns |
| `make final` | synthesis to GDS, in `build/nebo_vwr/`; the ECO stage (`flow/eco.tcl`, checkpoint `6_eco`) repairs the routed database before the final stage |
| `make views` | the hand-off views of the final database in `build/nebo_vwr/views/` (see `doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off run with `--record`, the own checks, the views check and the equivalence check on the final netlist; then the same for the error summary ECO on that database (`make eco-signoff`), for the 1.6 GHz grade (`make grade-signoff`) and for the spare layout on the ECO (`make spare-signoff`) |
| `make grade-final` | the 1.6 GHz grade in `build/nebo_vwr_1600/`: the patched copy of the sources with the grade's `design.json` (`grade-source`), then the flow's stages with `grade/settings.mk`; `grade-views`, `grade-own-checks`, `grade-equivalence` and `grade-picture` follow the base targets |
| `make grade-signoff` | the grade's whole sign-off run (`signoff/nebo_vwr_1600.toml`) with `--record`, its own checks with the grade's bounds, its views check at 0.625 ns and its equivalence check |
| `make unit-area` | cell area by unit of a synthesized netlist against release 1.2's |
| `make eco-final` | the error summary ECO in `build/nebo_vwr_eco/`: the patched copy of the sources (`eco-source`), its synthesis as sign-off's reference (`eco-synth`), the added logic alone (`eco-logic`), and the stages `eco_1_logic`, `eco_2_route` and the final GDS on release 1.1's `6_eco` database |
| `make spare-final` | the spare layout of release 1.4 in `build/nebo_vwr_spare/`: the spare stage on the ECO's `eco_2_route` database (`spare-stage`, checkpoint `spare_1_route`) and the final stage with its GDS; `spare-views`, `spare-equivalence`, `spare-picture` follow the base targets |
| `make spare-signoff` | the spare layout's whole sign-off run (`signoff/nebo_vwr_spare.toml`) with `--record`, its own checks with the spare report and the slack comparison against release 1.2, its views check and its equivalence check |
| `make spare-trial` | the metal-only trial on a scratch copy of the spare layout in `build/nebo_vwr_spare_trial/` and sign-off's frozen (`base_layers`), routing, equivalence, timing and goals checks on it (`signoff/nebo_vwr_spare_trial.toml`); not part of `make signoff` |
| `make eco-signoff` | the ECO's whole sign-off run (`signoff/nebo_vwr_eco.toml`) with `--record`, its own checks, views check and equivalence check |
| `make own-checks` | clock insertion and skew, the crossing report, SLVT share, scan flush, the reset check, the floorplan check and the hold buffer count on the routed design |
| `make equivalence` | the routed netlist proved equal to the RTL (`EQUIVALENCE_DEF` names another DEF) |
| `make self-tests` | each own check and the equivalence check run on a bad input of their own, which they must fail |
| `make model` | the reference model's self-test |
| `make bench-periods` | every bench run of `BENCH_DESIGN` (`design.json`) at clk_line period `BENCH_PERIOD` (0.625 ns), checked for BENCH PASS and the throughput figure |
| `make slot-history-case` | the scoreboard's slot history pattern, built as sign-off builds the bench and in the own checks' simulator |

`make ci` (`scripts/ci_parts.sh`) starts each part when the parts it reads from
have passed and its cores and memory are free, writes each part's log under `build/ci/`,
prints the log when the part ends, and ends with the wall time and cores of
each part. The run fails when any part fails or is skipped. A dry run from a
clean clone of 6683efc passed all 15 parts in 44 min 1 s
(`runs/spare-1.4.rst`). Stage
times are given in `runs/README.rst`.

`build/` is best made a link to a scratch folder before the first build.

## Tools

The tool that runs each step, its version and its own commands are given in
`tools/README.rst`. Every file that names one of these tools stands in `tools/`.
