release-1.2: the release run
============================

Commit 6cf2a72. ``make signoff`` from a clean clone of that commit, with the
machine's tools and an empty HOME, started at 17:14 UTC: release 1.1's
database from synthesis to GDS at 8 threads, its views, its whole sign-off
run with ``--record`` at ``-j 8``, its own checks, views check and
equivalence check; then the error summary ECO on that database
(``make eco-signoff``): the patched copy, its synthesis, the ECO stages to
GDS, the ECO's whole sign-off run with ``--record`` at ``-j 8``, and the own
checks, views check and equivalence check on the ECO's layout. The make target ended with status 0 after 97 min 1 s.

Release 1.2 is release 1.1 with the error summary ECO (specification,
section Error summary ECO; record of its trials in ``eco-1.2.rst``).

Release 1.1's database, rebuilt
-------------------------------

The base DEFs that make built in the release run equal release 1.1's (the
release run of commit bd5ccc5) byte for byte::

    sha256 of both runs
    52d992f4759231b1...  6_route.def
    e8d897bf29f11001...  6_eco.def
    e8d897bf29f11001...  7_final.def

Verdict: **SIGNOFF PASS** nebo_vwr, 27 checks passed; not applicable: lock
(the clean clone stands outside the workspace), frozen, antenna (the kit has
no antenna rules), rebuilt, levels, faults and record (the figures were
written to ``runs/signoff.csv``)::

    PASS  design       14 of 14 items passed, 80 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  bench        17 of 17 items passed, 141 s
    PASS  crossings    6 of 6 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  electrical   13 of 13 items passed, 517 s
    PASS  parasitics   3 of 3 items passed, 517 s
    PASS  slack        42 of 42 items passed, 521 s
    PASS  corners      11 of 11 items passed, 521 s
    PASS  macros       11 of 11 items passed, 836 s
    PASS  coverage     3 of 3 items passed, 839 s
    PASS  rtl          7 of 7 items passed, 1420 s
    PASS  power        5 of 5 items passed, 1478 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  routing      6 of 6 items passed, 1964 s
    PASS  gatesim      24 of 24 items passed, 1985 s
    PASS  exceptions   3 of 3 items passed, 2009 s
    PASS  clocks       28 of 28 items passed, 2010 s
    PASS  constrained  19 of 19 items passed, 2010 s
    PASS  sdc          22 of 22 items passed, 2012 s
    PASS  drc          3 of 3 items passed, 2079 s
    PASS  mutants      2 of 2 items passed, 2273 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nebo_vwr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal release 1.1's: setup +45.6 ps, hold +8.6 ps, 288.2 mW,
94,610 synthesized cells. The own checks on its layout (floorplan check 17
of 17, clock report, crossing report, SLVT share, scan flush, reset X check,
hold buffers), the views check (1,983 pins, port timing met at SS, TT and
FF) and the equivalence check (EQUIVALENT) passed.

The ECO's layout
----------------

The ECO's layout is the same DEF, byte for byte, as that of the working tree
on which the ECO's trials and DRC draws ran (``eco-1.2.rst``); its GDS
differs from that one only in the creation dates of its structures.

Verdict: **SIGNOFF PASS** nebo_vwr-eco, 28 checks passed; not applicable:
lock (clean clone; the same configuration passed lock in the project's
checkout in run eco-so2), antenna, rebuilt, levels, faults and record (the
figures were written to ``runs/signoff.csv``)::

    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  frozen       7 of 7 items passed, 362 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  lvs          7 of 7 items passed, 494 s
    PASS  crossings    6 of 6 items passed, 660 s
    PASS  electrical   13 of 13 items passed, 701 s
    PASS  parasitics   3 of 3 items passed, 703 s
    PASS  slack        42 of 42 items passed, 708 s
    PASS  corners      11 of 11 items passed, 708 s
    PASS  bench        17 of 17 items passed, 975 s
    PASS  macros       11 of 11 items passed, 1077 s
    PASS  coverage     3 of 3 items passed, 1162 s
    PASS  rtl          7 of 7 items passed, 1316 s
    PASS  routing      6 of 6 items passed, 1865 s
    PASS  exceptions   3 of 3 items passed, 2087 s
    PASS  clocks       28 of 28 items passed, 2088 s
    PASS  constrained  19 of 19 items passed, 2088 s
    PASS  sdc          22 of 22 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 2395 s
    PASS  power        5 of 5 items passed, 2417 s
    PASS  gatesim      24 of 24 items passed, 2418 s
    PASS  ir           2 of 2 items passed, 2564 s
    PASS  mutants      2 of 2 items passed, 2609 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS nebo_vwr-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Frozen check against release 1.1's final DEF (ports, pins, pin order,
outline, clock tree and placement kept; the two summary flops listed under
``except`` as added clock sinks):

================ =======
Figure           Value
================ =======
cells_added      663
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    2,374
================ =======

The goals of the ECO's configuration hold: ``cells_added`` 663 against at
most 1,220 (twice the estimate of 610), ``cells_moved`` 0. The added cells
are the 608 cells of the added logic, the two flops and 53 repeaters on long
new wires; 199 of the new cells were sized up on late paths.

Timing: setup +45.5 ps and hold +8.6 ps, both on start paths as in release
1.1; the new paths have more. IR 1.46% VDD and 1.57% VSS, power 288.2 mW.
Function: 95,024 synthesized cells and 19,097 registers in the patched
reference; bench 17 of 17 with 2,722 reads of the ERRORS bits judged exactly
against the counters over the twelve runs (1,963 in the errors run, which
also runs the error summary tests) and 4 left open in the reset runs, where
the clk_quarter phase after a release close to a clk_line edge is not known;
coverage 99.66% lines and 98.30% branches; mutants 28 of 30 (93%) and 17 of
20 control (85%). The survivors are 11 (``TX_FRAMES`` bits above 16 stuck at
0 in the snapshot), 15 (``tx_running`` of port 0 stuck at 1 in the transmit
FIFO's read reset), and the control mutants 93, 104 and 109, all in logic of
release 1.1 that the ECO does not change; the survivor of the new logic in
run eco-so2 (``port_errors[status_port]`` stuck at 1) is caught.

Own checks on the ECO's layout, with that run's parasitics: floorplan check
17 of 17 (chain 19 has 648 flops, two more than release 1.1), clock report
PASS (clk_line 352.1 ps at SS over 7,750 sinks, release 1.1 7,748; skew at
most 36.0 ps), crossing report PASS (``crossings-1.2.rst``; clk_half to
clk_line 1,140 ends and 2,720 flop pairs, worst setup 53.3 ps at SS, spread
at most 39.5 ps over all pairs), SLVT 11.55%, scan flush PASS (32 chains, 0
mismatches), reset X check PASS, hold buffers PASS (8,293 of 116,542 placed
cells). Views of the ECO's final database: pin check 1,983 pins in the LEF
and the DEF, port timing met at SS, TT and FF in the harness; the LEF equals
release 1.1's byte for byte. The equivalence check proved the ECO's final
netlist equal to the patched RTL (EQUIVALENT), beside sign-off's equiv and
rtl.

DRC draws on the ECO's layout
-----------------------------

``signoff run --only drc --seed N`` on the same layout, each with its own
``--out``::

    draw       result                           markers in stock rules (not judged)
    release    PASS drc 3 of 3 items passed     148,591 in 16 rules
    seed 2     PASS drc 3 of 3 items passed     154,201 in 16 rules
    seed 3     PASS drc 3 of 3 items passed     151,815 in 16 rules
    seed 4     PASS drc 3 of 3 items passed     144,847 in 15 rules
    seed 5     PASS drc 3 of 3 items passed     152,248 in 13 rules

(The release draw is that of run eco-so2 on the same DEF; the release run's
own draw passed too.) No rule beyond the stock ones appeared. Keyed by the
centre of their front-end shapes on a 5 um grid (a count made for this
record), the five draws cover 305 distinct windows of the 560. 591 of the
663 new cells lie inside a drawn window; the windows of the other 72 were
not checked. The rerouted nets were not counted window by window.

Open after this run
-------------------

- The DRC draws cover 305 of 560 windows.
- Two mutants of thirty and three of twenty control mutants survive, in
  logic of release 1.1.
- A further extension of the testbench (first accesses after each reset
  checked against the counters, errors injected into the fabric run, the new
  tests spread over three runs) passed the bench check after the release run
  but was not landed; it waits for a function run of its own.
