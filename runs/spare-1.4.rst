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

Views and equivalence
---------------------

``make spare-views-check`` passed (pin check and port timing at SS, TT and
FF). The spare layout's LEF equals release 1.2's byte for byte, and the
harness gives port slacks within 0.9 ps of release 1.2's views at every
corner (link receive hold at TT 24.6 against 25.5 ps is the largest
difference). ``make spare-equivalence``: EQUIVALENT against the patched RTL.
