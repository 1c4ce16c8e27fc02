# Nebo-VWR

Nebo-VWR is the virtual-wire relay fabric of a multi-FPGA prototyping
interconnect chip, in ASAP7. Sixteen link ports receive framed 32-bit words at
1.5 GHz (clk_line). Every received 64-bit slot is written into its input port's
slot buffer, and every output port reads one slot per clk_half cycle from any
input port's buffer under a compiled schedule, so values are retimed between
links with different multiplexing ratios and frame phases. The block also
carries the trace engine's 384-bit bus through two clk_trc stages. It is one
flat level, `nebo_vwr`, with 48 SRAM macros.

![Routed layout of release 1.5 at 1.5 GHz, nebo_vwr_1500, signal layers M1 to M7](runs/layout-1500.png)

![Routed layout of release 1.5 at 1.6 GHz, nebo_vwr_1600, signal layers M1 to M7](runs/layout-1600.png)

**Release 1.5: the repaired function at both grades, SIGNOFF PASS for both
levels, one own aim missed by 0.1 ps.** Release 1.5 repairs three faults of release 1.2's function: `presetn` after the setup
phase of an APB transfer turned the idle bus into an access of the line
group, a power-up line reset of the minimum four clk_line cycles could leave
the line domain unreset, and a `PORT_CTRL` write that set the enable of a
stopped side with a new fill was refused (specification, section Repaired
function). The repair is the patch `repair/function.patch` on the error
summary's patched copy of the frozen sources, with a test for each fault in
the patched testbench (`presetn_setup`, `powerup`, `fill_enable`), each seen
to fail on release 1.2's RTL, and a four-state reset check of the
synthesized netlist (`make reset-xcheck-netlist`), which fails on release
1.1's netlist. Both grades are laid out again from their own synthesis in
release 1.2's footprint: `nebo_vwr_1500` at 1.5 GHz, the 1.5 GHz tape-out
database, and the 1.6 GHz grade `nebo_vwr_1600`. Sign-off printed **SIGNOFF PASS** for both, 29 checks passed each
(`nebo_vwr_1500` on the files of commit 4e25de2, the grade on those of commit
617d1a0; frozen against release 1.1's final DEF, whose outline and pins
release 1.2 kept, included), and every own check, views check and
equivalence check passed on both layouts except one: on the grade, port 2's
transmit registers lie 10.1 ps after the mean clk_line arrival at FF, 0.1 ps
beyond the grade's 10 ps aim (two layouts tried, 10.6 and 10.1 ps). That
miss fails the grade's own checks, so `make signoff` ends with an error:
from a clean clone of commit 417a263 (run clean-1.5, `runs/clean-1.5.rst`)
it signed off all three levels (SIGNOFF PASS each), passed every other own
check, views check and equivalence check, and ended with the summary line
`nebo_vwr_1600 own checks: FAILED: clock-report`. The error
summary ECO's layout stages (`eco/`) and the spare stage of release 1.4
(`spare/`), which need release 1.2's routed database, are kept in the tree
outside the build and the landing check; they run at commit 7e4ba69. Release
1.1's level `nebo_vwr` keeps the frozen RTL, its faults included, and its
final DEF equals release 1.2's release run byte for byte.

Release 1.4 (spare cells on release 1.2's database, `runs/spare-1.4.rst`)
was built and checked but not released: release 1.5 replaces the database
that it was built on. Release 1.3 (commit 005076f, `runs/release-1.3.rst`)
added the 1.6 GHz grade of release 1.2's function. Release 1.2 (commit
6cf2a72, `runs/release-1.2.rst`) added the error summary to release 1.1 as an
ECO, with its testbench of commit 0871d42 (`runs/bench-1.2.rst`). Release 1.1
(commit bd5ccc5, `runs/release-1.1.rst`) and release 1.0 (commit 8cde298,
`runs/release-1.0.rst`) were signed off before them.

## Targets and results

Figures of release 1.5 from its sign-off runs with `--record` in the working
tree (`runs/release-1.5.rst`): `nebo_vwr_1500` on the files of commit 4e25de2 and `nebo_vwr_1600` on those of commit 617d1a0, with the own checks, views checks and equivalence checks on the same layouts. `make signoff` from a clean clone of commit 417a263 (run clean-1.5, `runs/clean-1.5.rst`) gave the same sign-off figures, and its own checks passed and failed as these did. The block is one level, so these
flat timing figures are the sign-off timing itself.

| Target | Limit (1.5 GHz / 1.6 GHz) | nebo_vwr_1500 (1.5 GHz) | nebo_vwr_1600 (1.6 GHz) | Source |
|---|---|---|---|---|
| Throughput | 768 / 819.2 Gb/s | 768 Gb/s (0.9961 slots per port per clk_half cycle) | 819.2 Gb/s (0.9961) | sign-off bench, `+test=workload` |
| Relay latency | at most 18 clk_line cycles | 16 | 16 | sign-off bench, `+test=latency` |
| Repair tests | fail before the repair, pass after | `presetn_setup`, `powerup`, `fill_enable` (DEPTH 8), 0 of 200 power-up seeds, clock generator 402 states, netlist reset check: all pass; each seen to fail on release 1.2's RTL | the same bench and netlist reset check pass | `runs/release-1.5.rst` |
| Setup at SS, both modes, 5% OCV | no negative slack | +63.3 ps (42 of 42 slack items) | +30.7 ps (42 of 42) | sign-off slack |
| Hold at every corner | no negative slack | +9.3 ps (a transmitter scan link at FF) | +6.4 ps (a receive FIFO stage at FF) | sign-off slack |
| Router violations, opens, shorts | none | 0 | 0 | sign-off routing |
| LVS (opens, shorts, ports, wells) | none | none, 7 of 7 items | none, 7 of 7 items | sign-off lvs |
| DRC | no rule that stock blocks keep | none in the release draw | none in the release draw | sign-off drc |
| Static IR drop | 2.5% per rail | 1.20% VDD, 1.70% VSS | 1.27% VDD, 1.64% VSS | sign-off ir |
| Power | none set | 288.4 mW at TT on the workload | 307.4 mW at TT on the workload | sign-off power |
| Die area | at most 52,719 um2 | 52,719 um2 (270.81 x 194.67 um) | 52,719 um2, the same outline | goals |
| Frozen | ports, pins, pin order, outline of release 1.1's final DEF (kept by release 1.2) | 0 changes | 0 changes; LEF equal to release 1.2's byte for byte | sign-off frozen |
| Equivalence, netlist and RTL | equal | equal (sign-off's equiv and rtl, and the equivalence check) | equal (the same three) | sign-off; `make equivalence` |
| Mutants | 85% of all, 70% of control | 28 of 30 (93%), 16 of 20 control (80%) | 28 of 30, 16 of 20 control | sign-off mutants |
| Coverage | 90% lines and branches | 99.33% lines, 97.48% branches | 99.33%, 97.48% | sign-off coverage |
| Gate-level simulation | every run on both netlists | 24 of 24 items | 24 of 24 items, at 0.625 ns | sign-off gatesim |
| Reset X check on the synthesized netlist | no output unknown after each reset | passed (release 1.1's netlist fails) | passed | own check |
| Insertion delay, clk_line / divided, SS | 380 / 450 ps | 352.6 / 350.6 and 343.2 ps | 351.1 / 358.0 and 347.2 ps | own clock report |
| Skew per domain, SS and FF | 60 ps | at most 37.7 ps | at most 47.1 ps (clk_half, SS) | own clock report |
| Arrival spread at ratio crossings, SS and FF | 60 ps; grade aims at 30 ps on clk_half to clk_line | at most 34.6 ps; 28.0 ps on clk_half to clk_line | at most 39.8 ps; 24.5 ps on clk_half to clk_line (aim 30) | own crossing report |
| Mean clk_line arrival against release 1.2 | grade: within 10 ps where the tree allows | 339.1, 259.3, 216.7 ps at SS, TT, FF (+3.8, +2.7, +2.2) | 335.5, 257.0, 215.0 ps (+0.2, +0.4, +0.5) | own clock report |
| Transmit registers against the mean clk_line arrival | grade: 10 ps at SS, TT and FF | -8.7 to +11.3 ps (not held at 1.5 GHz) | -6.1 to +10.1 ps: **missed by 0.1 ps at FF** (port 2); met at SS (+7.4) and TT (+8.4) | own clock report |
| Port timing through the views (harness) | no negative slack, at each grade's period | every port met at SS, TT, FF; transmit outputs +81.7 ps at SS; LEF equal to release 1.2's | every port met at SS, TT, FF; transmit outputs +38.6 ps at SS | views check |
| SLVT share | at most 28% | 10.45% of standard cells | 7.85% | own check |
| Utilization, outline | 56%, 1.4:1 / grade at most 58% of the frozen core | synthesized 56.09% of release 1.1's core | synthesized 56.05% (bound 58%) | floorplan check |
| Scan | 32 chains, flushed | 32 chains, 0 mismatches | 32 chains, 0 mismatches | own scan flush |
| Hold buffers | counted by class | 7,943 of 116,349 placed cells | 7,869 of 116,448 | own hold count |

## Closed and open

Closed: the full-size RTL and its freeze (with two changes after it, review
rows DR-17 and DR-18), the bench and its function checks, the constraints for
both modes with the divided clocks defined at their divider flops, the flow
from synthesis to GDS with the repair stage on the routed database, the
power grid, DRC, LVS, timing, the clock targets, the crossing report, the
hand-off views and their check in a top-level harness, the integration
notes, and every own check with its self-test. The error summary of release
1.2 (review rows DR-19 to DR-27) and its testbench. The 1.6 GHz grade (review
rows GR-1 to GR-5): the period as a parameter of the constraints, flow
settings, harness and own checks, the grade's settings by stage, the pin
table from release 1.2's final DEF and the transmit register steps. The
repair of release 1.5: the three faults mended in the RTL patch, a test for
each that fails before and passes after, the four-state reset check on a
netlist, the interface chapter's and the specification's reset text, the
two levels from their own synthesis with their sign-off configurations and
frozen tables, their own checks, views and equivalence, and their landing
checks. The interface chapter states the fourteen rules that a reader had to
guess (deciding edge, counter reads and their access code WC, the edges of
`RX_SLOTS`, `TX_SLOTS` and `TX_FRAMES`, enable timing, `CYCLE_LEN` and a
following enable, schedule errors and parity of an entry, slot writes at a
line reset, `clk_trc`, an enable that meets a disable, fills), each checked
against the RTL and, where it gives a cycle, against a simulation of the
repaired RTL. `signoff/pending` is empty.

Open:

- `make signoff` fails: from a clean clone of commit 417a263 (run
  clean-1.5, 201 min) all three levels printed SIGNOFF PASS, with lock and
  record not applicable in a clone, and every own check, views check and
  equivalence check passed but the grade's clock report (the transmit
  register miss below), so the command ended with status 2. Release 1.5's
  levels were signed off with lock and record in the working tree
  (`runs/release-1.5.rst`); the clean run's recorded figures equal theirs.
- At DEPTH 8 the bench's `enables` and `latency` runs fail on the repaired
  RTL as well as on release 1.2's; this was not looked into, and
  `make repair-depth8` runs `fill_enable`, `workload`, `schedule` and
  `conflicts` only.
- The `powerup` run of sign-off's bench starts from one random state and
  passes on release 1.2's RTL in most draws; the power-up fault shows in
  the sweep (6 of 200 seeds on release 1.2's RTL, 40 seeds in the landing
  check) and in the clock generator's case.
- The reset X check's bench makes no APB access, so it does not judge
  `prdata`, `pready` and `pslverr` after an access; on release 1.1's netlist
  it fails on `tx_data` and `tx_mark` only.
- In the first three clk_line cycles after power-up, before the reset
  reaches the sequencer, a clk_quarter phase can last one clk_line cycle
  (interface chapter, section Resets).
- Surviving mutants on the repaired RTL: 11 and 15 of all, 93, 101, 104 and
  108 of control (`runs/release-1.5.rst`); 108 is new to the draw, and no
  test was written for it. In run clean-1.5 the survivors were 11, 15,
  93, 104, 108 and 110; 110 (`config_ctrl`, the condition
  `is_port && offset == 4'd0` stuck at 1) is new to the draw and has no
  test either. Coverage lost the arms in which the line group
  drops a request that fell before its answer, which release 1.2's bench
  reached only through the `presetn` fault.
- The interface chapter's enable timing, counter edges, slot writes at a
  line reset and `CYCLE_LEN` rules were measured by simulation of the
  repaired RTL at DEPTH 2; the bench does not check them cycle by cycle.
- Release 1.1's level `nebo_vwr` keeps the frozen RTL with the three faults.
- Neither level carries spare cells: the spare stage of release 1.4 works on
  release 1.2's routed database.
- The grade's transmit registers reach +10.1 ps from the mean clk_line
  arrival at FF (port 2), 0.1 ps beyond its 10 ps aim (own clock report,
  release-1.5); at a clock-tree tolerance of 4 ps they reached +10.6 ps.
  This miss fails the grade's own checks, so `make grade-signoff` and
  `make signoff` end with an error. Port 2's clock gate stands 76 um from
  its transmit registers, and the wires of its tree weigh more at FF than at
  SS (specification, section 1.6 GHz grade); the routed repair stage sizes
  only the leaf buffers below them. Four changes to the two transmit steps
  were tried in scratch builds of the grade and not kept, each read with the
  flow's own parasitics: leaf sizing in rounds by the furthest register,
  with the buffer above upsized, left port 2 at +9.5 ps at FF (release
  1.5's layout reads +9.6 ps there); moving port 2's late groups behind new
  buffers on their branch net put them at up to +11.7 ps at SS after
  routing; a larger clock gate for late ports gave +9.3 ps at FF, and the
  change set off a hold repair of 1,054 buffers; judging both steps at SS and FF gave +11.6 ps at FF.
  Its worst clock slew is 59.9 ps at TT against sign-off's 60 ps limit, at
  a transmit register behind its own clock buffer, and its hold slack is
  6.4 ps at FF.
- The macros lead their clock's registers by -8.8 to 43.7 ps (clk_half) and
  22.6 to 40.0 ps (clk_quarter) at SS on `nebo_vwr_1500`, rather than about
  30 ps each.
- DRC ran in the release draw of each level's sign-off only; seeds 2 to 5
  were not drawn for release 1.5, so most of the die's windows are not
  covered.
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
| `rtl/` | SystemVerilog RTL of release 1.1, frozen, one module per file; `vwr_pkg.sv` holds formats and the register map |
| `tb/` | the self-checking testbench of release 1.1, the macro models (`tb/macros/`) and models of the kit cells instantiated in the RTL (`tb/cells/`) |
| `model/` | the reference model, with its self-test |
| `constraints/` | the SDC for both modes (`SIGNOFF_MODE` = `func` or `shift`) |
| `flow/` | the layout flow, one script per stage, and its make include |
| `scripts/` | the project's own checks for what sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | the specification, the interface chapter, integration notes and the design review |
| `harness/` | the top-level harness that times the block from its views |
| `eco/` | the error summary: the RTL, model and testbench patch of release 1.2, which the repaired levels apply, and the ECO's logic and layout stages, which run at commit 7e4ba69 |
| `repair/` | the repair of release 1.5: its RTL and testbench patch, the make includes of `nebo_vwr_1500` and of the repaired bench (DEPTH 8 copy, power-up sweep, clock generator case) and the 1.5 GHz settings |
| `grade/` | the 1.6 GHz grade: its settings by stage, its make include, the generator of the levels' `design.json` and the pin table written from release 1.2's final DEF, with its generator |
| `spare/` | the spare stage of release 1.4 and its metal-only trial, which run at commit 7e4ba69 |
| `tests/` | cases of the own checks and the clock generator's power-up bench |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's EDA tools (see `tools/README.rst` for the tool
that runs each step), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command, in parts that hold at most the machine's 15 cores and 42 GB together (`scripts/ci_parts.sh`). The flows of `nebo_vwr_1500` and of the grade run one after the other on 8 cores through the repair on the routed database. Beside them run the repaired testbench's part (4 cores): every run at the design's period and at 0.625 ns, the clock generator's power-up case, a power-up sweep of 40 random start states and the DEPTH 8 runs. After each flow run sign-off's timing, routing and parasitics checks on the routed design (4 cores), the early sign-off run on its placement (1 core), the equivalence check of its netlist (4 cores), and the four-state reset check on both synthesized netlists (2 cores). Release 1.1's part (4 cores) runs its lock, testbench, mutants and coverage through sign-off, the own checks' self-tests, the slot history case and every bench run at 0.625 ns. Sign-off's bench, coverage and mutants of the repaired copy run in the levels' sign-off runs |
| `make final` | release 1.1 from synthesis to GDS, in `build/nebo_vwr/`; the repair stage (`flow/eco.tcl`, checkpoint `6_eco`) repairs the routed database before the final stage |
| `make views` | the hand-off views of a final database in `views/` of its build folder (see `doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS and the views, then, for release 1.1 (`base-signoff`), `nebo_vwr_1500` (`repair-signoff`) and the grade (`grade-signoff`), the whole sign-off run with `--record`, the own checks, the views check and the equivalence check. Each level's target runs these parts one by one, as its own-checks target runs each own check, whatever the others give, and ends with a line `LEVEL: passed (parts)` or `LEVEL: FAILED: parts`; `make signoff` prints these lines again at its end (also in `build/signoff_summary.txt`) and fails when any part fails |
| `make repair-final` | `nebo_vwr_1500` in `build/nebo_vwr_1500/`: the patched copy of the sources (`repair-source`), then the flow's stages with `repair/settings.mk`; `repair-views`, `repair-own-checks`, `repair-equivalence` and `repair-picture` follow the base targets |
| `make repair-signoff` | its whole sign-off run (`signoff/nebo_vwr_1500.toml`) with `--record`, its own checks with the netlist reset check, its views check and its equivalence check; it builds release 1.1's final DEF first, which the frozen check and the floorplan check read |
| `make grade-final`, `make grade-signoff` | the same for the 1.6 GHz grade in `build/nebo_vwr_1600/`, with `grade/settings.mk`, the grade's bounds and its views check at 0.625 ns |
| `make repair-bench` | every run of the repaired testbench; `REPAIR_BENCH_RTL=delivered` builds it on release 1.2's RTL |
| `make repair-depth8` | the repaired testbench at DEPTH 8 (`fill_enable`, `workload`, `schedule`, `conflicts`) |
| `make repair-powerup-seeds` | the `powerup` test from `POWERUP_SEEDS` random start states (200) |
| `make clock-gen-powerup` | the clock generator from named and random power-up states; `CLOCK_GEN_FILE=rtl/clock_gen.sv` runs release 1.1's generator |
| `make reset-xcheck-netlist` | the four-state reset check on a synthesized netlist (`RESET_NETLIST`) |
| `make unit-area` | cell area by unit of a synthesized netlist against release 1.1's |
| `make own-checks` | clock insertion and skew, the crossing report, SLVT share, scan flush, the reset check, the floorplan check and the hold buffer count on the routed design |
| `make equivalence` | the routed netlist proved equal to the RTL (`EQUIVALENCE_DEF` names another DEF) |
| `make self-tests` | each own check and the equivalence check run on a bad input of their own, which they must fail |
| `make model` | the reference model's self-test |
| `make bench-periods` | every bench run of `BENCH_DESIGN` (`design.json`) at clk_line period `BENCH_PERIOD` (0.625 ns), checked for BENCH PASS and the throughput figure |
| `make slot-history-case` | the scoreboard's slot history pattern, built as sign-off builds the bench and in the own checks' simulator |

`make ci` (`scripts/ci_parts.sh`) starts each part when the parts it reads from
have passed and its cores and memory are free, writes each part's log under `build/ci/`,
prints the log when the part ends, and ends with the wall time and cores of
each part. The run fails when any part fails or is skipped. A dry run from a clean clone of 6fc76c4 with an empty HOME passed all 11 parts in 67 min 39 s, bound by the two timing runs (54 and 57 min) (`runs/release-1.5.rst`); it rebuilt both levels' routed DEFs byte for byte. Stage
times are given in `runs/README.rst`.

`build/` is best made a link to a scratch folder before the first build.

## Tools

The tool that runs each step, its version and its own commands are given in
`tools/README.rst`. Every file that names one of these tools stands in `tools/`.
