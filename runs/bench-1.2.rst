bench-1.2: the testbench of release 1.2 at any clk_line period
==============================================================

Commit 0871d42 holds the testbench of release 1.2 as it now stands: the base
bench (``tb/``) and the testbench hunks of the error summary patch
(``eco/errors_summary.patch``). The RTL, the constraints, the flow, the ECO
scripts and the RTL and model hunks of the patch are those of release 1.2
(commit 6cf2a72). The base bench is that of commit d9d5b2c, on which run
fn-base and the DEF rebuild were made; 0871d42 changes only testbench hunks
of the patch, and run fn-eco2 was made on it. Later commits change documents
and run records only.

Throughput at any period
------------------------

The workload run computed its figure with a constant of 48 Gb/s per port, so
every period printed 768. It now derives it from the period that the run is
given (``+period_ns``), as 32 bits per port per clk_line cycle over the
measured window of 1,024 cycles. The checks that held a period of their own
and were mended (``tb/README.rst``, section Clock periods):

- ``first_entry`` required the clk_line and pclk phases to repeat after a
  multiple of 500 cycles and failed at 0.625 ns, where they repeat after 16.
  Its runs are now spaced by the common multiple of the design cycle and that
  repeat.
- ``latency`` took 16 trials, which missed the shortest latency at 0.6 and
  0.9 ns. It now takes 2L trials of one cycle less than two design cycles.
- The APB wait-state bound was checked only at the nominal periods. It is now
  checked at any clk_line faster than 1.5 GHz with pclk at 100 MHz, and the
  interface chapter says so (section APB); the withdrawn-answer rule of the
  error summary holds there too.
- In the patched bench, ``clear_race`` could never place its clearing write
  at 0.625 ns (one pclk period is exactly 16 clk_line cycles, which divides
  the design cycle at L = 256). It first moved to L = 250 (commit d9d5b2c),
  which passed at 0.625 and 0.666667 ns but, with ``read_boundary``, failed
  to place its reads at 0.5, 0.55, 0.6 and 0.65 ns, where the pclk edges fall
  on a few fixed phases of a 500-cycle design cycle. Both tests now run at
  L = 254, a design cycle of 4 x 127 clk_line cycles (commit 0871d42).

``make bench-periods`` builds a bench as sign-off's bench check does and runs
every run of a ``design.json`` at one period with ``+period_ns`` last. All
runs of both benches, the base on d9d5b2c and the ECO on 0871d42:

======================== ============ ================= =================
Bench                    Period (ns)  Runs that pass    Throughput (Gb/s)
======================== ============ ================= =================
base (``design.json``)   0.666667     12 of 12          768.000
base                     0.625        12 of 12          819.200
ECO (patched copy)       0.666667     12 of 12          768.000
ECO                      0.625        12 of 12          819.200
======================== ============ ================= =================

Before the change, the base bench at 0.625 ns failed two runs: the workload
printed 768.000 and ``first_entry`` stopped on its repeat check. A sweep of the
base bench from 0.3 to 1.5 ns (``tb/README.rst``) passes every run from 0.35
ns up. Below that ``first_entry`` fails, because the window in which an
enable written over APB can act then reaches past its error pattern. This is
a limit of the test, not mended.

The ECO bench, swept the same way on 0871d42, passes every run at 0.5, 0.55,
0.6, 0.625, 0.65 and 0.666667 ns. From 0.7 ns up the interface chapter leaves
the deciding edge of a read open within its transfer (its rule holds for
clk_line at 1.5 GHz or faster), so ``clear_race`` and ``read_boundary``, which
require exact reads, fail there, and ``presetn_reads`` from 0.75 ns up. At
0.45 ns ``read_boundary`` does not find its reads, and at 0.4 and 0.35 ns
``presetn_reads`` also fails; these were not looked into further.

The runner was seen to fail on bad inputs: a ``design.json`` with an unknown
test and a run of its own period (12 of 14 runs pass, throughput 768.000
against 819.200 expected), a missing binary, a time-out of 3 s, a figure that
does not parse, and a bench killed by SIGSEGV each ended with a failure.

Slot history
------------

The scoreboard keeps each port's slot writes in ``history[16][256][$]``, a
queue inside an array member of a class. ``tests/cases/slot_history.sv`` holds
that storage with the scoreboard's struct entries, ``push_back``,
``pop_front`` past the kept depth of 32, marks written through ``foreach`` and
indexed reads. ``make slot-history-case`` builds it with Verilator 5.046 as
sign-off's bench check does and runs it in the own checks' simulator::

    slot history with 16 ports and 256 indexes: 0 errors
    exit 0
    slot history with 16 ports and 256 indexes: 0 errors
    exit 0
    slot history case passed in both builds

The fault is real but narrower than first thought: Verilator keeps only the
last entry of such a queue when a dimension of the array around it is not a
power of two. The self-test shows it::

    slot history with 16 ports and 255 indexes: 5443 errors      (bench's build)
    slot history with 16 ports and 255 indexes: 0 errors         (own simulator)
    slot history with 16 ports and 256 indexes: 43744 errors     (trim one early, both)

The scoreboard's array is 16 by 256, so its storage was right and is
unchanged. The error summary's history, whose counter dimension is 9, was
kept in flat queues in release 1.2 already. The bench now also counts the writes
of each slot in a plain array and fails when a queue holds another number, so
a later change of the dimensions cannot hide the fault; a copy with 257
indexes failed the latency run in Verilator with this check.

Slot checks compared, left unknown and ambiguous in each run of the base bench
(the ``statistics`` line, unchanged in form):

========================================== ======================== ========================
Run                                        0.666667 ns              0.625 ns
========================================== ======================== ========================
``+test=workload``                         31,875 / 255 / 0         33,150 / 0 / 0
``+test=latency``                          2,910 / 0 / 0            2,910 / 0 / 0
``+test=frames``                           10,986 / 0 / 0           11,559 / 0 / 0
``+test=errors``                           1,401 / 0 / 0            1,401 / 0 / 0
``+test=conflicts``                        5,355 / 0 / 0            5,475 / 0 / 0
``+test=schedule``                         774 / 0 / 0              828 / 0 / 0
``+test=enables``                          14,081 / 0 / 1,209       62,877 / 0 / 3,726
``+test=fabric``                           21,739 / 0 / 0           22,592 / 0 / 0
``+test=resets +seed=1``                   12,675 / 0 / 5,821       13,800 / 0 / 6,328
``+test=resets +seed=2``                   12,720 / 0 / 5,836       13,335 / 0 / 6,125
``+test=resets +seed=3``                   12,975 / 0 / 5,955       13,575 / 0 / 6,223
``+test=first_entry``                      108 / 108 / 0            116 / 116 / 0
========================================== ======================== ========================

The unknown slots of the workload at the default period and of
``first_entry``, and the ambiguous slots of ``enables`` and ``resets``, were
counted in the same way before this change, and the bench accepts them: a slot
is unknown when no write to it is certain by the time it is read, and
ambiguous when more than one written value may be read.

Error summary bench
-------------------

The patched testbench now holds:

- the first access after ``presetn`` and after a line reset judged against the
  counters, errors injected into the ``fabric`` run and cross-checked against
  the counters read around each ``PORT_STATUS`` read, and the ERRORS bits
  read in the workload run;
- ``read_boundary``: a parity error of output 0 and a conflict of output 9,
  each changing its half counter on the clk_half edge one clk_half cycle
  before a read's deciding edge (read 1) and on that edge (read 0), each read
  judged exactly and followed by a read that must see the change;
- ``presetn_reads``: a ``PORT_STATUS`` read as the first access after
  ``presetn`` with a CRC error counted just before, at two points inside and
  just after the window of its possible deciding edges; the test fails unless
  the two inside reads are counted open and the two outside reads are judged
  exactly. The interface chapter (section Error summary) now says that the
  APB slave's reset synchronizer can delay the first request after
  ``presetn`` by up to four pclk edges;
- the error summary tests spread over four runs, within the twelve.

ERRORS reads judged exactly / left open / not judged in each run (the same on
d9d5b2c and on 0871d42):

================================================== ================ ================
Run                                                0.666667 ns      0.625 ns
================================================== ================ ================
``+test=workload``                                 20 / 0 / 0       20 / 0 / 0
``+test=latency,clear_race,read_boundary``         31 / 0 / 0       31 / 0 / 0
``+test=frames``                                   23 / 0 / 0       23 / 0 / 0
``+test=errors,error_bits``                        1,922 / 0 / 0    1,921 / 0 / 0
``+test=conflicts,saturation``                     44 / 0 / 0       44 / 0 / 0
``+test=schedule``                                 76 / 0 / 0       76 / 0 / 0
``+test=enables``                                  86 / 0 / 0       86 / 0 / 0
``+test=fabric``                                   61 / 0 / 0       61 / 0 / 0
``+test=resets,presetn_reads +seed=1``             183 / 3 / 0      181 / 5 / 0
``+test=resets +seed=2``                           173 / 1 / 0      171 / 3 / 0
``+test=resets +seed=3``                           173 / 1 / 0      171 / 3 / 0
``+test=first_entry``                              5 / 0 / 0        5 / 0 / 0
================================================== ================ ================

In all, 2,797 reads were judged exactly and 5 left open at the default period,
2,790 and 11 at 0.625 ns. Two open reads are those of ``presetn_reads`` inside
its window. The others follow a line reset released within 5 ps of a clk_line
edge, which leaves the clk_quarter phase unknown to the bench; each
``resets`` run meets two more of those at 0.625 ns. The new tests were seen to
fail on bad inputs: an RTL copy that takes the summary one clk_half cycle
early fails ``clear_race`` and both seen-side cases of ``read_boundary``, and
a bench without the ``presetn`` window misjudges the in-window read and fails
both classification checks.

Function checks
---------------

``signoff run CONFIG --only bench,coverage,mutants,gatesim,rtl --record
-j 4``, each configuration with its own ``--out``, the two side by side.
Run fn-base, ``signoff/nebo_vwr.toml``::

    PASS  bench        17 of 17 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  gatesim      24 of 24 items passed, 1408 s
    PASS  mutants      2 of 2 items passed, 1663 s
    N/A   record       5 figures were written to runs/signoff.csv, not compared

Coverage 99.658% of lines (583 of 585) and 98.283% of branches (229 of
233). Mutants 27 of 30 and 17 of 20 (sign-off proved one more equivalent);
survivors 11, 15 and 21 of all modules and 93, 104 and 109 of control logic,
the same as in release 1.1, with their reasons in ``tb/README.rst``. The
``enables`` test now reads the running bits of all 16 ports; an inversion of
port 3's held receiver bit written into a copy of the RTL fails it, but
survivor 21 also inverts the value that the register feeds back to itself and
remains a miss that needs clock delays.

Run fn-eco2, ``signoff/nebo_vwr_eco.toml`` on the patched copy of 0871d42
(run fn-eco on d9d5b2c, before the move to L = 254, passed the same five
checks with the same figures)::

    PASS  bench        17 of 17 items passed, 1031 s
    PASS  coverage     3 of 3 items passed, 1329 s
    PASS  rtl          7 of 7 items passed, 1505 s
    PASS  gatesim      24 of 24 items passed, 2543 s
    PASS  mutants      2 of 2 items passed, 2802 s
    N/A   record       5 figures were written to runs/signoff.csv, not compared

Coverage 99.66% of lines (587 of 589) and 98.298% of branches (231 of 235).
Mutants 28 of 30 and 17 of 20 (one proved equivalent); survivors 11 and 15 of
all modules and 93, 104 and 109 of control logic, all in logic of release 1.1,
with their reasons in the README of the patched testbench. The ECO bench's
workload window moved by 196 ns, because the workload run now reads the
ERRORS bits before it, and ``--record`` (fn-eco) wrote the new window into
``runs/signoff.csv``; the other figures are unchanged. The bench check
took 1,031 s against 103 s for the base; the patched bench's largest
generated file is about 33 MB of C++, and its build shared the machine with
the DEF rebuild and a CI dry run.

Lock: ``signoff run CONFIG --only lock``, each with its own ``--out``, passed
for both configurations (2 of 2 and 1 of 1 items).

DEFs
----

``make final eco-final`` at 8 threads from a clean clone of d9d5b2c (9 min
22 s), and again from a clean clone of 0871d42 (9 min 39 s), rebuilt every
DEF of release 1.2's release run byte for byte::

    sha256, equal in release 1.2's run and both of these (diff of the lists: empty)
    54152e58096b08c9...  nebo_vwr/2_floorplan.def
    8a4035c65d04a2c6...  nebo_vwr/3_pdn.def
    8010d496161bf76f...  nebo_vwr/4_place.def
    00403177f8df6840...  nebo_vwr/5_cts.def
    e8d897bf29f11001...  nebo_vwr/6_eco.def
    52d992f4759231b1...  nebo_vwr/6_route.def
    e8d897bf29f11001...  nebo_vwr/7_final.def
    5bf22219c43f0689...  nebo_vwr_eco/7_final.def
    98b58be1dfdf522f...  nebo_vwr_eco/eco_1_logic.def
    5bf22219c43f0689...  nebo_vwr_eco/eco_2_route.def

Not run
-------

- Gate-level simulation, coverage and mutants at 0.625 ns: sign-off runs
  them at the period of ``design.json`` only.
- ``first_entry`` below 0.35 ns, which fails (see above).
- The bench built by the simulator's own Verilator-compatible mode: it
  builds, but accepted a comment that Verilator rejects and took other paths
  in the ``resets`` runs, so the period runs use Verilator (the tools'
  README gives the commands).

Landing check
-------------

A dry run of ``.ci/run`` from a clean clone of 0871d42 with an empty HOME
passed in 31 min 35 s (function half 19 min 28 s, layout half 31 min 35 s);
it ran the slot history case and its self-test and both benches at 0.625 ns
besides the earlier steps. A dry run of 92b7401 had passed in 31 min 36 s.
