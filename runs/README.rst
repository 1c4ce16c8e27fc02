Runs
====

=============== ================ ========== ======= ============ ========= =========== ========================
Run             Stage reached    WNS (ps)   TNS     Hold (ps)    Overflow  DRC         Cells (placed, no fill)
=============== ================ ========== ======= ============ ========= =========== ========================
depth6-place    placement        -4.6       -56     -10.6        yes       not routed  128,979 with taps
signoff-1       whole sign-off   +32.5      0       +3.2         none      2,142       119,714
ci-516befb      detailed route   met        0       met          none      0           not recorded
signoff-2       whole sign-off   +30.0      0       +2.4         none      620 (1)     241,546 with fill
signoff-3       whole sign-off   +20.0      0       +7.6         none      620 (1)     241,645 with fill
signoff-4       whole sign-off   +35.0      0       +1.6         none      644 (1)     not recorded
=============== ================ ========== ======= ============ ========= =========== ========================

depth6-place is the first placement at DEPTH 6, which led to DEPTH 2
(specification, section Units). signoff-1 is recorded in ``signoff-1.rst``.
ci-516befb is the landing check of commit 516befb: slack 42 of 42 items and
routing 6 of 6 items passed in sign-off, the early run and the floorplan check
passed, and eqcheck proved the routed netlist equal to the RTL.

(1) DRC markers of rule M4.S.2, on the 112 of 560 windows that the deck ran
on, all inside the kit's macro views; router violations were 0 in both runs.
signoff-2 is recorded in ``signoff-2.rst``: power, IR and DRC failed, and the
clock tree missed 380 ps on clk_line. signoff-3, recorded in
``signoff-3.rst``, is the run of the frozen design: 26 checks pass, IR drop
fails, DRC is open on a 'tool:' row, and every own check passes. Its figures
are in ``signoff.csv``, written by ``signoff run --record``; ``layout.png`` is
its routed layout (signal layers M1 to M7). signoff-4, recorded in
``signoff-4.rst``, tried a denser M8 and M9 mesh: IR drop passed and the
run read SIGNOFF OPEN, but the own clock report missed 380 ps on clk_line by
2 ps, so the grid was reverted.

Stage times
-----------

Run signoff-3's flow at 8 threads, from the stage logs' times: synthesis
10 s, floorplan 3 s, power grid 1 s, placement with scan stitching 36 s, clock
tree with repair 46 s, routing with repair 53 s, final stage 13 s, GDS merge
3 min 26 s; 6 min 10 s in all. The whole sign-off run took 47 min at
``-j 8``. The landing check (``make ci``) took 61 min on commit 516befb, when
the own reports still ran in OpenROAD; it stops after detailed routing and
leaves out the GDS merge.
