Runs
====

=============== ================ ========== ======= ============ ========= =========== ========================
Run             Stage reached    WNS (ps)   TNS     Hold (ps)    Overflow  DRC         Cells (placed, no fill)
=============== ================ ========== ======= ============ ========= =========== ========================
depth6-place    placement        -4.6       -56     -10.6        yes       not routed  128,979 with taps
signoff-1       whole sign-off   +32.5      0       +3.2         none      2,142       119,714
ci-516befb      detailed route   met        0       met          none      0           not recorded
=============== ================ ========== ======= ============ ========= =========== ========================

depth6-place is the first placement at DEPTH 6, which led to DEPTH 2
(specification, section Units). signoff-1 is recorded in ``signoff-1.rst``.
ci-516befb is the landing check of commit 516befb: slack 42 of 42 items and
routing 6 of 6 items passed in sign-off, the early run and the floorplan check
passed, and eqcheck proved the routed netlist equal to the RTL.
