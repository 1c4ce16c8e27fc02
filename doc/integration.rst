Integration
===========

Nebo-VWR is delivered as one hard block, ``nebo_vwr``, of 270.81 x 194.67 um
in ASAP7, in two speed grades of one footprint, both of release 1.5: clk_line
at 1.5 GHz (``nebo_vwr_1500``) and at 1.6 GHz (``nebo_vwr_1600``). Its signal
pins stand on the four edges as the floorplan of the specification places
them, on M4 to M7, and its supply pins are the M9 stripes of its power grid.
The chip around it supplies three clocks, three resets and the two mode pins,
and clocks its own registers on the block's ports at the block's mean clock
arrival.

Figures below are marked with the run that measured them. Run release-1.1
is the release run: the whole sign-off run of the released layout, with the
views built and checked on it (``runs/release-1.1.rst``). The sections from
Views on give release 1.1's figures, and the section Release 1.5 gives those
of the delivered levels where they differ.

Release 1.5
-----------

Release 1.5 is the repaired function (specification, section Repaired
function) laid out at both grades from its own synthesis. ``nebo_vwr_1500``
is the 1.5 GHz tape-out database and ``nebo_vwr_1600`` the 1.6 GHz one. Both
keep release 1.2's outline, pins and pin order, which sign-off's frozen check
holds against release 1.1's final DEF, so a board takes release 1.2 or either
grade of release 1.5 in one footprint. ``make repair-views`` writes the
1.5 GHz views into ``build/nebo_vwr_1500/views`` and ``make grade-views`` the
grade's into ``build/nebo_vwr_1600/views``, with the same files as below.
Each is a new layout, so a top that takes release 1.5 is retimed with its
views. ``ID`` reads as in release 1.2.

Software sees three changes against release 1.2. An APB access that
``presetn`` interrupts between its setup and access phases is dropped, where
release 1.2 could take the idle bus as an access of the line group. A line
reset of the minimum four clk_line cycles now brings up the block from any
power-up state. One ``PORT_CTRL`` write may set the enable of a stopped side
together with a new fill (DEPTH above 2 only).

Mean clk_line register arrival of the 1.5 GHz database from the pin, in ps,
late derate, with sign-off's parasitics (own clock report, run
release-1.5):

======= ============ ============== ===========
Corner  Release 1.2  nebo_vwr_1500  Difference
======= ============ ============== ===========
SS      335.3        339.1          +3.8
TT      256.6        259.3          +2.7
FF      214.5        216.7          +2.2
======= ============ ============== ===========

Port timing through the 1.5 GHz views at 666.667 ps, worst setup and hold
slack in ps (views check, run release-1.5):

=============== ============== ============= =============
Ports           SS             TT            FF
=============== ============== ============= =============
link receive    99.2, 61.4     204.9, 31.6   263.3, 14.7
link transmit   81.7, 83.7     172.6, 54.2   223.3, 35.4
trace in        171.9, 49.9    257.6, 24.5   302.1, 12.3
trace out       122.2, 106.0   244.3, 69.0   311.9, 46.6
APB in          4609.6, 69.4   4816.0, 41.9  4916.3, 27.6
APB out         4865.8, 180.8  4983.8, 116.3 5050.9, 78.9
=============== ============== ============= =============

Release 1.2
-----------

Release 1.2 is release 1.1 with the error summary ECO (specification,
section Error summary ECO): ``STATUS`` bit 2 and ``PORT_STATUS`` bit 3 now
report non-zero error counters. For chip integration the block is unchanged
at its edge. The ECO's frozen check holds the ports, pin shapes, pin order,
outline, clock tree and the place of every cell of release 1.1, and the LEF
of release 1.2 equals release 1.1's byte for byte. At commit 7e4ba69,
``make eco-views`` writes the views of the ECO's final database into
``build/nebo_vwr_eco/views``, with the same files as below. In the harness the port timing of the two releases'
views differs by at most 0.4 ps at any corner. The two new registers are
clk_line sinks on an ungated leaf, which the clock figures below include.

``ID`` reads the same in both releases, so software cannot tell them apart by
register. In release 1.1 both ERRORS bits read 0 even when errors are counted.

1.6 GHz grade
-------------

The 1.6 GHz grade, ``nebo_vwr_1600``, is the repaired function of release
1.5 with clk_line at 1.6 GHz (clk_half 800 MHz and clk_quarter 400 MHz inside the
block), built from its own synthesis in release 1.2's footprint
(specification, section 1.6 GHz grade). clk_trc, pclk and shift mode stay as
they are. Its outline, its pins and their order are release 1.2's, checked by
sign-off's frozen check against release 1.2's final DEF, so one footprint
takes either grade. The grade's LEF equals release 1.2's byte for byte (run
release-1.5).

The grade is pin-compatible, not timing-identical. A top picks a grade by
taking that grade's views and is then retimed with them: ``make
grade-views`` writes the grade's views into ``build/nebo_vwr_1600/views``,
with the same files as below (the figures in the sections below are release 1.1's) (GDS, LEF, Liberty and arrival files at SS, TT
and FF, netlists, SPEF, SDC of both modes), and the top's clk_line must be
constrained at 625 ps with the same 20 ps of setup uncertainty. Liberty,
arrival files, SPEF, netlist and GDS differ between the grades; the
interface, the register map, the reset sequence and the APB wait states
counted in cycles do not. ``ID`` reads the same in both grades, so software
cannot tell them apart by register, and a board must know which part it
carries.

Mean clk_line register arrival from the pin, in ps, late derate, with
sign-off's parasitics (own clock report, run release-1.5; release 1.2
measured on its release run):

======= ============ ============= ===========
Corner  Release 1.2  1.6 GHz grade Difference
======= ============ ============= ===========
SS      335.3        335.5         +0.2
TT      256.6        257.0         +0.4
FF      214.5        215.0         +0.5
======= ============ ============= ===========

The grade's mean lies within 10 ps of release 1.2's at every corner, but a
top must still be timed with the grade's views. The transmit port registers
lie from -6.1 to +10.1 ps off the mean, and port 2's latest reach +10.1 ps at
FF, 0.1 ps beyond the aim of 10 ps. The arrival files of the grade's Liberty
views give its own reference registers. Port timing through the grade's
views at 625 ps, worst setup and hold slack in ps (views check, run
release-1.5):

=============== ============== ============= =============
Ports           SS             TT            FF
=============== ============== ============= =============
link receive    89.2, 49.0     185.0, 26.9   235.4, 9.8
link transmit   38.6, 68.4     138.6, 45.8   193.0, 29.9
trace in        94.1, 48.9     204.7, 25.2   265.1, 13.8
trace out       66.4, 115.6    206.6, 73.3   284.5, 48.8
APB in          4695.3, 69.8   4868.0, 41.5  4963.9, 27.7
APB out         4924.3, 134.0  5021.8, 86.3  5075.9, 58.6
=============== ============== ============= =============

The grade's sign-off (run release-1.5) gave 307.4 mW at TT on the workload
at 1.6 GHz, static IR drop of 1.27% on VDD and 1.64% on VSS, and the same
die of 270.81 x 194.67 um.

Release 1.4: spare cells
------------------------

Release 1.4, ``nebo_vwr-spare``, added spare cells to release 1.2's routed
database (specification, section Spare cells). It was not released, since
release 1.5 replaces that database, and its stage runs at commit 7e4ba69.
Release 1.5 carries no spare cells.

Views
-----

``make views`` writes the views of the final routed database into
``$(BUILD_DIR)/views`` (``build/nebo_vwr/views`` by default). Each view is a
make target of its own (``views-gds``, ``views-lef``, ``views-liberty``,
``views-netlist``, ``views-spef``, ``views-sdc``) with its log in
``$(BUILD_DIR)/logs``, and each timing view is written in a session that has
only its own corner loaded.

=================================== ===================================================
File                                Contents
=================================== ===================================================
``nebo_vwr.gds``                    the merged stream that sign-off reads, a copy of
                                    ``$(BUILD_DIR)/nebo_vwr.gds``; the SRAM macros'
                                    cells are empty, as the kit ships no layout for
                                    them, and are known by their LEF pins
``nebo_vwr.lef``                    abstract: outline, every pin on its layer and
                                    edge, VDD and VSS on M9, blockages over the whole
                                    outline on M1 to M8
``nebo_vwr_SS.lib``, ``_TT``,       timing model of functional mode at each corner,
``_FF``                             from that corner's SPEF
``nebo_vwr_SS_arrival.tcl``,        mean clock arrival at the registers of each
``_TT``, ``_FF``                    clock, and the early and late arrival of the
                                    register nearest that mean, in ps from the pin
``nebo_vwr.v``                      netlist of the final layout, every cell
``nebo_vwr.sim.v``                  the same without tap, fill and decap cells, for
                                    simulation
``nebo_vwr_SS.spef``, ``_TT``,      parasitics extracted from the routed metal with
``_FF``                             the platform's rules
``nebo_vwr_func.sdc``,              constraints of each mode as the block is timed
``nebo_vwr_shift.sdc``              behind the tree, written by the timer at SS
=================================== ===================================================

The platform's extraction rules hold one model, so the three SPEF files are
equal. The SDC views hold the port budgets with their reference registers
already chosen and need none of the project's Tcl. Times are in ps and loads
in fF, in the SDC views and in the models.

The models were written without the port drivers of the constraints,
because a driving cell's delay would stand in every arc. Their delay arcs
carry no derate and their setup and hold checks carry sign-off's 5%. A top
must therefore derate the ``nebo_vwr`` cell by 5% like its own cells, and it
gets no clock reconvergence credit across the block's clock pins. The models
hold no power, and there is none for shift mode.

``make views-check`` checks the views against the layout:

- ``scripts/check_lef_pins.py`` compares every pin shape of the LEF with the
  routed DEF (name, layer and position) and fails on any difference. Run
  views: 1,983 pins of 1,983 matched.
- ``harness/`` is a top that instantiates ``nebo_vwr`` from its LEF and
  Liberty alone, with registers of its own on four ports. It times every port
  against the budgets of the interface chapter at SS, TT and FF and fails on a
  negative slack. Run views: every port met (see Port timing).

``make views-check-self-test`` shows both checks failing, on an abstract with
a moved pin and on a top whose registers are clocked at the block's pin. The
whole set of views took 80 s to build at 4 threads (run views).

Clocks
------

============ ======================= ========= ==================================
Clock        Pin                     Frequency Source on the chip
============ ======================= ========= ==================================
``clk_line`` south edge, x 135.42 um 1.5 GHz   PHY cluster
             on M5
``clk_trc``  north edge, x 135.42 um 1.0 GHz   trace engine, asynchronous
             on M5
``pclk``     south edge, x 238.28 um 100 MHz   system APB, asynchronous
             on M5
============ ======================= ========= ==================================

Pin places are those of run release-1.1. The block divides clk_line by 2 and by
4 itself, so no port is timed to a divided clock. In shift mode every clock
pin runs at 100 MHz and the dividers are bypassed.

Insertion and skew as built, in ps from the clock pin (run release-1.1,
own clock report on sign-off's parasitics, late derate; the mean is over the
registers):

============= ========== ============ ========== ============ ======= =======
Clock         Mean, SS   Latest, SS   Mean, FF   Latest, FF   Skew,   Skew,
                                                              SS      FF
============= ========== ============ ========== ============ ======= =======
clk_line      335.2      352.1        214.4      229.0        28.1    24.5
clk_half      333.1      353.6        209.2      231.6        36.4    31.1
clk_quarter   336.1      352.8        212.6      228.6        29.9    26.2
clk_trc       191.2      196.3        131.8      135.7        11.1    9.2
pclk          75.7       76.3         45.8       46.5         1.2     2.0
============= ========== ============ ========== ============ ======= =======

The limits are 380 ps of insertion on clk_line and 450 ps on the divided
clocks, and 60 ps of skew in each domain. The macros' clock pins lead their
clock's registers by -9.3 to 26.0 ps (clk_half) and 9.3 to 32.3 ps
(clk_quarter) at SS. The worst clock slew was 34.3 ps at TT (sign-off's clocks
check). The arrival files of the Liberty view give the means measured from
the pin without a driver, and the latest arrival (clk_line 323.5, 248.7 and
208.2 ps at SS, TT and FF; the reference register of each clock is named in
the file).

Port timing
-----------

The budgets are given in the section Port timing of the interface chapter.
They count from the mean clock arrival at the block's registers, so the chip
must balance its registers on these ports to that arrival at each corner, as
the arrival files give it. Sign-off checks that the block's port registers
stand close to that mean; its clocks check passed in run release-1.1, with
the port registers within 18.6 ps of their clock's mean.

Worst slack against the budgets, in ps, setup and hold, timed through the
views by the harness (run release-1.1):

=============== ============== ============= =============
Ports           SS             TT            FF
=============== ============== ============= =============
link receive    96.2, 42.9     204.7, 25.3   262.8, 12.5
link transmit   49.5, 80.9     157.4, 50.9   214.0, 32.5
trace in        89.4, 47.8     202.9, 26.9   265.1, 14.7
trace out       124.1, 65.5    238.7, 43.9   301.9, 30.4
APB in          4608.9, 55.7   4807.6, 35.5  4918.2, 25.6
APB out         4945.6, 143.2  5033.2, 94.9  5080.9, 67.0
=============== ============== ============= =============

Flat sign-off of the block reads more on the outputs (at SS, 100.0 ps of
setup on ``tx_data[235]`` and 114.5 ps of hold on ``tx_data[77]``, run
signoff-3), because it credits the clock path that the port register shares
with the reference register inside the block. A register of the chip shares
none of it.

Resets
------

============== ================ ========== =====================================
Reset          Minimum length   Clock      Release
============== ================ ========== =====================================
``line_rst_n`` 4 clk_line       clk_line   the line group leaves reset on the
                                           41st rising clk_line edge after the
                                           pin rises
``trc_rst_n``  3 clk_trc        clk_trc    after its two-flop synchronizer
``presetn``    2 pclk           pclk       after its two-flop synchronizer
============== ================ ========== =====================================

Each reset is active low, asserted asynchronously and released through its
own synchronizer, so it may change at any time and the three need no order.
What each does is given in the section Resets of the interface chapter.
Software can poll ``STATUS`` bit 0 to learn that the line group is out of
reset. The path from each reset pin to its synchronizer is bounded by one
period of its clock, with 578 ps to spare for ``line_rst_n`` at SS (run
signoff-3), and removal is not timed at the pins.

Modes and scan
--------------

====== ============= =========== =============================================
Mode   ``test_mode`` ``scan_en`` Clocks
====== ============= =========== =============================================
func   0             0           as in the clock table
shift  1             1           every clock pin at 100 MHz, dividers bypassed
====== ============= =========== =============================================

Both mode pins are static and must be held in functional mode. The block has
32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 13
hold the clk_half flops, 14 to 16 the clk_quarter flops and 17 to 28 the
clk_line flops, and all of them shift on clk_line in shift mode; chain 29
holds the trace flops on clk_trc, and chains 30 and 31 the APB flops on pclk.
In run release-1.1 the chains held 44 to 768 flops, and a shift simulation
of the final netlist moved every bit through every chain. The macros are not scanned, and the flops that are
not scanned are listed in the section Scan of the specification.

Registers
---------

The APB register map, the access rules and the wait states are given in the
section APB of the interface chapter. An access to the line group takes at
most 9 wait states with pclk at 100 MHz and clk_line at 1.5 GHz.

Power
-----

The block has one supply, VDD at 0.7 V typical, and ground VSS. Its grid has
M1 and M2 rails, straps on M5 to M7 and a mesh on M8 and M9, and M8 and M9
carry power only. The mesh stripes are 2 um wide every 6 um, and over the
slot-buffer macros M6 and M7 straps every 4.32 um take the current up
(specification, section Power grid). The M9 stripes run the full height of
the core and are the block's supply pins. The chip's grid must reach them on
M9, because M1 to M8 are blocked over the whole block.

Sign-off assumes a bump site for each rail on a 50 um grid, with VDD and VSS
25 um apart in both directions (the specification, section Power grid). In
run release-1.1 the M9 stripes under those bumps were fed at 192 points on
VDD and 165 on VSS.

========================================== ======================== ===========
Figure                                     Value                    Run
========================================== ======================== ===========
power on the workload test, TT             288.2 mW                 release-1.1
static IR drop, VDD                        1.46% (10.2 mV)          release-1.1
static IR drop, VSS                        1.57% (11.0 mV)          release-1.1
========================================== ======================== ===========

The limit on the IR drop is 2.5% for each rail. The drop is worst in the
pin channels of the macro rows along the north and south edges. The kit's SRAM views carry no
characterized power, so the macro figures rest on the estimates in the
limits (2.4 mW for each slot-buffer macro and 0.8 mW for each schedule
macro) and on what the views state, and the total and the drop are
estimates as well.

Sign-off status
---------------

Run release-1.5 gave SIGNOFF PASS for both delivered levels,
``nebo_vwr_1500`` and ``nebo_vwr_1600``, with 29 checks passed each: timing
at every corner and mode, the clock tree, electrical limits, LVS, DRC,
routing, power, IR drop, the crossings, the frozen footprint and the
equivalence of the final netlist among them. Run release-1.1 gave the same
for release 1.1's database. Open items (the grade's transmit registers 0.1 ps
beyond their aim at FF, macro clock lead, the DRC windows that no draw has
covered) are listed in the README with their figures.

These are not covered by sign-off or by the views' checks:

- the SRAM macros' contents, whose DRC and LVS are not checked, and their
  timing and power, which come from the kit's typical views;
- antennas, which sign-off reported as not applicable to this kit in run
  signoff-3, and antenna data in the abstract, so a top's antenna check
  cannot see the gates behind the block's pins;
- a timing model of shift mode, and power in the models;
- the SPEF, SDC and netlist views, which make does not check (read back
  together by hand in run views, they gave slack within 6 ps of sign-off's
  at SS).
