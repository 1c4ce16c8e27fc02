1.6 GHz grade: trial layouts
============================

The grade (specification, section 1.6 GHz grade) was built from its own
synthesis at 0.625 ns with the 1.5 GHz stage scripts. Every trial is the flow
at 8 threads. Synthesis gave 95,055 cells and 28,441 um2 of cells, 56.07% of
the frozen core (release 1.2's netlist: 95,072 cells, 28,435 um2), so the
shorter period cost no area in synthesis; repair after placement adds the
rest. The figures below are the flow's at the slow and fast corners on its
own extraction of the routed wires, and the own clock and crossing reports
on that extraction, unless a sign-off run is named.

Trials
------

=== ================================================ ========= ======= ================ ========== =================
No. Change                                           Setup,    Hold,   Transmit         Half to    Decided
                                                     SS (ps)   FF (ps) registers from   line
                                                                       the mean, SS     spread, SS
=== ================================================ ========= ======= ================ ========== =================
1   1.5 GHz scripts at 625 ps, pins placed by        +26.1     +8.7    not measured     not        pins must come
    connectivity as in the 1.5 GHz floorplan                                            measured   from release 1.2
2   every signal pin placed from a table written     +19.6     +9.2    -12.4 to +12.0   31.3       transmit step and
    from release 1.2's final DEF                                                                    30 ps tree needed
3   tree built for 30 ps of skew; transmit groups    not kept  not     -6.6 to +11.0    23.9       skew target kept
    over 5 ps moved behind their own buffer                    kept
4   groups over 4 ps, late ones also two levels up,  +26.5     +9.4    -7.3 to +13.4    25.3       placement
    back to the leaf where no size helps                                                           estimate misses
                                                                                                   by a few ps
5   late groups up to BUFx8, so that the routed      not kept  -6.0    -13.5 to +10.4   28.8       sizing must use
    stage's upsizing reaches them                                                                  routed wires
6   routed stage sizes each transmit group's         +38.2     +8.6    -4.0 to +8.2     27.8       kept
    driver on the routed wires (over 2 ps)
=== ================================================ ========= ======= ================ ========== =================

Trial 1 was judged by a sign-off run that was stopped after the frozen check
failed: 1,705 of 1,983 pins had moved and 1,542 changed their order, because
pins placed by connectivity follow the new netlist. From trial 2 on the
floorplan places every signal pin from ``grade/pins.txt``. Sign-off of
trial 2 (every check run) then failed the frozen check alone: 818 pins were
1 nm longer, because ``place_pin`` centres a pin and rounds its half-length
(for example ``paddr[10]``, 0.069 um long in release 1.2, 0.070 um). The
floorplan now draws each pin's rectangle as the table gives it, and a
floorplan from it matched all 1,981 signal pins of release 1.2 exactly.
Every other check of that run passed, among them slack (42 of 42), bench,
gatesim, mutants, DRC, IR drop and LVS.

In trial 2 the mean clk_line arrival was 2.2 ps from release 1.2's, but the
transmit registers of ports 3 and 11 sat 12.4 ps early and 12.0 ps late, over
the 10 ps held for them (review row GR-1), and the clk_half to clk_line
spread was 31.3 ps against the 30 ps aim (GR-3). The tree builder's skew
target of 40 ps gave that spread; at 30 ps the same pairs read 23.9 to
28.8 ps in trials 3 to 6.

The transmit step moves a leaf's transmit registers behind their own buffer
by the placement estimate. In trial 4 the groups of port 14 sat within 1 ps
of the mean by the estimate and 13 ps late on the routed wires, behind the
largest buffer tried. Trial 5 left the late groups at BUFx8 so that the
routed stage's upsizing of the latest sinks could reach them, but that
upsizing moved the mean 4 ps later and left the early groups 13.5 ps early;
its extraction also read -6.0 ps of hold, on an input path whose capture
clock had moved after the hold repair had judged it. Trial 6 adds the
routed stage's own step: each transmit group's driver takes the size that
brings the group nearest the mean on the routed wires, where the wires stay
valid, before setup and hold repair. It met every own check on the flow's
extraction: transmit registers -4.0 to +8.2 ps (SS), -4.0 to +7.4 (TT) and
-5.8 to +7.1 (FF); mean arrival 2.6, 1.6 and 0.9 ps from release 1.2's;
crossing spread at most 27.8 ps on clk_half to clk_line; harness at 625 ps
with +42.0 ps on the transmit outputs at SS; floorplan check with the
grade's bounds (20 of 20); scan flush of 32 chains; equivalence of its final
netlist with the grade's RTL.

Trial 6 is the flow of the release run, whose figures are in the release
record of release 1.3.
