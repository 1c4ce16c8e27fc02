closure: IR drop, clock trees, hold and DRC after signoff-3
============================================================

This record covers the trial layouts between run signoff-3 and release 1.0,
and (section After release 1.0) those between release 1.0 and release 1.1. Each trial is the flow of the working tree at 8 threads unless noted, and
its clock figures are the own clock report on sign-off's parasitics of that
layout (``signoff run --only parasitics``). The release run records give the
figures of the signed layouts.

Static IR drop
--------------

Sign-off's power check of signoff-3 gave 288.2 mW at TT on the workload::

    group            mW      share
    macros           241.1   84%     Liberty internal power and the limits' estimates
    sequential       25.7    9%
    clock network    15.9    6%
    combinational    5.5     2%
    hold buffers     0.08    (from power/instances.tsv of signoff-4)

Sign-off's drop map of signoff-3 (worst drop in mV in 15 um squares, VSS,
north at the top, three rows of thirteen shown)::

    y 180   8   9  17  21  24  23  25  22  25  23  22  24   0  21  23  21   9   8
    y  90   6   6   7   0  13   7   8   7   7   6   7   8   9   8   0   7   5   5
    y   0  17  19  25  28  31  30  35  31  35  32  31  33   0  32  29  28  19  17

The drop sat in the slot-buffer rows along the north and south edges (20 to
35 mV), against 5 to 13 mV in the centre band and the port bands. Sign-off's
IR script was solved again in the layout tool on the signoff-3 database with
its powers and feed points, once as it stands and once with each group of
layers made ideal (0.001 ohm)::

    case                    VDD %   VSS %
    as built                4.58    5.60    (sign-off read 3.86 and 5.03)
    M8, M9 and V7, V8 ideal 2.14    1.50
    M5 to M7, V4 to V6 ideal 1.72   1.63
    M1 to M4 ideal          3.91    4.99
    all vias ideal          3.98    4.97

The drop is the lateral spread from the bumps on M5 to M9. Grids tried on the
frozen floorplan, with the macros' power alone (the same solver)::

    grid                                                     VDD %   VSS %
    signoff-3                                                3.85    4.88
    M8, M9 2 um every 6 um                                   1.85    2.29
    and M5 0.12 every 1.08, M6 0.288 and M7 1.0 over macros  1.16    1.47
    and M5 0.12 every 1.08, M6 and M7 0.544 every 2.16       1.14    1.29
    the same over slot buffers only, M6 and M7 every 4.32    1.30    1.70

M7 1.0 um breaks M7's width table (0.544 at most), so those rows only showed
the trend. With M6 and M7 every 2.16 um over every macro, the layout's global
route put 2,058 to 3,044 gcell edges over capacity (132% beside the west
schedule column) and setup at global route read -154 ps, so the schedule
macros kept M5 alone and the slot buffers took M6 and M7 every 4.32 um (commit
1927c5c). On a trial layout with that grid the solver, with all cells and
signoff-3's powers, read 1.34% on VDD and 1.80% on VSS.

Clock trees
-----------

Segments of the latest clk_line sink of a trial layout at SS before the
fixes below, late derate, from sign-off's parasitics (ps)::

    clk_line pin to the trunk buffer's output    30.4
    trunk wire, matched delay and mux            116.2   (trunk wire about 12)
    mux to the clock gate, three buffers    105.1
    clock gate                              26.8
    gate to the register, three buffers     102.3
    latest sink                             380.8

On the divided branch the divider flop takes 60.6 ps, its buffer 26.4 ps and
the mux 25.8 ps, so the matched delay cannot be shortened. The tree from the
mux to the registers took 235 ps in seven buffer levels
against the 160 ps budgeted in the specification. The tree builder's own
options were tried at the clock-tree step on one placement, by the
placement estimate (latest / mean clk_line sink, ps)::

    buffers x4 to x16f, clusters 24 in 40 um (the flow)    401.6 / 387.9
    buffers x8 to x16f                                     394.7 / 379.0
    and clusters 32 in 50 um                               411.4 / 397.3
    and clusters 16 in 25 um                               406.5 / 388.8
    and clock gates ICGx8DC                                411.5 / 398.1
    and leaf slew aim 50 ps / 65 ps                        393.3 / 407.1 (latest)
    and gate copies allowed                                394.7 (no change)
    and buffers x12f to x24                                406.2 / 391.9

A built top (a BUFx24 at the centre, BUFx24 at the middle of each half and a
BUFx16f in each of eight regions, the builder growing the trees below with
-clk_nets) made the builder's trees 230 ps apart (clk_line 237 to 605 ps), and
was dropped. With sign-off's parasitics, the same placement gave the latest
clk_line sink at 379.4 to 384.6 ps for every setting tried (buffer lists,
macro taps one or two levels up, leaf upsizing at the tree step); the trees
of signoff-3 read 370.7 ps. The latest sinks hang on BUFx4 and BUFx6f leaves
with long wires, so the ECO stage now turns the tree buffers within two
levels of the sinks in the latest third of each clock's spread into BUFx16f
(381.0 to 380.4 ps). The latest sink then sat behind port 3's line gate, on a
branch from (88, 117) to flops at (151 to 156, 61 to 79) um that the trunk
walk had left on the lower layers, since it stopped at clock gates; it now
passes them (118 nets on M6 and M7 against 51), and the release layout reads
379.1 ps. Moving the upsized leaves to the middle of their sinks made it
388.3 ps, and upsizing BUFx12f too and half the span 380.2 ps; both were
dropped.

Hold
----

Hold buffers by the class of endpoint they serve (``make hold-buffers``, FF,
on the final DEF)::

    class              signoff-3   release layout
    macro inputs       1,862       1,655
    scan shift links   4,773       1,843
    ratio crossings    2,520       3,607
    ports              939         1,258
    other              155         600
    total              10,249      8,963   of 117,462 and 116,666 placed cells

On signoff-3, 2,491 of 2,548 scan links between two ratio clocks needed hold
buffers (3,962 in all): such a link is checked against two trees that part at
the clock generator, with 2.8 ps of common path credit. The chains now keep to
one clock each, and no link joins two clocks. Buffers serving a scan link and
a functional crossing used to count as scan links, so the ratio-crossing count
rose while the total fell by 1,286. The remaining crossing buffers (2,748
clk_half to clk_line) pay the 5% derate on the unshared trees: at FF the
registers' mean early and late arrivals are 250 and 291 ps on clk_half and 253
and 296 ps on clk_line. A reordering of each chain leaf by leaf behind the
tree was tried and dropped: it followed a chain only up to the first buffer
that placement had put on a shift link, and left the rest of the chain
unstitched (the floorplan check's scan_chains item failed on that trial).

The macros' write clock pins were never moved up the tree (only the read
clocks were found by the old selection, since a write clock has no arc to an
output); both now are, two tree levels up behind a BUFx16f. At SS the macros
then lead their clock's registers by -3.7 to 40.1 ps (clk_half) and 17.9 to
33.0 ps (clk_quarter). Taken further up, the buffers' wires on the upper nets
made the clk_half and clk_quarter trees 45 and 220 ps later; placed at the
upper net's driver, the macros came later, not earlier.

DRC M4.S.2
----------

All 620 markers lay inside the macros, because the GDS merge streamed the
macros' LEF abstracts (pins and supply bars) into their cells. The kit ships
no layout for them; with their cells left empty, sign-off takes them as black
boxes by their LEF pins. Run on the signoff-3 layout with such a GDS:
``drc`` 4 of 4 items passed, ``lvs`` 7 of 7, and sign-off noted that nothing
failed under the 'tool:' row, which was withdrawn (commit 380e7d0).

After release 1.0
-----------------

Release 1.0 met the clk_line insertion limit by 0.9 ps and VDD drop by 0.37
points. The segments of its latest clk_line sink at SS (sign-off's
parasitics, late derate) put 118 ps in the clock generator::

    clk_line pin to the trunk buffer's output        30.1
    trunk buffer to the matched delay's output       89.2   (four buffers)
    bypass mux                                       28.3
    tree from the mux to the clock gate             105.0
    clock gate and the tree below it                126.5
    latest sink                                     379.1

On the divided branch the DFFHQNx2 divider flop took 74 ps from the trunk
buffer (its clock-to-output with the wire to it), the BUFx4 behind it 26 ps
and the mux 25 ps. The flop's Liberty table at SS gives 47 to 54 ps for
DFFHQNx1 and 54 to 62 ps for DFFHQNx2 at 1.4 to 2.9 fF. Review row DR-18
changed the generator: DFFHQNx1 divider flops drive their muxes directly and
the matched delay is three buffers. The clock-tree step now defines the
divided clocks at the muxes for the builder. Trials, each the flow at 8
threads with the own reports on sign-off's parasitics (ps at SS)::

    trial                                   line max  half max  quarter max  skew max  spread max
    release 1.0                             379.1     374.7     384.7        36.8      30.1
    two-buffer matched delay                332.2     375.8     291.7        65.4      62.5 (FF)
    three buffers, quarter root buffers     351.5     356.5     350.5        40.4      42.5
    and channel clock buffers on straps     352.1     353.6     352.8        36.4      39.4

With two buffers the line branch reached its mux 14 ps before the divided
ones (113.9 against 127.9 ps). The clk_quarter tree, with a fifth of
clk_half's registers, reached them 55 ps early by the placement estimate;
in release 1.0 a chain of builder buffers in front of the quarter flop's
clock pin, which the feed-buffer removal did not look for, had made up for
it by chance. The step now puts BUFx6f buffers at the quarter tree's root,
behind its mux, one at a time until its registers' mean arrival is within
8 ps of the later of the other two (four buffers, 308.2 to 360.3 ps against
363.1 ps by the placement estimate).

The whole sign-off run of the three-buffer trial (commit bf67a89) failed
only slack: hold in shift mode at TT (-5.3 ps, 2 endpoints) and FF (-15.7 ps,
11 endpoints), clocks.release_divided to clocks.quarter_rst. Its report
showed three tree buffers between the matched delay and the clk_quarter
mux's test input, which delayed the quarter tree by 42 ps at FF in shift
mode alone: in functional mode that input's arc is cut, so the builder had
taken it for a sink. The step now removes buffers before the bypass muxes'
test inputs after the tree is evened out; on that layout sign-off's slack
check then passed 42 of 42 (setup +19.2 ps, hold +9.5 ps).

The same run read 2.12% VDD and 1.88% VSS. Its worst instances were the
macros' clock buffers (BUFx16f) at the ends of the slot-buffer pin channels,
next to the macro pins. A channel's rows are 6 um pieces with 18 nm rails on
M1 and M2 and one core M5 strap of each rail, so a buffer at the channel's
end draws its current through up to 5 um of rail. Sign-off's IR script,
solved in the layout tool with that run's powers on copies of its layout::

    case                                                     VDD %   VSS %
    as built                                                 2.12    1.88
    macro clock buffers moved onto the channel's VDD strap   1.73    -
    and every clock buffer of the channels                   1.31    1.67

The clock-tree step now moves each clock buffer of a channel row piece to the
piece's VDD strap, side by side and fixed while the detailed placement moves
the other cells aside (285 buffers on the trial layout). With that flow the
same solver read 1.46% VDD and 1.56% VSS, and sign-off's slack check passed
42 of 42 (setup +45.6 ps, hold +8.6 ps). The release run record gives the
figures of the signed layout.
