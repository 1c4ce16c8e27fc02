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
release-1.0     whole sign-off   +36.8      0       +9.5         none      0           116,666
trial-bf67a89   whole sign-off   not kept   -       -15.7        none      0           not recorded
release-1.1     whole sign-off   +45.6      0       +8.6         none      0           115,879
eco-so1         ECO, timing      +20.7      0       +8.6         none      not run     116,542
eco-so2         ECO, whole       +45.5      0       +8.6         none      0           116,542
release-1.2     whole, both      +45.5      0       +8.6         none      0           116,542
grade-so2       grade, whole     +26.3      0       +8.2         none      0           not recorded
release-1.3     whole, three     +40.2      0       +5.3         none      0           115,933
spare-so1       spare, stopped   not kept   -       -            none      not run     117,898
spare-so2       spare, whole     +45.5      0       +8.6         none      0           117,898
spare-trial     trial, timing    +45.5      0       +8.6         none      not run     117,898
spare-trial2    trial, timing    +45.5      0       +8.6         none      not run     117,898
repair-so1      1500, whole      +63.3      0       +9.3         none      0           116,349
grade-so3       grade, stopped   not kept   -       -            none      not run     not recorded
release-1.5     whole, two       +63.3      0       +9.3         none      0           116,349
clean-1.5       whole, three     +45.6      0       +8.6         none      0           115,879
=============== ================ ========== ======= ============ ========= =========== ========================

spare-so2, recorded in ``spare-1.4.rst``, is the whole sign-off run of the
spare layout of release 1.4 in the working tree: every check passed but the
record check, since ``signoff.csv`` has no row for ``nebo_vwr-spare`` before
the level's release run. spare-so1 was the same run on the first build,
whose tie nets shared their names with the tie cells, which a netlist
cannot hold; it was stopped after 9 minutes. spare-trial is the metal-only
trial's run of sign-off's frozen, routing, equivalence, timing and goals
checks on a scratch copy of the spare layout, whose goals check failed for
want of the bench's and placement's figures; spare-trial2 added those checks
and passed all 14 (``spare-1.4.rst``).

release-1.3, recorded in ``release-1.3.rst``, is the release run of commit
005076f: SIGNOFF PASS for release 1.1's rebuilt database, for the error
summary ECO on it (both with the figures of release-1.2) and for the 1.6 GHz
grade ``nebo_vwr_1600``, whose figures are in its row (slack at 0.625 ns);
``layout-1600.png`` is the grade's layout and ``crossings-1.6.rst`` its
crossing report. It took 152 min 11 s from a clean clone. grade-so2 is the
whole sign-off run of the grade's second trial layout, which failed only the
frozen check (818 pins 1 nm longer) and the record check (no row for the
grade yet); ``grade-1.6.rst`` records the grade's trials.

bench-1.2, recorded in ``bench-1.2.rst``, is the testbench of release 1.2 as
commit 0871d42 holds it: every run of both benches at clk_line periods of
0.666667 and 0.625 ns and a sweep of periods, the slot history case, and
sign-off's function checks on both configurations (runs fn-base on d9d5b2c
and fn-eco2 on 0871d42, which wrote their figures to ``signoff.csv``). It
changes no layout: a clean build gave every DEF of release-1.2 byte for byte,
so it has no row in the table.

release-1.2, recorded in ``release-1.2.rst``, is the release run of commit
6cf2a72: SIGNOFF PASS for release 1.1's rebuilt database and for the error
summary ECO on it (whose figures are in the table); ``layout.png`` is the
ECO's layout and ``crossings-1.2.rst`` its crossing report. It took 97 min 1 s
from a clean clone: release 1.1's flow, views and sign-off as in release-1.1,
then the ECO's synthesis and stages (about 5 min), its sign-off at ``-j 8``
(43 min 30 s) and its own checks, views check and equivalence check.

eco-so1 and eco-so2 are runs of the ECO's own configuration on trial layouts
of the error summary ECO on release 1.1's database (``eco-1.2.rst``):
eco-so1 the timing, logic and layout checks of trial 4, eco-so2 the whole run
of trial 5, whose only failure was the record check (no row for the ECO in
``signoff.csv`` yet). Their WNS and hold are the worst over all paths, which
are start paths.

release-1.1, recorded in ``release-1.1.rst``, is the release run: SIGNOFF
PASS; its figures are in ``signoff.csv``, ``layout.png`` is its routed layout
and ``crossings-1.1.rst`` its crossing report. release-1.0, recorded in
``release-1.0.rst``, was the release before it (SIGNOFF PASS). The trials
between signoff-3 and release 1.0, and between the two releases, are in
``closure.rst``; trial-bf67a89 is the whole sign-off run of the clock
generator change before the bypass inputs were mended, which failed only
slack, on hold in shift mode; its setup figures were not kept.

depth6-place is the first placement at DEPTH 6, which led to DEPTH 2
(specification, section Units). signoff-1 is recorded in ``signoff-1.rst``.
ci-516befb is the landing check of commit 516befb: slack 42 of 42 items and
routing 6 of 6 items passed in sign-off, the early run and the floorplan check
passed, and the equivalence checker proved the routed netlist equal to the
RTL.

(1) DRC markers of rule M4.S.2, on the 112 of 560 windows that the deck ran
on, all inside the kit's macro views; router violations were 0 in both runs.
signoff-2 is recorded in ``signoff-2.rst``: power, IR and DRC failed, and the
clock tree missed 380 ps on clk_line. signoff-3, recorded in
``signoff-3.rst``, is the run of the frozen design: 26 checks pass, IR drop
fails, DRC is open on a 'tool:' row, and every own check passes. Its figures
were written to ``signoff.csv`` by ``signoff run --record``, which the release
runs have overwritten since (the file's history keeps them). signoff-4, recorded in
``signoff-4.rst``, tried a denser M8 and M9 mesh: IR drop passed and the
run read SIGNOFF OPEN, but the own clock report missed 380 ps on clk_line by
2 ps, so the grid was reverted.

Stage times
-----------

Run signoff-3's flow at 8 threads, from the stage logs' times: synthesis
10 s, floorplan 3 s, power grid 1 s, placement with scan stitching 36 s, clock
tree with repair 46 s, routing with repair 53 s, final stage 13 s, GDS merge
3 min 26 s; 6 min 10 s in all. The whole sign-off run took 47 min at
``-j 8``.

The release-1.1 run (``make signoff`` of commit bd5ccc5, from the times of
the files that each step wrote): the flow to GDS 6 min 6 s (synthesis 11 s,
placement 28 s, clock tree 40 s, routing 54 s, ECO stage 28 s, final stage
13 s, GDS merge about 3 min), the views 54 s, the whole sign-off run at
``-j 8`` 42 min, then the own checks, the views check and the equivalence
check 2 min; 51 min 14 s in all.

Up to commit cb21815 the landing check ran every stage in turn. The table
gives the stages of two such runs, ci-516befb (61 min 17 s) and the landing
check of commit cb21815 (68 min 45 s), from their logs and from the times of
the files that each stage wrote. Sign-off prints each check's time from the
start of its run, so the checks of one run overlap. The ci-516befb run had no
parasitics check and no own reports, and its flow stages were not recorded.

================================================ ======== ============ ============
Stage                                            Cores    ci-516befb   cb21815
================================================ ======== ============ ============
function run, design check                       4        5 s          5 s
function run, bench                              4        66 s         82 s
function run, coverage                           4        68 s         91 s
function run, mutants (its end is the run's)     4        8 min 24 s   10 min 43 s
self-tests                                       1                     6 s
synthesis                                        8                     15 s
floorplan and power grid                         8                     4 s
placement with scan stitching                    8                     34 s
clock tree with repair                           8                     54 s
routing with repair                              8                     53 s
early run, six timing sessions                   4                     3 min 11 s
early run, constraint audit                      1 a mode              4 min 5 s
early run in all                                 4        6 min 32 s   7 min 28 s
floorplan check and equivalence check            1, 4                  35 s
routed run, layout read and parasitics           4                     1 min 51 s
routed run, six timing sessions in two rounds    4                     14 min 4 s
routed run, routing check beside the sessions    4                     15 min 35 s
routed run, constraint audit                     1 a mode              30 min 12 s
routed run in all                                4        43 min 14 s  46 min 12 s
own clock and crossing reports                   1                     59 s
landing check                                             61 min 17 s  68 min 45 s
================================================ ======== ============ ============

The constraint audit is the part of the timing run that judges sdc,
constrained and exceptions. It runs one session a mode at SS, on one core
each, after the timing sessions, and takes about 30 minutes on the routed
design at any ``-j`` (29 min 37 s in run signoff-4 at ``-j 8``).

The landing check then ran as two halves side by side, each at a fixed core
count, and printed the wall time of each. A dry run of ``.ci/run`` from a clean clone of commit 55a67c3,
with an empty HOME and no environment beyond PATH, passed in 44 min 9 s: the
function half took 13 min 46 s, the layout half 44 min 9 s (the flow through
the ECO stage, then the routed run at ``-j 6``, whose constraint audit of
about 30 minutes is the longest step, beside the floorplan check, the
equivalence check and the early run at ``-j 1``, then the own reports). A
dry run of the same kind from a clean clone of commit bd5ccc5, the flow of
release 1.1, passed in 40 min 33 s (function half 10 min 44 s, layout half
40 min 33 s; every check in both halves passed, and the lock check was not
applicable in the clone, which stands outside the workspace). A dry run of the same kind from a clean clone of commit 65b6954, which adds
the ECO to both halves (its bench in the function half; its place and route,
frozen check and equivalence in the layout half), passed in 39 min 20 s
(function half 12 min 2 s, layout half 39 min 20 s). Its ECO layout was the
same DEF, byte for byte, as the working tree's, and its base ``6_eco.def``
had release 1.1's checksum. With
``LAYOUT_CHECKS=routing,slack,parasitics`` the routed run would leave sdc,
constrained and exceptions to the early run and the landing check would take
about 21 min; only the routed run judges the port budgets against the mean
clock arrival, so the audit stays in.

The landing check now runs as parts (``scripts/ci_parts.sh``) that state the
cores and memory they take at most and together hold no more than 15 cores
and 42 GB; ``spare-1.4.rst`` lists its dry runs. The dry run of e372595 from
a clean clone passed all 15 parts in 63 min 12 s, with the grade's timing
run started 26 minutes in behind smaller parts; a3af37e starts the parts
strictly in order, which puts both timing runs ahead, and the dry run of
6683efc (that code) passed all 15 parts in 44 min 1 s.

repair-so1 is the whole sign-off run of ``nebo_vwr_1500`` before the repair
tests entered the testbench: every check passed but record. grade-so3 was
the same for the grade on its first layout, stopped after its slack checks
had passed; the own clock report on its parasitics put port 2's transmit
registers 10.6 ps late at FF (limit 10), and the grade was built again with
the clock-tree setting of ``grade/settings.mk``. Two starts of the grade's
run with ``--record`` were stopped before any verdict: one on the first
layout when that miss showed, one on the rebuilt layout when memory ran
short beside the run of ``nebo_vwr_1500``. release-1.5, recorded in
``release-1.5.rst``, is the pair of sign-off runs with ``--record`` of
``nebo_vwr_1500`` and of the rebuilt grade; the figures in this table are
those of ``nebo_vwr_1500``, and the grade's are in the record.

clean-1.5, recorded in ``clean-1.5.rst``, is ``make signoff`` from a clean
clone of commit 417a263 with an empty HOME: release 1.1's level, then
``nebo_vwr_1500`` and the grade, in 201 min 5 s. All three printed SIGNOFF
PASS (lock and record not applicable in a clone), and every own check, views
check and equivalence check passed but the grade's clock report, so the
command ended with status 2. The figures in this table are those of release
1.1's level; the other levels' equal release-1.5's.

