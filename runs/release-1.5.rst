release-1.5: the repaired function at both grades
=================================================

Release 1.5 repairs three faults of release 1.2's function (specification,
section Repaired function) and lays the repaired function out again from its
own synthesis at 1.5 GHz (``nebo_vwr_1500``) and at 1.6 GHz
(``nebo_vwr_1600``). The sign-off runs are ``make repair-signoff`` and
``make grade-signoff`` in the working tree, each the whole sign-off run at
``-j 8`` with ``--record`` (rows in ``signoff.csv``), then the own checks,
the views check and the equivalence check on the same layout.
``nebo_vwr_1500`` ran on the files of commit 4e25de2 (repair patch with its
tests), the grade on those of commit 617d1a0 (the grade's clock-tree
setting). The dry run of the landing check from a clean clone rebuilt both
levels' routed DEFs byte for byte (below). ``make signoff`` from a clean
clone of the later commit 417a263, which changes only how the make targets
run and report their parts, is run clean-1.5 (``clean-1.5.rst``): the same
figures, and the grade's clock report failed as here.

Faults and tests
----------------

Each test is in the patched testbench or beside it and was seen to fail on
release 1.2's RTL (the error summary's copy without the repair) and to pass
on the repaired RTL.

======================================= =============================================== ====================================
Test                                    Release 1.2's RTL                               Repaired RTL
======================================= =============================================== ====================================
``presetn_setup`` (bench)               fails: entry 200 of port 7 reads 0bad0000, not  passes
                                        12340001
``make repair-powerup-seeds``, seeds    6 of 200 fail (frames at the wrong entry,       0 of 200 fail
1 to 200                                no frame after an enable, ``TX_FRAMES`` not
                                        zero after power-up)
``make clock-gen-powerup``              10 of 402 start states fail, the two named in   passes, release on the 41st edge
                                        the fault among them                            after the pin rises in all 402
``make reset-xcheck-netlist``           release 1.1's netlist fails: ``tx_data`` and    passes on both levels' netlists
                                        ``tx_mark`` unknown in all four windows
``fill_enable`` at DEPTH 8              fails: ``PORT_CTRL`` writes 0x011 and 0x102     passes, with ``workload``,
(``make repair-depth8``)                refused                                         ``schedule`` and ``conflicts``
======================================= =============================================== ====================================

The ``powerup`` run of the bench starts from one random state and passes on
release 1.2's RTL in most draws, so the sweep is the test that shows that
fault. The reset X check of the RTL passes on both RTLs, because an unknown
case selector takes the default arm in RTL simulation; the netlist check is
the one that fails on the fault.

nebo_vwr_1500
-------------

Verdict: **SIGNOFF PASS** nebo_vwr_1500, 29 checks passed; not applicable:
antenna (the kit has no antenna rules), rebuilt, levels, faults, and record
(the level's first rows were written). The flow ran from synthesis to GDS in
about six minutes at 8 threads, and the layout was not changed after
its first build. An earlier whole run on the same layout with the testbench
before its repair tests (run repair-so1) passed every check but record.

Lines from its report::

    slack setup/func/SS | 0.063252 ns, ports[7].receiver.word[11] to ports[7].receiver.in_frame
    slack output_setup/func/SS | 0.13042 ns, ports[14].transmitter.pin_data[1] to tx_data[449]
    slack hold/func/FF | 0.009252 ns, ports[13].transmitter.phase to ports[13].transmitter.slot_sent/SI
    ir drop/VDD | 1.2004 % (at most 2.5), 8.4 mV
    ir drop/VSS | 1.6996 % (at most 2.5), 11.9 mV at macro_clock_1415269
    power total | 288.4 mW on the run test=workload, mode func, corner TT
    frozen pins | 0 changes (ports, pin_order, outline: 0 changes), against release 1.1's final DEF
    clocks slew/func/TT | 32.989 ps (at most 60), 0 of 19099 pins over
    mutants all | 28 of 30 caught; control | 16 of 20 caught
    coverage lines | 99.332 %; branches | 97.479 %
    routing | 0 opens, 0 shorts, 0 violations
    goals | throughput 768 Gb/s, latency 16 cycles, die 52,719 um2
    SIGNOFF PASS nebo_vwr_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, views and equivalence on the final layout, with sign-off's
parasitics, all passed:

================================ ================================================
Check                            Result
================================ ================================================
floorplan                        20 of 20; synthesized 56.09% of the core, die,
                                 core and pins equal release 1.1's
clock report                     insertion 352.6 (clk_line), 350.6 and 343.2 ps
                                 at SS; skew at most 37.7 ps (clk_half, SS)
mean clk_line arrival            339.1, 259.3, 216.7 ps at SS, TT, FF; +3.8,
                                 +2.7, +2.2 ps from release 1.2's
crossing report                  spread at most 34.6 ps (limit 60); 28.0 ps on
                                 clk_half to clk_line
SLVT share                       10.45% of 116,349 standard cells
scan flush, reset X check        passed; the reset X check also on the
                                 synthesized netlist
hold buffers                     7,943 of 116,349 placed cells
unit area                        +69.8 um2 (+0.25%) against release 1.1's
                                 netlist, +2 flops in ``clocks``
views check                      LEF equal to release 1.1's and 1.2's byte for
                                 byte; harness met at SS, TT and FF, transmit
                                 outputs +81.7 ps at SS
equivalence                      EQUIVALENT, final netlist against the repaired
                                 RTL
================================ ================================================

The surviving mutants are 11 and 15 of all (as in release 1.2) and 93, 101,
104 and 108 of control. 101 (a receiver's slot index bit inverted) survived
in an earlier grade run too and was proved equivalent in release 1.3's. 108
(a receiver's ``running`` set instead of cleared under ``line_rst``) is new
to the draw: the flag clears again on the first edge after the release,
before any frame or read can see it, and no test was written for it. The
control share, 80%, is one mutant below release 1.2's. Coverage lost the
arms in which the line group drops a request that fell before its answer
(``config_ctrl``), which release 1.2's bench reached only through the fault
that ``presetn_setup`` now catches, and the arm of the APB slave that waits
with ``psel`` high for an earlier acknowledge to clear.

nebo_vwr_1600
-------------

Verdict: **SIGNOFF PASS** nebo_vwr_1600, 29 checks passed; not applicable:
antenna, rebuilt, levels, faults, and record (rows rewritten for the grade).
The own clock report missed one aim, so ``make grade-signoff`` ended with
status 1.

The grade's first layout of the repaired function (the clock-tree transmit
tolerance of 4 ps, as in release 1.3) passed sign-off's checks up to slack
in run grade-so3, but the own clock report on its parasitics put port 2's
transmit registers at +10.6 ps from the mean clk_line arrival at FF (limit
10 ps; +7.7 at SS). Leaf groups that the clock-tree estimate placed within
4 ps of the mean routed 6 to 9 ps late, and the routed stage's driver sizing
brought their means only to +5.3 and +5.9 ps at SS. The grade was built
again from the clock tree with the tolerance at 2 ps (``grade/settings.mk``,
commit 617d1a0): one more leaf group moved, and the flow's own parasitics
gave -5.7 to +9.6 ps at FF. Sign-off's parasitics give +10.1 ps at FF on
the same layout, so the aim is missed by 0.1 ps after two attempts. The
layout was not changed again in this release.

Lines from its report::

    slack setup/func/SS | 0.030674 ns, ports[6].receiver.word[26] to ports[6].receiver.crc[14]
    slack output_setup/func/SS | 0.092217 ns, ports[7].transmitter.pin_data[2] to tx_data[226]
    slack hold/func/FF | 0.006428 ns, ports[1].receive_fifo.line_write.landing_data[1][28] to ports[1].receive_fifo.stage[0][28]
    slack hold/shift/FF | 0.007909 ns, data_crossbar.data[122] to ports[1].transmit_fifo.stage[0][49]/SI
    ir drop/VDD | 1.2694 % (at most 2.5), 8.89 mV at macro_clock_615026
    ir drop/VSS | 1.6434 % (at most 2.5), 11.5 mV at macro_clock_1015030
    power total | 307.4 mW on the run test=workload, mode func, corner TT, clk_line at 0.625 ns
    frozen pins | 0 changes (ports, pin_order, outline: 0 changes), against release 1.1's final DEF
    clocks slew/func/TT | 59.911 ps (at most 60), ports[11].transmitter.pin_data[22]/CLK; 0 of 19099 pins over
    mutants all | 28 of 30 caught; control | 16 of 20 caught
    coverage lines | 99.332 %; branches | 97.479 %
    goals | throughput 819.2 Gb/s, latency 16 cycles, die 52,719 um2
    SIGNOFF PASS nebo_vwr_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks with the grade's bounds, views and equivalence:

================================ ================================================
Check                            Result
================================ ================================================
floorplan, grade bounds          20 of 20; synthesized 56.05% of the core (at
                                 most 58%)
clock report                     **failed**: transmit registers -4.5 to +7.4 ps
                                 (SS), -5.1 to +8.4 (TT), -6.1 to +10.1 (FF),
                                 aim 10; insertion 351.1 (clk_line), 358.0 and
                                 347.2 ps at SS; skew at most 47.1 ps
mean clk_line arrival            335.5, 257.0, 215.0 ps at SS, TT, FF; +0.2,
                                 +0.4, +0.5 ps from release 1.2's
crossing report                  spread at most 39.8 ps (limit 60); 22.2 and
                                 24.5 ps on clk_half to clk_line at SS and FF
                                 (aim 30)
SLVT share                       7.85% of 116,448 standard cells
scan flush, reset X check        passed; the reset X check also on the
                                 synthesized netlist
hold buffers                     7,869 of 116,448 placed cells
unit area                        +48.6 um2 (+0.17%) against release 1.1's
                                 netlist
views check                      LEF equal to release 1.2's byte for byte;
                                 harness at 625 ps met at SS, TT and FF,
                                 transmit outputs +38.6 ps at SS
equivalence                      EQUIVALENT
================================ ================================================

The surviving mutants are those of ``nebo_vwr_1500`` (11 and 15 of all, 93,
101, 104 and 108 of control).

Landing check
-------------

A dry run of ``.ci/run`` from a clean clone of 6fc76c4 (the last commit
that changed code) with an empty HOME passed all 11 parts in 67 min 39 s.
Both flows rebuilt the routed DEFs (``6_eco``) of the two levels byte for
byte, so the landing check builds the layouts that were signed off::

    repair-flow    8 cores  5 GB    4 min 51 s  exit 0
    grade-flow     8 cores  5 GB    5 min 25 s  exit 0
    repair-func    4 cores  5 GB   38 min 22 s  exit 0
    repair-timing  4 cores 13 GB   54 min 17 s  exit 0
    grade-timing   4 cores 13 GB   57 min 23 s  exit 0
    function       4 cores  5 GB   14 min 11 s  exit 0
    repair-checks  1 cores  3 GB   21 min 16 s  exit 0
    grade-checks   1 cores  3 GB   22 min 56 s  exit 0
    repair-reset   2 cores  4 GB    0 min 10 s  exit 0
    repair-equiv   4 cores  3 GB    0 min 40 s  exit 0
    grade-equiv    4 cores  3 GB    0 min 45 s  exit 0
    parts: 11 passed, 0 failed or skipped, 4059 s

An earlier start of the dry run, on 617d1a0, was stopped before its end to
leave memory to the sign-off runs. The landing check runs the repaired testbench
in its own copies and release 1.1's function and lock checks; sign-off's
bench, coverage and mutants of the repaired copy ran only in the two sign-off
runs above.

Not run
-------

- ``make signoff`` from a clean checkout was not run on the files of this
  record; run clean-1.5 ran it on commit 417a263.
- At DEPTH 8 the bench's ``enables`` and ``latency`` runs fail on the
  repaired RTL too, and were not looked into; ``make repair-depth8`` runs
  ``fill_enable``, ``workload``, ``schedule`` and ``conflicts``.
- Gate-level simulation, coverage and mutants run at each level's own
  period only.
