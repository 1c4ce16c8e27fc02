release-1.1: the release run
============================

Commit bd5ccc5. ``make signoff`` from a clean clone of that commit, with the
machine's tools and an empty HOME: synthesis to GDS at 8 threads, the views,
the whole sign-off run with ``--record`` at ``-j 8``, both modes at SS, TT
and FF, then the own checks, the views check and the equivalence check on
the same layout. The make target ended with status 0 after 51 min 14 s. The
routed and ECO DEFs are identical byte for byte to those of the last trial
in the closure record (``closure``, section After release 1.0).

Against release 1.0 the commit changes the clock generator (review row
DR-18: DFFHQNx1 divider flops driving their bypass muxes directly, a matched
delay of three buffers) and the clock-tree step (divided clocks rooted at the
muxes for the builder, buffers removed before the muxes' test inputs, the
clk_quarter tree delayed at its root to the other trees' mean, clock buffers
in the pin channels placed on the channel's supply straps).

Verdict: **SIGNOFF PASS**, 27 checks passed; not applicable: lock (the clean
clone stands outside the workspace, so sign-off found no lock to compare; the
same command in the project's own checkout, ``--only lock`` on commit
2378647, passed 2 of 2 items),
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record (the figures were written to ``runs/signoff.csv``).

Excerpts::

    PASS  design       14 of 14 items passed, 116 s
    PASS  bench        17 of 17 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  crossings    6 of 6 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 494 s
    PASS  electrical   13 of 13 items passed, 647 s
    PASS  parasitics   3 of 3 items passed, 651 s
    PASS  slack        42 of 42 items passed, 656 s
            setup/func/SS 0.045576 ns, ports[8].transmitter.phase$_DFF_P_/QN
                  to ports[8].transmitter.crc[13]$_DFF_P_/D
            hold/func/FF 0.008577 ns, ports[1].transmit_fifo.read_data[56]$_DFFE_PP_/QN
                  to ports[1].transmit_fifo.read_data[25]$_DFFE_PP_/SI
            hold/shift/FF 0.008577 ns, the same path
            hold/func/SS 0.020482 ns, ports[15].receiver.word[23]$_DFF_P_/QN
                  to ports[15].receiver.word[2]$_DFF_P_/SI
    PASS  macros       11 of 11 items passed, 807 s
    PASS  power        5 of 5 items passed, 1979 s
            total 288.2 mW on the run test=workload, mode func, corner TT
    PASS  routing      6 of 6 items passed, 2025 s
    PASS  gatesim      24 of 24 items passed, 2123 s
    PASS  rtl          7 of 7 items passed, 2152 s
    PASS  ir           2 of 2 items passed, 2205 s
            drop/VDD 1.4627 % (at most 2.5), 10.2 mV at macro_clock_3014542 (120.906, 182.25)
            drop/VSS 1.5669 % (at most 2.5), 11 mV at clkbuf_0_clk_line (145.692, 2.16)
    PASS  drc          3 of 3 items passed, 2270 s
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
            note: 148388 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2498 s
            all 90 % (at least 85), 27 of 30 caught
            control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    PASS  clocks       28 of 28 items passed, 2513 s
            slew 34.3 ps at TT (at most 60), clocks.u_quarter_flop/CLK
    PASS  sdc          22 of 22 items passed, 2515 s
    SIGNOFF PASS nebo_vwr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): setup slack +45.6 ps, hold slack +8.6 ps (the
worst over corners and modes), 94,610 synthesized cells, 115,879 placed cells
(no fill, decap or taps), cell area 16,595 um2, die 52,719 um2 (the locked
goal is at most 52,719), core 50,726 um2, wire 1.314 m, 288.2 mW at TT,
768 Gb/s, relay latency 16 clk_line cycles.

Worst paths: the setup path is a transmitter's CRC logic within one port at
SS; the hold path is a scan shift link inside a transmit FIFO at FF, in both
modes.

Before and after
----------------

=============================== =============== ===============
Figure                          release-1.0     release-1.1
=============================== =============== ===============
verdict                         SIGNOFF PASS    SIGNOFF PASS
clk_line latest sink, SS        379.1 ps        352.1 ps
clk_half / clk_quarter, SS      374.7 / 384.7   353.6 / 352.8
skew, worst domain              36.8 ps         36.4 ps
crossing spread, worst          30.1 ps         39.4 ps
IR drop VDD / VSS               2.13% / 1.66%   1.46% / 1.57%
setup / hold slack              +36.8 / +9.5    +45.6 / +8.6
hold buffers                    8,963           8,293
placed cells                    116,666         115,879
SLVT share                      9.84%           11.43%
mutants caught                  27/30, 16/20    27/30, 17/20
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
    SS      clk_line     7748   352.1          335.2           380    28.1  60          -              met
    SS      clk_half     8807   353.6          333.1           450    36.4  60          -9.3 to 26.0   met
    SS      clk_quarter  1758   352.8          336.1           450    29.9  60          9.3 to 32.3    met
    SS      clk_trc      770    196.3          191.2           -      11.1  60          -              met
    SS      pclk         90     76.3           75.7            -      1.2   60          -              met
    FF      clk_line     7748   229.0          214.4           380    24.5  60          -              met
    FF      clk_half     8807   231.6          209.2           450    31.1  60          -22.4 to 11.9  met
    FF      clk_quarter  1758   228.6          212.6           450    26.2  60          -1.6 to 20.0   met
    FF      clk_trc      770    135.7          131.8           -      9.2   60          -              met
    FF      pclk         90     46.5           45.8            -      2.0   60          -              met
    ======  ===========  =====  =============  ==============  =====  ====  ==========  =============  ======
    clock report: PASS

The latest clk_line sink meets 380 ps by 27.9 ps and the divided clocks meet
450 ps by 96.4 ps; the widest skew leaves 23.6 ps to its limit.

Crossing report, ratio pairs (the whole table, with every pair of clocks, is
``runs/crossings-1.1.rst``)::

    SS      clk_line     clk_half     1794       122.6        46.5        3026        24.4          60     met
    SS      clk_line     clk_quarter  221        102.8        67.2        5169        13.1          60     met
    SS      clk_half     clk_line     1138       102.1        45.4        1184        24.4          60     met
    SS      clk_half     clk_quarter  32         839.5        96.2        32          13.7          60     met
    SS      clk_quarter  clk_line     245        86.7         47.5        992         25.5          60     met
    SS      clk_quarter  clk_half     757        335.6        78.4        1460        39.4          60     met
    FF      clk_line     clk_half     1794       380.3        21.7        3026        16.7          60     met
    FF      clk_line     clk_quarter  221        319.9        29.6        5169        10.7          60     met
    FF      clk_half     clk_line     1138       348.4        21.9        1184        18.3          60     met
    FF      clk_half     clk_quarter  32         1051.8       28.9        32          13.6          60     met
    FF      clk_quarter  clk_line     245        347.6        23.1        992         22.7          60     met
    FF      clk_quarter  clk_half     757        808.7        27.8        1460        19.1          60     met

No path joins clk_trc to another clock. The pclk and clk_quarter pairs (50
and 34 endpoints, the handshake's qualified fields) meet setup by over 2.2 ns.

Floorplan check of the routed DEF: 17 of 17. SLVT share: 11.43% of 115,879
standard cells (limit 28%). Scan flush: 32 chains of 44 to 768 flops, every
bit out after its chain's length, 0 mismatches. Reset X check: no control
output unknown after each reset alone or all together. Equivalence of the
netlist written from the final DEF with the RTL: EQUIVALENT (scan_en and
test_mode held at 0, the 48 macros compared at their pins).

Hold buffers by class (``make hold-buffers``, FF)::

    class              buffers  share
    macro inputs       1,878    22.6%
    scan shift links   1,584    19.1%
    ratio crossings    3,525    42.5%
    ports              852      10.3%
    other              454      5.5%
    total              8,293    of 115,879 placed cells (release-1.0: 8,963 of 116,666)

Views
-----

``make views`` built every view from the final database. The pin check found
the LEF's 1,983 pins equal to the routed DEF's. The harness timed a top from
the LEF and the Liberty views alone against the interface chapter's budgets,
with its registers at the block's register nearest the mean arrival (setup
and hold slack, ps)::

    corner  ports          setup   hold
    SS      link receive   96.2    42.9
    SS      link transmit  49.5    80.9
    SS      trace in       89.4    47.8
    SS      trace out      124.1   65.5
    FF      link receive   262.8   12.5
    FF      link transmit  214.0   32.5
    FF      trace in       265.1   14.7
    FF      trace out      301.9   30.4

Every port, the APB and the scan ports met at SS, TT and FF (port timing:
PASS).

DRC on other windows
--------------------

Sign-off's deck checks a fifth of the die's windows, drawn by a seed. Runs of
``signoff run --only drc --seed N`` on the release build's layout and GDS,
each with its own ``--out``::

    draw       result                           markers in stock rules (not judged)
    release    PASS drc 3 of 3 items passed     148,388 in 16 rules
    seed 2     PASS drc 3 of 3 items passed     153,928 in 16 rules
    seed 3     PASS drc 3 of 3 items passed     151,580 in 16 rules
    seed 4     PASS drc 3 of 3 items passed     144,583 in 15 rules
    seed 5     PASS drc 3 of 3 items passed     152,043 in 13 rules

No marker lies in a rule that stock blocks keep. The markers of all five
draws lie in the same 16 rules as release 1.0's: GATE.S.1, LIG.LISD.S.7,
LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1,
V1.S.4, and the AUX.2 rules of V2, V4, V5, V6 and V7. Sign-off does not list
the windows it draws. Each window's GDS, keyed by the centre of its
front-end shapes on a 5 um grid (a count made for this record, approximate where a
window holds none), gives about 298 distinct windows of the 560 over the
five draws, so about half of the die is covered.

Open after this run
-------------------

- The macros lead their registers by -9.3 to 26.0 ps on clk_half and 9.3 to
  32.3 ps on clk_quarter at SS, not about 30 ps each; 1,878 hold buffers
  serve macro inputs and 3,525 serve ratio crossings.
- The DRC deck checks a fifth of the windows in each draw; five draws (the
  release's and seeds 2 to 5) found no rule beyond the stock ones and cover
  about half of the windows.
- Three mutants of thirty and three of twenty control mutants survive
  (equivalent or missed, with reasons in ``tb/README.rst``).
