release-1.0: the release run
============================

Commit 8cde298. ``make signoff`` from a clean clone of that commit, with the
machine's tools and an empty HOME: synthesis to GDS at 8 threads (7 min, of
which the GDS merge 3 min 26 s), the views (1 min 7 s), the whole sign-off
run with ``--record`` at ``-j 8``, both modes at SS, TT and FF, then the own
checks, the views check and the equivalence check on the same layout.

The first sign-off run of that build was killed by the kernel when the
machine ran out of memory (other runs were sharing it); its checks up to
that point had passed. The whole sign-off run was then started again on the
same build, in the same clone, and ran to its end in 43 min 17 s. The flow
is deterministic at a fixed thread count: the routed and ECO DEFs of the
release build are identical byte for byte to those of the trial build that
the closure record describes.

Verdict: **SIGNOFF PASS**, 27 checks passed; not applicable: lock (the clean
clone stands outside the workspace, so sign-off found no lock to compare; the
same command in the project's own checkout gave lock 2 of 2 items passed),
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record (the figures were written to ``runs/signoff.csv``).

Excerpts::

    PASS  design       14 of 14 items passed, 76 s
    PASS  bench        17 of 17 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 549 s
    PASS  electrical   13 of 13 items passed, 550 s
    PASS  slack        42 of 42 items passed, 554 s
            setup/func/SS 0.036839 ns, ports[3].receiver.word[22]$_DFF_P_/QN
                  to ports[3].receiver.in_frame$_DFFE_PP_/D
            hold/func/FF 0.009462 ns, ports[8].receiver.word[29]$_DFF_P_/QN
                  to ports[8].receiver.word[15]$_DFF_P_/SI
            hold/func/SS 0.022308 ns, ports[0].transmitter.phase$_DFF_P_/QN
                  to ports[0].transmitter.slot_sent$_DFFE_PP_/SI
    PASS  macros       11 of 11 items passed, 1218 s
    PASS  power        5 of 5 items passed, 1520 s
            total 288.5 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1772 s
            drop/VDD 2.1317 % (at most 2.5), 14.9 mV at macro_clock_2714924 (145.692, 180.09)
            drop/VSS 1.6633 % (at most 2.5), 11.6 mV at macro_clock_1814915 (200.286, 16.2)
    PASS  gatesim      24 of 24 items passed, 2212 s
    PASS  routing      6 of 6 items passed, 2253 s
    PASS  clocks       28 of 28 items passed, 2263 s
    PASS  sdc          22 of 22 items passed, 2265 s
    PASS  drc          3 of 3 items passed, 2342 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2582 s
            all 90 % (at least 85), 27 of 30 caught
            control 80 % (at least 70), 16 of 20 caught
    SIGNOFF PASS nebo_vwr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): setup slack +36.8 ps, hold slack +9.5 ps (the
worst over corners and modes), 95,007 synthesized cells, 116,666 placed cells
(no fill, decap or taps), cell area 16,740 um2, die 52,719 um2 (the locked
goal is at most 52,719), core 50,726 um2, wire 1.327 m, 85,840 timed
endpoints, 288.5 mW at TT, clock slew 39.4 ps, 768 Gb/s, relay latency 16
clk_line cycles.

Worst paths: the setup path above is a receiver's CRC and framing logic
within one port at SS; the hold path is a scan shift link inside a receiver
at FF.

Before and after
----------------

=============================== =============== ===============
Figure                          signoff-3       release-1.0
=============================== =============== ===============
verdict                         SIGNOFF FAIL    SIGNOFF PASS
IR drop VDD / VSS               3.86% / 5.03%   2.13% / 1.66%
DRC                             620 M4.S.2      none
setup / hold slack              +20.0 / +7.6    +36.8 / +9.5
clk_line latest sink, SS        370.7 ps        379.1 ps
hold buffers                    10,249          8,963
placed cells                    117,462         116,666
mutants caught                  26/30, 16/20    27/30, 16/20
=============================== =============== ===============

Own checks on the release layout
--------------------------------

The own checks ran in ``make signoff`` on the final DEF, with the run's SS and
FF parasitics.

Clock report (ps from the clk_line pin, late derate; skew over the
registers; macro lead from the registers' mean to the latest and earliest
macro clock pin)::

    ======  ===========  =====  =============  ==============  =====  ====  ==========  =============  ======
    corner  clock        sinks  insertion max  insertion mean  limit  skew  skew limit  macro lead     result
    ======  ===========  =====  =============  ==============  =====  ====  ==========  =============  ======
    SS      clk_line     7748   379.1          359.6           380    33.6  60          -              met
    SS      clk_half     8807   374.7          357.6           450    36.8  60          -5.2 to 40.9   met
    SS      clk_quarter  1758   384.7          378.0           450    19.6  60          18.5 to 32.4   met
    SS      clk_trc      770    185.5          181.9           -      6.7   60          -              met
    SS      pclk         90     66.2           65.5            -      1.4   60          -              met
    FF      clk_line     7748   250.7          231.7           380    29.0  60          -              met
    FF      clk_half     8807   251.1          229.3           450    32.9  60          -20.2 to 23.0  met
    FF      clk_quarter  1758   247.5          239.4           450    18.4  60          7.0 to 21.1    met
    FF      clk_trc      770    128.3          123.7           -      10.7  60          -              met
    FF      pclk         90     41.1           40.1            -      1.8   60          -              met
    ======  ===========  =====  =============  ==============  =====  ====  ==========  =============  ======
    clock report: PASS

Crossing report, ratio pairs (the whole table, with every pair of clocks, is
``runs/crossings-1.0.rst``)::

    SS      clk_line     clk_half     1794       132.5        49.2        3026        23.6          60     met
    SS      clk_line     clk_quarter  221        163.6        65.9        5169        26.0          60     met
    SS      clk_half     clk_line     1138       111.8        46.2        1184        22.8          60     met
    SS      clk_half     clk_quarter  32         657.8        108.6       32          21.1          60     met
    SS      clk_quarter  clk_line     245        58.5         95.7        992         21.7          60     met
    SS      clk_quarter  clk_half     757        455.1        91.5        1460        25.1          60     met
    FF      clk_line     clk_half     1794       364.0        20.3        3026        18.1          60     met
    FF      clk_line     clk_quarter  221        353.8        22.1        5169        13.9          60     met
    FF      clk_half     clk_line     1138       367.5        21.1        1184        21.1          60     met
    FF      clk_half     clk_quarter  32         977.9        44.2        32          14.0          60     met
    FF      clk_quarter  clk_line     245        337.3        33.3        992         17.4          60     met
    FF      clk_quarter  clk_half     757        887.9        39.4        1460        30.1          60     met

No path joins clk_trc to another clock. The pclk and clk_quarter pairs (50
and 34 endpoints, the handshake's qualified fields) meet setup by over 2.2 ns.

Floorplan check of the routed DEF: 17 of 17. SLVT share: 9.84% of 116,666
standard cells (limit 28%). Scan flush: 32 chains of 44 to 768 flops, every
bit out after its chain's length, 0 mismatches. Reset X check: no control
output unknown after each reset alone or all together. Equivalence of the
netlist written from the final DEF with the RTL: EQUIVALENT (scan_en and
test_mode held at 0, the 48 macros compared at their pins).

Hold buffers by class (``make hold-buffers``, FF)::

    class              buffers  share
    macro inputs       1,655    18.5%
    scan shift links   1,843    20.6%
    ratio crossings    3,607    40.2%
    ports              1,258    14.0%
    other              600      6.7%
    total              8,963    of 116,666 placed cells (signoff-3: 10,249 of 117,462)

Views
-----

``make views`` built every view from the final database in
``build/nebo_vwr/views``. The pin check found the LEF's 1,983 pins equal to
the routed DEF's. The harness timed a top from the LEF and the Liberty views
alone against the interface chapter's budgets, with its registers at the
block's register nearest the mean arrival (setup and hold slack, ps)::

    corner  ports          setup   hold
    SS      link receive   95.1    59.8
    SS      link transmit  67.2    79.1
    SS      trace in       157.1   48.9
    SS      trace out      126.7   96.7
    FF      link receive   257.1   15.8
    FF      link transmit  220.0   26.2
    FF      trace in       289.0   15.3
    FF      trace out      310.0   44.9

Every port met at SS, TT and FF. In the run itself the views check failed:
the harness still gave the scan ports of the clk_half and clk_quarter chains
clk_line's 200 ps in one period (scan_out[11] read -62.5 ps at SS). The
harness was corrected to the interface chapter's budgets (commit 56aca98), and
``make views-check`` on the same views then passed; no view changed.

DRC on other windows
--------------------

Sign-off's deck checks a fifth of the die's windows, drawn by a seed. Runs
of ``signoff run --only drc --seed N`` on the same layout and GDS, each with
its own ``--out``, are given below as they completed.

Seed 2 (its own ``--out``, on the trial build, whose final DEF is identical byte for byte to the release build's and whose GDS the same merge streamed):
``PASS drc 3 of 3 items passed``, 0 markers in rules that stock blocks keep,
153,651 markers in the 16 rules that stock blocks break too (GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5,
V0.S.1, V1.S.4 and the V2 to V7 AUX.2 rules), against 146,134 in the release
run's draw. Sign-off does not list the windows it draws; the markers' places
show a different draw (of the 10 um squares that hold markers, 191 of 282 are
shared with the release run's). No rule beyond the stock ones appeared.
Seed 3, on the same build: ``PASS drc 3 of 3 items passed``, 0 markers in
rules that stock blocks keep and 148,678 in the 16 stock rules, again a
different draw by the markers' places. Three draws of 112 windows each thus
found no rule beyond the stock ones.

Open after this run
-------------------

- The clk_line insertion meets 380 ps by 0.9 ps at SS (379.1 ps); the plan
  asked for 20 ps of margin, and the builder's tree from the mux takes 231 ps
  against the 160 ps budgeted.
- VDD drop is 2.13% against 2.5%, worst at the macros' clock buffers in the
  north slot-buffer row; VSS is 1.66%.
- The macros lead their registers by -5.2 to 40.9 ps on clk_half, not about
  30 ps each; 1,655 hold buffers serve macro inputs.
- Three mutants of thirty survive (equivalent or missed, with reasons in
  ``tb/README.rst``).
