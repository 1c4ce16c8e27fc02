release-1.3: the release run
============================

Commit 005076f. ``make signoff`` from a clean clone of that commit, with the
machine's tools and an empty HOME, started at 02:07 UTC and ended with
status 0 after 152 min 11 s. It built and signed off, in turn: release 1.1's
database from synthesis to GDS with its views, its whole sign-off run, own
checks, views check and equivalence check; the error summary ECO on that
database with the same (release 1.2); and the 1.6 GHz grade,
``nebo_vwr_1600``, from its own synthesis to GDS with the same
(``make grade-signoff``). Every sign-off run was at ``-j 8`` with
``--record``; the figures are in ``signoff.csv``.

A dry run of ``.ci/run`` from a clean clone of b1b31f1 (005076f with a
comment of the Makefile changed) with an empty HOME passed in 33 min 56 s:
function half 20 min 16 s, 1.5 GHz layout half 32 min 54 s, grade part
33 min 56 s.

Release 1.3 is release 1.2 with the 1.6 GHz grade beside it (specification,
section 1.6 GHz grade; trials in ``grade-1.6.rst``).

Release 1.1 and 1.2, rebuilt
----------------------------

All ten DEFs that make built for release 1.1 and the ECO equal those of
release 1.2's release run byte for byte (sha256 of ``2_floorplan`` to
``7_final`` of ``nebo_vwr`` and ``eco_1_logic``, ``eco_2_route`` and
``7_final`` of ``nebo_vwr_eco``). The same held for clean builds of commits
8929e1c, 3312e04 and 3fe0fa0, which changed the constraints and the shared
stage scripts.

- nebo_vwr: **SIGNOFF PASS**, 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record. Setup +45.6 ps, hold +8.6 ps,
  288.2 mW. Own checks, views check and equivalence passed.
- nebo_vwr-eco: **SIGNOFF PASS**, 28 passed (frozen included); not
  applicable: lock, antenna, rebuilt, levels, faults, record. Setup
  +45.5 ps, hold +8.6 ps, 288.2 mW. Own checks, views check and equivalence
  passed.

Lock is not applicable in the clean clone, which stands outside the
workspace; ``signoff run --only lock,design`` of the grade's configuration
passed 3 of 3 lock items in the project's checkout.

The 1.6 GHz grade
-----------------

Verdict: **SIGNOFF PASS** nebo_vwr_1600, 28 checks passed; not applicable:
lock (clean clone), antenna (the kit has no antenna rules), rebuilt, levels,
faults and record (the figures were written to ``signoff.csv``)::

    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 224 s
    PASS  frozen       4 of 4 items passed, 294 s
    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  slack        42 of 42 items passed, 407 s
    PASS  corners      11 of 11 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  rtl          6 of 6 items passed, 478 s
    PASS  macros       11 of 11 items passed, 1165 s
    PASS  crossings    6 of 6 items passed, 1240 s
    PASS  bench        17 of 17 items passed, 1495 s
    PASS  exceptions   3 of 3 items passed, 1865 s
    PASS  clocks       28 of 28 items passed, 1865 s
    PASS  constrained  19 of 19 items passed, 1865 s
    PASS  sdc          22 of 22 items passed, 1866 s
    PASS  power        5 of 5 items passed, 2002 s
    PASS  coverage     3 of 3 items passed, 2032 s
    PASS  ir           2 of 2 items passed, 2157 s
    PASS  routing      6 of 6 items passed, 2308 s
    PASS  gatesim      24 of 24 items passed, 2389 s
    PASS  drc          3 of 3 items passed, 2456 s
    PASS  mutants      2 of 2 items passed, 2636 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nebo_vwr_1600: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lines from its report::

    frozen pins | 0 changes (ports, pin_order and outline: 0 changes), against release 1.2's final DEF
    slack setup/func/SS | 0.040233 ns, ports[4].receiver.word[22] to ports[4].receiver.header_error
    slack output_setup/func/SS | 0.095851 ns, ports[6].transmitter.pin_data[27] to tx_data[219]
    slack hold/func/FF | 0.005317 ns, ports[1].schedule_unit.entry_tag[2] to ports[1].transmit_fifo.stage[0][41]/SI
    clocks slew/func/TT | 35.002 ps (at most 60), 0 of 19097 pins over
    ir drop/VDD | 1.2121 % (at most 2.5), 8.48 mV
    ir drop/VSS | 1.6349 % (at most 2.5), 11.4 mV at clkbuf_0_clk_line
    power total | 307.5 mW on the run test=workload, mode func, corner TT, clk_line at 0.625 ns
    goals | throughput 819.2 Gb/s (at least 819.2), latency 16 cycles (at most 18), die 52,719 um2
    mutants | 28 of 30 (93.3%), control 17 of 20 (85%, one proved equivalent)
    coverage | lines 99.66 %, branches 98.298 %

The worst hold path is a scan link, 5.3 ps at FF, against 8.6 ps in
release 1.2. The surviving mutants are those of release 1.2's ECO run
(11 and 15 of all, 93, 104 and 109 of control); the control mutant 101
survived in the trial run grade-so2 and was proved equivalent here.

Own checks of the grade
~~~~~~~~~~~~~~~~~~~~~~~

On the final layout with sign-off's parasitics, with the grade's period and
bounds (``make grade-own-checks``), all passed:

================================ ================================================
Check                            Result
================================ ================================================
floorplan, grade bounds          20 of 20; synthesized 56.07% of the core (at
                                 most 58%), placed 62.78%; die, core rows and
                                 1,983 pins equal release 1.2's
clock report                     insertion 347.9 (clk_line), 356.8 and 352.4 ps
                                 at SS; skew at most 42.7 ps (clk_half, SS)
mean clk_line arrival            330.9, 254.2 and 213.3 ps at SS, TT and FF;
                                 -4.4, -2.4 and -1.2 ps from release 1.2's
transmit registers (528)         -3.8 to +7.2 ps (SS), -3.9 to +6.7 (TT),
                                 -5.7 to +6.9 (FF) from the mean; limit 10
crossing report                  spread at most 29.5 ps on clk_half to clk_line
                                 (aim 30), 27.0 ps on any pair (limit 60);
                                 ``crossings-1.6.rst``
SLVT share                       10.74% of 115,933 standard cells
scan flush                       32 chains of 44 to 768 flops, 0 mismatches
reset X check                    every output known under each reset
hold buffers                     7,472 of 115,933 placed cells (release 1.2:
                                 8,293 of 116,542)
views check                      1,983 pins of LEF and DEF equal; harness at
                                 625 ps met at SS, TT and FF
equivalence                      EQUIVALENT, final netlist against the grade's
                                 RTL
================================ ================================================

Harness port timing through the grade's views at 625 ps (worst setup and
hold slack, ps):

=============== ============== ============= =============
Ports           SS             TT            FF
=============== ============== ============= =============
link receive    96.7, 45.9     187.6, 22.4   234.3, 5.2
link transmit   42.0, 71.2     138.3, 48.4   185.0, 29.8
trace in        164.3, 46.9    254.4, 23.7   300.8, 11.7
trace out       78.2, 118.7    213.2, 74.4   287.7, 46.8
APB in          4743.8, 80.5   4901.8, 49.3  4988.1, 32.5
APB out         4881.0, 137.3  4995.6, 88.7  5059.4, 60.6
=============== ============== ============= =============

The transmit outputs keep 42.0 ps at SS, where release 1.2's views timed at
625 ps keep about 7.5 ps.

Cell area by unit
~~~~~~~~~~~~~~~~~

``make unit-area`` on the grade's synthesized netlist against release 1.2's
(both from this run). Synthesis at 0.625 ns grew the area by 5.2 um2
(0.02%), so the per-unit shares of that growth are noise; the cell area of
the placed design grew in repair instead (``cell_area_um2`` 16,776 against
release 1.2's 16,661, sign-off's figure; hold buffers fell by 821).

========================== ====== ====== ========== ========== ======
Unit                       Cells  Cells  Area 1.2   Area 1.6   Change
                           1.2    1.6    (um2)      (um2)      (um2)
========================== ====== ====== ========== ========== ======
``ports[*].buffer``        3826   3826   9445.9     9445.9     +0.0
``ports[*].schedule_unit`` 10730  10697  7457.8     7454.0     -3.8
``registers``              21840  21883  2801.5     2797.2     -4.3
``data_crossbar``          18423  18485  2656.5     2663.4     +6.8
``ports[*].receive_fifo``  10950  10916  1645.4     1643.3     -2.1
``ports[*].receiver``      8814   8759   1365.1     1368.7     +3.6
``ports[*].transmitter``   6680   6678   991.5      992.8      +1.3
``ports[*].transmit_fifo`` 4690   4645   869.8      869.8      +0.0
``address_crossbar``       6753   6796   825.5      829.6      +4.1
other units                2366   2370   376.3      376.0      -0.3
total                      95072  95055  28435.4    28440.7    +5.2
========================== ====== ====== ========== ========== ======

DRC draws
~~~~~~~~~

The release draw and ``signoff run --only drc --seed N`` for N = 2 to 5, each
with its own ``--out``, on the grade's final layout of the working tree,
whose DEF equals the release run's byte for byte (sha256 da1cd656...), all
passed with only the stock rules (149,788, 153,285, 149,971, 144,194 and
154,926 markers in 16 or 17 rules). Together they cover 309 of the 560
windows, and 103,832 of the 115,981 standard cells lie in a drawn window;
the rest of the die is not checked.

Not run and noticed
~~~~~~~~~~~~~~~~~~~

- The patch ``eco/errors_summary.patch`` carries a hunk that creates
  ``tb/nebo_vwr_tb.sv.orig`` in the patched copies of the ECO and the
  grade. Nothing reads it. The patch is locked as it stands for this
  release, and its next change removes the hunk.
- The grade's gate-level runs, coverage and mutants ran at 0.625 ns (its
  ``design.json``); no gate-level run of release 1.2 at 0.625 ns was made.
- Hold at FF is 5.3 ps (a scan link), 3.3 ps less than release 1.2's.
- In the trial run grade-so2 the worst VSS drop was 2.12% at a macro clock
  buffer in a north pin channel; in the release layout it is 1.63% at the
  clk_line trunk buffer. The channel step still moves clock buffers to the
  VDD strap only.
- The macros lead their registers by -0.1 to 45.4 ps (clk_half) and 19.2 to
  35.6 ps (clk_quarter) at SS, not about 30 ps each.
