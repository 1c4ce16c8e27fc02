signoff-3: whole sign-off of the frozen design, and RTL freeze
==============================================================

Layout: the flow at commit 9c447a8, from the RTL of commit 8995f45 (the RTL
has not changed since), built to GDS at 8 threads in 6 min 10 s. Sign-off:
``signoff run signoff/nebo_vwr.toml -j 8 --record`` on that DEF, GDS and
synthesized netlist, both modes (func, shift) at the slow, typical and fast
corners, 47 min. The own checks then ran on the same routed DEF with the run's
SS and FF parasitics (``make own-checks``, 2 min).

Verdict: SIGNOFF FAIL, 26 checks passed; drc open (its row in
``signoff/pending`` is a 'tool:' row); ir failed, and its two items now stand
in ``signoff/pending``.

Excerpts::

    PASS  lvs          7 of 7 items passed, 577 s
    PASS  electrical   13 of 13 items passed, 726 s
    PASS  parasitics   3 of 3 items passed, 728 s
    PASS  slack        42 of 42 items passed, 732 s
            slack setup/func/SS pass 0.019986 ns, ports[8].receiver.word[29]$_DFF_P_/QN
                  to ports[8].receiver.crc[13]$_DFF_P_/D
            slack hold/func/SS pass 0.025619 ns, rx_data[412] to ports[12].receiver.word[28]$_DFF_P_/D
    PASS  power        5 of 5 items passed, 1713 s
            total pass 288.2 mW on the run test=workload, mode func, corner TT
    PASS  routing      6 of 6 items passed, 2019 s
    FAIL  ir           0 of 2 items passed, 2186 s
            fail drop/VDD: 3.8626 % (at most 2.5), 27 mV at clkbuf_leaf_46__022152_ (95.58, 190.89)
            fail drop/VSS: 5.0291 % (at most 2.5), 35.2 mV at clkbuf_leaf_96__022152_ (125.226, 3.78)
    OPEN  drc          3 of 4 items passed, 2269 s
            fail rule/M4.S.2: 620 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2503 s
    PASS  clocks       25 of 25 items passed, 2805 s
    SIGNOFF FAIL nebo_vwr (not signed off): 26 passed; failed: ir; open: drc

Figures (``runs/signoff.csv``): setup slack +20.0 ps, hold slack +7.6 ps (the
worst over the corners), 94,573 synthesized cells, cell area 16,800 um2, core
50,726 um2, die 52,719 um2, wire 1.287 m, 85,776 timed endpoints, 288 mW at
TT, 768 Gb/s, relay latency 16 clk_line cycles.

The block is one level, so these flat timing figures are the sign-off timing
itself; there is no partition whose views stand in for it.

Own checks on the routed layout
-------------------------------

Clock report (times in ps from the clk_line pin, late derate)::

    corner  clock        sinks  insertion max  insertion mean  limit  skew  skew limit  result
    SS      clk_line     7732   370.7          350.2           380    30.7  60          met
    SS      clk_half     8807   366.9          349.9           450    34.2  60          met
    SS      clk_quarter  1758   373.3          362.8           450    21.5  60          met
    FF      clk_line     7732   241.7          226.1           380    27.2  60          met
    FF      clk_half     8807   240.2          226.8           450    26.5  60          met
    FF      clk_quarter  1758   238.9          229.7           450    16.8  60          met
    clock report: PASS

Crossing report, ratio pairs (slack and spread in ps)::

    corner  launch       capture      endpoints  worst setup  worst hold  flop pairs  worst spread
    SS      clk_line     clk_half     2843       206.1        49.4        4075        22.3
    SS      clk_line     clk_quarter  279        105.4        58.5        5226        30.6
    SS      clk_half     clk_line     2179       106.8        79.6        2227        26.3
    SS      clk_half     clk_quarter  203        891.6        46.1        203         27.7
    SS      clk_quarter  clk_line     292        72.8         88.6        1023        22.8
    SS      clk_quarter  clk_half     922        561.5        64.4        1625        31.7
    FF      (every pair)                         252.6 worst  8.2 worst               19.4 worst
    crossing report: PASS

No path joins clk_trc to another clock. The pclk and clk_quarter pairs (50
and 34 endpoints, the handshake's qualified fields) meet setup by over 2.2 ns. SLVT share 4.99% of 117,462 standard cells
(limit 28%). Floorplan check of the routed DEF: 17 of 17 (utilization 55.93%
synthesized, core 1.4000:1, die 1.3911:1). Scan flush: 32 chains of 44 to 768
flops, every bit out after its chain's length, 0 mismatches. Reset X check:
no control output unknown after each reset alone or all together. The
equivalence checker on the netlist written from the final DEF: EQUIVALENT
(scan_en and test_mode held at 0, the 48 macros compared at their pins), 36 s.

Changes that led here
---------------------

Against signoff-2 (see ``signoff-2.rst``): the clock-tree step removes the
builder's leaf buffers between the clk_line trunk and the generator, lets the
builder place the clock gates (dont_touch is lifted for that step only), and
evens the trees out again with ``repair_clock_tree -no_timing``. clk_line's
latest sink went from 413.3 to 370.7 ps at SS and its mean from 378.1 to
350.2 ps; clk_half's mean from 380.0 to 349.9 ps. Setup slack went from +30.0
to +20.0 ps and hold from +2.4 to +7.6 ps. The power workload now runs pclk at
10 ns, so power and IR were judged for the first time.

Open after this run
-------------------

- Static IR drop, 3.86% on VDD and 5.03% on VSS against 2.5%. The drop is
  worst in the two macro rows at the north and south edges (20 to 35 mV there,
  8 to 14 mV in the centre band), where the slot-buffer macros (2.4 mW each by
  the estimate in the limits) and the cells in their 8 um pin channels draw
  through the few straps that reach them. A trial after this run widened the
  M8 and M9 mesh from 1.6 um stripes every 10 um to 2 um stripes every 5 um
  (the new feed points: 204 on VDD, 220 on VSS) and ran sign-off's ir check
  alone on that layout: 2.02% on VDD and 2.20% on VSS, both met. That grid
  was not kept: its VDD and VSS stripes stand 0.5 um apart, and the
  technology LEF asks 1.0 um beside metal 1 um wide or more (the deck's M8.S.8
  asks 1 um beside any edge of 1 um or longer), so the router reported 178
  spacing violations, all between the M8 stripes. A mesh within that rule
  (at most 2 um wide with 1 um gaps, a third of the area for each rail) has
  not been tried; a rough fit of the two runs puts it near 2.3% on VDD and
  2.6% on VSS, so the lower layers over the macro rows will need metal too.
- DRC rule M4.S.2, a 'tool:' row: the markers are in the kit's macro views
  (``signoff-2.rst``).
- The macro clock pins come 12 to 13 ps after the registers of their old leaf
  by the clock-tree step's estimate, not about 30 ps early as the plan asks;
  hold is met by repair (about 10,200 hold buffers in the flow).

RTL freeze
----------

RTL freeze is declared with this run: the RTL of commit 8995f45, at DEPTH 2,
94,621 cells from synthesis (94,573 by sign-off's count), with the die and core
that 56% utilization at 1.4:1 gives from it: core 266.490 x 190.350 um
(4,935 sites by 705 rows), die 270.810 x 194.670 um, frozen in the flow as
``CORE_SIZE`` (commit 3c4b47e). From here an RTL change needs a reason from a
report, a review or a failing test, written in its commit.
