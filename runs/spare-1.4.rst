spare-1.4: spare cells on release 1.2
======================================

The spare level ``nebo_vwr-spare`` is release 1.2's routed database with 100
spare groups (specification, section Spare cells). Its layout in the working
tree was built by ``spare/insert.tcl`` and ``spare/final.tcl`` as commit
c138e13 holds them (unchanged since) at 8 threads, from release 1.2's
``eco_2_route`` checkpoint, whose DEF equals that of release 1.3's release
run byte for byte (sha256 5bf22219...). Run spare-so2 is the whole sign-off
run of that layout with ``signoff/nebo_vwr_spare.toml`` at ``-j 8``, written
to its own folder. The own checks, the views check and the equivalence check
ran on the same layout, with sign-off's parasitics of spare-so2.

The stage
---------

From the stage's log (``make spare-stage``), about 4 minutes with the final
stage and the GDS merge::

    spare: 126981 start cells without fill
    spare: port bands x 2.160-35.304 and 235.536-268.650, centre band x 35.304-235.536 y 35.784-158.880
    spare: centre band lattice 10 x 6 at 20.02 x 20.52 um, 16 points moved out of the schedule columns, 8 dropped
    spare: 100 groups (84 on the grid, 16 in channels), 1356 cells
    spare: supply connected, 2984 tie and input pins on 100 tie nets
    spare: legalized, largest distance of a spare cell from its group's point 5.55 um
    spare: every start cell kept its master and place after legalizing
    spare: every start cell kept its master and place after routing and fill
    spare: dont_touch set on 1356 cells and 100 tie nets

The router routed the 100 tie nets and rerouted 405 existing nets on the
way, with 537 violations after the first pass and none after the sixth.
Antennas: none.

The first build named each tie net like its tie cell (``spare_gNN_tie``). The
layout DEF allows that, but a Verilog netlist cannot hold a wire and a cell
of one name, so sign-off's netlist reader stopped on every check that reads
the final netlist (spare-so1, stopped after 9 minutes). The tie nets are now
``spare_gNN_low``.

Sign-off, spare-so2
-------------------

Every check passed but the record check, which failed because
``signoff.csv`` has no row for the level yet; the release run writes it with
``--record``. ``constrained`` passed in both modes with 0 register clock
pins without a clock and 0 registers clocked in no mode, so the tied clock
pins of the 168 spare flops are not taken as unclocked registers and
sign-off needs no entry for the spares::

    PASS  equiv        6 of 6 items passed, 292 s
    PASS  frozen       8 of 8 items passed, 434 s
    PASS  slack        42 of 42 items passed, 599 s
    PASS  lvs          7 of 7 items passed, 600 s
    PASS  constrained  19 of 19 items passed, 2130 s
    PASS  power        5 of 5 items passed, 2575 s
    PASS  routing      6 of 6 items passed, 2858 s
    PASS  ir           2 of 2 items passed, 2875 s
    PASS  drc          3 of 3 items passed, 2911 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nebo_vwr-spare: run once with --record, and commit it
    SIGNOFF FAIL nebo_vwr-spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check kept ports, pins, pin order, outline, clock tree, placement
and netlist (``clock_tree: frozen.except allows 168 changes``, the tied
spare flops; ``netlist: frozen.except allows 1356 changes``), and the goals
read cells_added 1,356 (at most 2,600), cells_moved, cells_removed and
cells_resized 0; nets_rerouted 505.

Against release 1.2 (release 1.3's release run of the ECO layout):

=============================== ================ ================
Figure                          Release 1.2      Spare layout
=============================== ================ ================
setup, SS, both modes           +45.5 ps         +45.5 ps
hold, every corner              +8.6 ps          +8.6 ps
power, TT, workload             288.187 mW       288.218 mW
leakage                         6.41546 mW       6.41547 mW
static IR drop, VDD / VSS       1.46% / 1.57%    1.46% / 1.57%
cell area                       16,661.2 um2     16,826.9 um2
placed cells (no fill or taps)  116,542          117,898
wire length                     1,323,708 um     1,324,898 um
clk_line latest sink, SS        352.1 ps         352.1 ps
stock DRC markers (not judged)  148,591          148,751
=============================== ================ ================

The spares switch nothing; the 0.03 mW comes from the capacitance of the
rerouted wires on the workload, and the leakage of the 1,356 spares is
9 nW at TT.

Slack against release 1.2
-------------------------

``make slack-compare`` (in ``spare-own-checks``) times every endpoint of both
layouts with sign-off's parasitics, setup at SS and hold at FF in both
modes, and traces each endpoint that lost more than 5 ps:

=====  =====  ======  =========  ==========  =========  ============  ===========  =======  =========  ========
mode   check  corner  endpoints  base worst  new worst  largest loss  lost > 5 ps  on path  by budget  untraced
=====  =====  ======  =========  ==========  =========  ============  ===========  =======  =========  ========
func   setup  SS      43444      45.5        45.5       10.2          49           1        48         0
func   hold   FF      43434      8.6         8.6        6.0           32           0        32         0
shift  setup  SS      43443      4613.5      4613.5     10.2          63           1        62         0
shift  hold   FF      43433      8.6         8.1        7.4           14           0        14         0
=====  =====  ======  =========  ==========  =========  ============  ===========  =======  =========  ========

505 nets are wired differently: the 100 tie nets and 405 rerouted nets,
among them six clock-tree nets (``clknet_3_2__f_clk_trc`` and
``clknet_leaf_16_clk_trc`` in clk_trc, ``clknet_2_2__f__022179_``,
``clknet_leaf_17__022181_``, ``clknet_leaf_23__022167_`` and
``clknet_leaf_205__022168_`` in the line group). One endpoint has a rerouted
net on its own path: ``trc_out[337]`` lost 5.2 ps at setup to the rerouted
net ``_005294_`` in both modes.

Every other loss is at a port. The port budgets count from the mean clock
arrival, taken at the register nearest it. The rerouted clock-tree nets moved
that mean by a fraction of a picosecond, and a different register became the
reference, one that shares less of the tree with the launching registers, so
the clock reconvergence credit of the port paths fell:

- ``trc_out`` (48 outputs, 9.7 to 10.2 ps at setup in each mode): the clk_trc
  reference moved from ``trace.stage[212]`` to ``trace.data_out[119]``; the
  arrival changed by 0.5 ps, the credit fell from 19.9 to 9.8 ps
  (``trc_out[320]`` from 169.9 to 159.7 ps).
- ``tx_data`` and ``tx_mark`` (32 outputs, 5.7 to 6.0 ps at hold, FF): the
  clk_line reference moved from ``ports[12].transmitter.running`` to
  ``ports[15].receiver.word[26]``, and the credit fell from 24.5 to 18.9 ps.
- ``scan_out`` (14 outputs at shift setup and 14 at shift hold, up to
  8.7 ps): the clk_line reference in shift mode.

The worst port slacks stay far from zero (the harness gives the same port
timing as release 1.2's views within 0.9 ps). The report's worst shift hold
at FF reads 8.1 ps against sign-off's 8.6 ps for both layouts; the report
reads the constraints of each mode its own way and is not the judge.

Own checks
----------

All passed on the spare layout (``make spare-own-checks``):

- floorplan and scan: 17 of 17, ``32 chains, 19085 of 19085 scan flops
  stitched, lengths 44 to 768, problems none, loose none, 168 tied spare
  flops set aside``, with release 1.2's reference netlist;
- clock report: clk_line 352.1 ps latest and 335.3 ps mean at SS, clk_half
  353.6, clk_quarter 352.8, skew at most 36.0 ps, as release 1.2;
- crossing report: spread at most 39.5 ps (clk_quarter to clk_half, SS);
- SLVT share 11.41% (13,457 of 117,898; the spares are regular threshold);
- scan flush through all 32 chains, 0 mismatches; reset X check passed;
- hold buffers 8,293, as release 1.2;
- spare report::

    groups: 100 listed (84 grid, 16 channel), 100 placed, 1356 cells, 165.7 um2, centroids at most 1.59 um from their listed points
    by region: centre band 52 groups 780 cells, east band 16 groups 240 cells, pin channel 16 groups 96 cells, west band 16 groups 240 cells
    ties: 2884 spare inputs, 2884 on their own group's tie net; 1256 spare outputs, 1256 open
    distance from 116542 standard cells to the nearest group centroid: largest 25.96 um, 99th percentile 23.59 um
    slot-buffer enable and clock pins (128): nearest spare inverter at most 4.76 um, nearest spare buffer at most 4.33 um
    spare report: PASS (0 problems)

  The farthest cells stand in the pin channels of the schedule columns
  (x about 65.5 and 204.2 um), which no grid group may enter.

The layout picture of the spare layout is ``layout-spare.png`` and the map
of its groups ``spares-1.4.png`` (``make spare-map``: grid groups red,
channel groups blue).

Views and equivalence
---------------------

``make spare-views-check`` passed (pin check and port timing at SS, TT and
FF). The spare layout's LEF equals release 1.2's byte for byte, and the
harness gives port slacks within 0.9 ps of release 1.2's views at every
corner (link receive hold at TT 24.6 against 25.5 ps is the largest
difference). ``make spare-equivalence``: EQUIVALENT against the patched RTL.

DRC draws
---------

The release draw (in spare-so2) and ``signoff run --only drc --seed N`` for
N = 2 to 5, each with its own ``--out`` at ``-j 2``, on the spare layout of
the working tree, all passed with only the stock rules (148,751, 153,541,
152,046, 145,145 and 152,473 markers in 13 to 16 rules; 28 to 30 minutes a
draw). Together they cover 305 of the 560 windows, and 1,128 of the 1,356
spare cells lie in a drawn window; the rest of the die is not checked.

Metal-only trial
----------------

``spare/trial.tcl`` ran on a scratch copy of the spare layout in
``build/nebo_vwr_spare_trial`` (4 threads, 36 s)::

    trial: net _041107_ from _116745_/Y to ports\[0\].receive_fifo.stage\[0\]\[3\]$_DFF_P_/D, setup slack 376.5 ps, hold slack 25.7 ps, through spare_g00_inv0 and spare_g00_inv1
    trial: dont_touch set again on spare_g00_inv0, spare_g00_inv1 and spare_g00_low
    trial: every cell and fill kept its master and place
    trial: after the change, setup slack 344.9 ps and hold slack 36.8 ps at ports\[0\].receive_fifo.stage\[0\]\[3\]$_DFF_P_/D

The net now runs from ``_116745_/Y`` through ``spare_g00_inv0`` and
``spare_g00_inv1`` (new nets ``spare_g00_trial_a`` and ``spare_g00_trial_b``)
to the register, and the group's tie net lost the two inverter inputs. The
router routed those four nets with no violation and no antenna, and rerouted
no other net. The two inverters cost the path 31.6 ps of setup slack and gave
it 11.1 ps of hold.

Sign-off's frozen, routing, equivalence and timing checks on the trial
layout with ``signoff/nebo_vwr_spare_trial.toml`` (run spare-trial, ``-j 4``,
40 minutes) all passed: frozen against the spare layout with
``base_layers`` (the same cells in the same places, fill included), ports,
pins, pin order, outline and clock tree, 0 changes each; nets_rerouted 4;
equivalence with release 1.2's synthesized netlist (19,097 registers and 946
outputs); routing with 0 violations, opens and shorts on 121,238 nets; slack
+45.5 ps setup and +8.6 ps hold, as the spare layout. Its goals check failed
for want of the bench's and the placement's figures, which the locked goals
name and the ``--only`` list had left out; the trial's own four goals read 0
cells added, moved, removed and resized::

    PASS  frozen       6 of 6 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  slack        42 of 42 items passed, 798 s
    PASS  routing      6 of 6 items passed, 868 s
    PASS  constrained  19 of 19 items passed, 2384 s
    ERROR goals        4 of 7 items passed, 0 s
            error bench_throughput_gbps: this run measured no figure bench_throughput_gbps; ...

``make spare-trial`` now runs the placement and bench checks too. Its
command on the same trial layout (run spare-trial2, ``-j 4``, 38 minutes)
passed all 14 checks it ran, goals 7 of 7 (throughput 768, latency 16, die
area 52,719 um2, and 0 cells added, moved, removed and resized)::

    PASS  placement    4 of 4 items passed, 58 s
    PASS  frozen       6 of 6 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  bench        17 of 17 items passed, 586 s
    PASS  slack        42 of 42 items passed, 841 s
    PASS  routing      6 of 6 items passed, 920 s
    PASS  constrained  19 of 19 items passed, 2243 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL nebo_vwr-spare-trial (not signed off): 14 passed; not run: ...

Landing check
-------------

The landing check now runs as parts (``scripts/ci_parts.sh``), each stating
the cores and memory it takes at most, so that the parts together never hold
more than the machine's 15 cores and 42 of its 47 GB. The spare stage runs
after the ECO's flow, with sign-off's routing and frozen checks, the
floorplan and scan check and the equivalence check on its routed DEF. Dry
runs of ``.ci/run`` from clean clones with an empty HOME:

=========  ==========================================================================
Commit     Result
=========  ==========================================================================
694b792    stopped at the first input sum: the temporary file carried the process
           number, and each recipe line has its own process (fixed in 6fab77e)
6fab77e    stopped by hand: processes of the stopped run above still wrote into
           the new clone's function folder, which sign-off then refused
293d4e8    the spare frozen check (8.5 GB) was killed for want of memory while a
           sign-off run of the trial ran beside the dry run; parts now state their
           memory (6038abf)
d1aa1af    every part passed but the spare checks, whose goals wanted the bench's
           figures, and the timing runs at ``-j 3`` ran the two modes' constraint
           audits one after the other (e372595: ``-j 4``, goals left to the whole
           run)
e372595    all 15 parts passed in 63 min 12 s; the grade's timing run started 26
           minutes in, behind smaller parts that had taken its memory, and ended
           last (a3af37e: parts start strictly in the order listed)
6683efc    all 15 parts passed in 44 min 1 s (the code of a3af37e; later commits
           change documents and run records only)
=========  ==========================================================================

Part times of the dry run of 6683efc: flows 2 min 35 s (release 1.1),
3 min 5 s (grade), 50 s (ECO), 20 s (spare stage); timing runs 37 min 16 s
(release 1.1) and 37 min 11 s (grade), started as soon as their flows ended
and holding the longest step, the constraint audits of both modes side by
side; early runs with the floorplan check 14 min 10 s and 14 min; function
21 min 6 s; spare checks 13 min 21 s; ECO frozen 3 min 30 s; each
equivalence check under a minute.

In the dry run of e372595 the DEFs of release 1.1 (``4_place``, ``6_route``,
``6_eco``), the ECO (``eco_1_logic``, ``eco_2_route``) and the grade
(``4_place``, ``6_route``, ``6_eco``) equal those of release 1.3's release
run byte for byte, and its ``spare_1_route.def`` equals the working tree's,
on which spare-so2 ran.
