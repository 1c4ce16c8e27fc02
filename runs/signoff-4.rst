signoff-4: trial of a denser M8 and M9 mesh for IR drop
=======================================================

Layout: the flow of commit e5ffd10, which differs from signoff-3's only in the
power grid: the M8 and M9 mesh has stripes 2 um wide every 6 um (the kit's
widest stripe with the 1 um gap that wide metal needs), against 1.6 um every
10 um, and the feed points come from that grid (192 on VDD, 165 on VSS). The
flow routed it with 0 router violations and met timing. Sign-off: ``signoff
run signoff/nebo_vwr.toml -j 8 --record``, whole, 40 min, with the IR rows
taken off the pending list. The commit was reverted afterwards (cb21815), so
the flow on main builds signoff-3's layout, and ``runs/signoff.csv`` keeps
signoff-3's figures.

Verdict: SIGNOFF OPEN, 27 checks passed; drc open on its 'tool:' row (644
M4.S.2 markers on the windows drawn, all at macro pins as in signoff-2)::

    PASS  ir           2 of 2 items passed, 1991 s
            drop/VDD pass 2.4946 % (at most 2.5), 17.5 mV at clkbuf_leaf_425__022152_ (95.472, 190.89)
            drop/VSS pass 2.1957 % (at most 2.5), 15.4 mV at clkbuf_leaf_107__022152_ (170.64, 3.78)
    PASS  slack        42 of 42 items passed
            setup/func/SS pass 0.034983 ns, ports[8].receiver.word[11]$_DFF_P_/QN
                  to ports[8].receiver.in_frame$_DFFE_PP_/D
    PASS  power        5 of 5 items passed: 288.5 mW at TT
    OPEN  drc          3 of 4 items passed
    SIGNOFF OPEN nebo_vwr (not signed off): 27 passed; open: drc

Figures: setup +35.0 ps, hold +1.6 ps, cell area 16,822 um2, wire 1.319 m,
288.5 mW; about 10,270 hold buffers in the flow.

Why it was not kept: the grid changed placement and the clock tree, and the
own clock report on this layout, with the run's parasitics, read clk_line's
latest sink at 382.0 ps at SS against 380 (mean 357.2 ps, skew 34.9 ps;
clk_half 376.2 ps and clk_quarter 356.9 ps against 450, FF met). The crossing
report passed (worst spread 37.0 ps), as did SLVT share (9.18%), the floorplan
check (17 of 17), the scan flush, the reset check and the equivalence
checker on the final netlist. The landing check runs the clock report, so this
layout would not land, and there was no time left in the session for a
clock-tree change and a new whole run. VDD passes by 0.005 points only.

Before it, an M8 and M9 mesh of 2 um stripes every 5 um (0.5 um gaps) read
2.02% on VDD and 2.20% on VSS in sign-off's ir check alone, but the router
reported 178 spacing violations between its stripes (``signoff-3.rst``).

Next: this grid with about 10 ps taken off clk_line's latest sinks, or more
metal over the macro rows at the north and south edges so that VDD keeps some
margin.
