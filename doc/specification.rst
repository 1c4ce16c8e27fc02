Specification
=============

Nebo-VWR is the relay fabric of a multi-FPGA prototyping interconnect chip.
Sixteen link ports receive framed 32-bit words at 1.5 GHz. Every received
64-bit slot is written into its input port's slot buffer at the slot's index,
and every output port reads one slot per clk_half cycle from any input port's
buffer under a compiled schedule. Values are thereby retimed between links with
different multiplexing ratios and frame phases. The block also carries the
trace engine's 384-bit bus from its north edge to its south edge through two
clk_trc stages.

The block is one flat level, ``nebo_vwr``, in ASAP7. What is visible at the
pins and registers is given in the interface chapter. This chapter gives the
structure, clocks, resets, test plan, floorplan and budgets behind it.

Units
-----

=============== ========= ===================== ==================================================
Unit            Instances Clock                 Contents
=============== ========= ===================== ==================================================
``clock_gen``   1         clk_line              divide-by-2 and divide-by-4 flops, matched line
                                                branch, test bypass muxes, reset synchronizers and
                                                the reset sequence
``port_rx``     16        clk_line              input registers, frame alignment, header check,
                                                CRC-16, slot-index tracking, slot assembly, write
                                                side of the receive FIFO
``align_fifo``  32        clk_line, clk_half    ratio FIFO of DEPTH 64-bit entries with their tags
                                                and a programmable fill
``slot_buffer`` 16        clk_half              write stage and two 1R1W 128x64 macros (bank 0
                                                holds even slot indices, bank 1 odd)
``schedule``    16        clk_quarter, clk_half one single-port 128x64 macro, quarter-rate
                                                sequencer, entry unpacking and parity check
``read_xbar``   1         clk_half              read-address crossbar from 16 schedule entries to
                                                32 bank read ports, with bank arbitration
``data_xbar``   1         clk_half              64-bit crossbar from 32 bank outputs to 16
                                                transmit FIFOs
``port_tx``     16        clk_line              read side of the transmit FIFO, framer, CRC-16,
                                                output registers
``trace_pipe``  1         clk_trc               two 384-bit pipeline stages
``apb_regs``    1         pclk                  APB3 slave, register file, counter snapshots and
                                                the handshakes to the line group
=============== ========= ===================== ==================================================

Every macro, clock gate, clock mux and synchronizer sits behind a wrapper:
``sram_1r1w_128x64`` (kit macro ``fakeregfile_128x64``), ``sram_1p_128x64``
(kit macro ``fakeram7_128x64``), ``clock_gate``, ``clock_mux`` and
``sync_2ff``. The kit ships no usable simulation model for either macro, so
the wrappers carry the project's own. A read and a write of one 1R1W address
at the same edge return the old word.

DEPTH is the alignment FIFO depth, 2 to 8 by the plan. A receive FIFO is
written at most once every two clk_line cycles and read once per clk_half
cycle, so at fill 0 it holds at most two entries. A fill of f clk_half cycles
raises the occupancy to f + 2, so the fill range is 0 to DEPTH - 2.

DEPTH was set from the first full synthesis, to the value that brings the
placed design nearest the planned 88,000 cells. Synthesis gave 117,861 cells
at DEPTH 6, 106,070 at DEPTH 4 and 94,642 at DEPTH 2, so DEPTH is 2 and the
only fill is 0. The block then absorbs no frame-phase offset in its FIFOs, and
link partners must be aligned by their own schedules. Throughput and latency
do not depend on DEPTH.

Data path
---------

A receiver checks the header and then assembles each pair of payload words
into a slot, tagged with its index. The receive FIFO moves the slot into the
half-rate domain, and the write stage writes it into bank ``index[0]`` at row
``index[7:1]``. Slots are forwarded as they arrive, because the latency budget
cannot hold a frame.

Each schedule macro word holds the entries of two consecutive clk_half cycles,
so the macro is read once per clk_quarter cycle. The sequencer unpacks the
entries, checks parity, keeps the frame state and sends each entry's bank
address to ``read_xbar`` one clk_half cycle ahead of the data. ``read_xbar``
arbitrates every bank among the outputs that address it, and ``data_xbar``
returns each bank's word to every output that asked for it. The transmit FIFO
takes the slot back to clk_line, where the framer inserts the header, the
payload words and the CRC word.

The entry format, the frame rules of the schedule and the arbitration rule are
given in the sections Schedule and Bank reads of the interface chapter. The
reference model, ``model/vwr_model.py``, implements them at frame level and
writes the test cases under ``tests/cases``.

Throughput
----------

A link carries one 32-bit word per clk_line cycle, which is 48 Gb/s at
1.5 GHz. An output port reads one 64-bit slot per clk_half cycle, which is
also 48 Gb/s, so the fabric runs at line rate on every port, and 16 ports
give 768 Gb/s in each direction. A frame of n slots takes n + 1 schedule
entries, and the free entry carries the CRC word of one frame and the header
of the next. With 255-slot frames and L = 256 the transmit pins therefore
carry a word in every clk_line cycle, and 255 of every 256 slot times carry
payload.

Relay latency
-------------

Relay latency is defined in the section Relay latency of the interface
chapter. Its count through the pipeline at fill 0 is:

=============================================== ======== ================
Step                                            Domain   clk_line cycles
=============================================== ======== ================
sampled into the receive register               line     1
slot assembled and written into the receive     line     1
FIFO
FIFO head taken at the next clk_half edge       half     1 or 2
write stage register                            half     2
bank write                                      half     2
bank read at the next schedule entry            half     2
data crossbar register                          half     2
transmit FIFO write                             half     2
transmit FIFO head taken by the line side       line     1
framer select and output register               line     1
total, pins to pins                                      15 or 16
=============================================== ======== ================

The one-cycle difference comes from the phase of the slot's last word against
clk_half. The limit is 18, which leaves two cycles for closure. The schedule
and read-address path runs one clk_half cycle ahead of the data and adds
nothing to the count. Each clk_half cycle of receive or transmit fill adds two
clk_line cycles. The trace pipeline is exactly two clk_trc stages from pin to
pin.

Clocks
------

=============== =============================== ========== ================ ============
Clock           Source                          Period     Setup            Hold
                                                           uncertainty      uncertainty
=============== =============================== ========== ================ ============
``clk_line``    port, middle of the south edge  666.7 ps   20 ps            8 ps
``clk_half``    divide-by-2 flop in             1333.3 ps  40 ps            8 ps
                ``clock_gen``
``clk_quarter`` divide-by-4 flop in             2666.7 ps  80 ps            8 ps
                ``clock_gen``
``clk_trc``     port, middle of the north edge  1000 ps    30 ps            8 ps
``pclk``        port, east end of the south     10 ns      300 ps           8 ps
                edge
=============== =============================== ========== ================ ============

The setup uncertainty is 3% of each period. In shift mode every clock runs at
100 MHz with 300 ps.

The divided clocks are generated clocks defined at the outputs of their
divider flops. The tree builder cannot start a tree at a flop's own output,
so for the clock-tree step alone the flow defines them again at the bypass
muxes that the flops drive. Both are edge-aligned with clk_line. The divide-by-4 flop toggles at the
clk_line edges on which clk_half rises, so clk_half and clk_quarter rise
together, and both are low in one divider state only. Every crossing among
clk_line, clk_half and clk_quarter is timed as synchronous. A multicycle path
is used only where a pointer or phase rule guarantees it, and each one has its
reason in the constraints and an assertion in the testbench. pclk crossings
use handshakes with 2-flop synchronizers. clk_trc crosses nothing.

The divider flops are DFFHQNx1, the size with the shortest clock-to-output
at the light load of a mux input, and drive their bypass muxes directly. The
clk_line branch passes through a delay matched to the divider flop, three
buffers (BUFx2, BUFx2, BUFx4), and then through a mux of the bypass muxes'
cell, so the three trees start together. The bypass muxes take their test
input from the output of that matched delay, so the trees also start together
in shift mode. ``clock_gen`` sits at the die centre, its cells and every tree
buffer are SLVT, and the trunks run on M6 and M7. The clk_quarter tree has a
fifth of clk_half's registers and fewer levels; the clock-tree step puts
buffers at its root, behind the mux, until the mean arrival of its registers
is within 8 ps of the later of the other two (four BUFx6f in the released
layout), so that the ratio crossings see like trees in both modes. The
builder also takes the divided muxes' test inputs, whose arcs are cut in
functional mode, for sinks and may put buffers before them; the step removes
those, so that in shift mode the three trees still start together.

The trees are built to one latency target. Insertion is at most 380 ps on
clk_line and 450 ps on the divided clocks from the clk_line pin, skew is at
most 60 ps over the registers of each domain, and the launch-to-capture
arrival spread at every ratio-crossing flop pair is at most 60 ps at SS and
FF. The insertion budget at SS, beside the latest clk_line sink of the
released layout (release 1.1, late derate, sign-off's parasitics), is:

=============================================== ======= ==========
Segment, clk_line pin to the latest sink        Budget  Measured
=============================================== ======= ==========
pin to the trunk buffer's output                50      30.3
trunk to ``clock_gen``, about 85 um (the wire   (above) 13
in the first delay buffer's time)
matched delay (or divider flop), then the mux   120     86.1
distribution to the clock gate                  110     113.3
clock gate and the tree below it to the leaf    50      109.4
sum, with 5% derate                             347     352.1
=============================================== ======= ==========

Until version 1.0 a BUFx4 followed each DFFHQNx2 divider flop and the matched
delay had four buffers; the generator then took 118 ps instead of 99 and the
latest clk_line sink read 379.1 ps (review row DR-18, run record
``closure``). The tree builder reaches the registers in seven buffer levels
from the mux, three of them below a clock gate, and its leaves with few sinks
use BUFx4 and BUFx6f cells on long wires, which is why the segment below the
gate is twice its budget. Two fixes in the flow stay: long nets below a clock
gate are routed on M6 and M7 like the trunks above it, and the ECO stage
turns the tree buffers within two levels of each clock's latest sinks into
BUFx16f. The released layout (release 1.1) meets the clk_line limit by
27.9 ps and the divided clocks' by 96.4 ps.

A half-rate to line-rate crossing has one 667 ps cycle, so after the 20 ps
uncertainty and the 60 ps spread its path may take 587 ps at SS. The same
spread and the 8 ps hold uncertainty must be covered by the shortest crossing
path at FF.

The macros' views are typical only, and their 50 ps hold on every input holds
at every corner, so the macros' read and write clock pins are tapped ahead of
their registers. The clock-tree step hangs each one two tree levels above its
leaf, behind a BUFx16f of its own. In the released layout (release 1.1) the
macros lead the mean of their clock's registers by -9.3 to 26.0 ps on
clk_half and 9.3 to 32.3 ps on clk_quarter at SS. Taken further up, the buffers' wires loaded the
upper nets and made the whole clk_half and clk_quarter trees later. The macro
inputs still take hold buffers (see the hold buffer count in the release run
record), which the pin channels have room for.

Clock gates are coarse, one for each port's line logic and one for its half
logic, so a stopped port stops its clocks without changing tree balance. The
slot buffers, their write stages and their read path are on the ungated
clk_half, so a disabled receiver's buffer keeps its values and stays readable.

Resets
------

There are three resets, each active low: ``line_rst_n`` for the line, half
and quarter domains with the dividers, ``trc_rst_n`` for the trace stages and
``presetn`` for the APB slave. Each is asserted asynchronously into its
synchronizer and released synchronously. Only the synchronizer flops have an
asynchronous clear. Every other flop resets synchronously or has no reset, so
it maps to a scan flop (``SDFHx1`` has no reset pin).

The line reset sequence runs in ``clock_gen`` on clk_line:

===== ==================================================================== ==================
Step  What happens                                                         clk_line cycles
===== ==================================================================== ==================
1     The synchronizer clears at once. Two more clk_line flops without      2
      asynchronous clear retime the assertion before any synchronous use.
2     The sequencer goes to its reset state, and the line, half and         1 to 3, then the
      quarter logic enter synchronous reset. A hold in progress runs to     next edge of each
      its end first.
3     The dividers run while the three domains stay in reset.               while the pin is
                                                                            low
4     After the pin rises, the synchronizer and the retiming flops pass     4
      the release.
5     The dividers stop in the state in which both divided clocks are low,  4
      and stay there for three clk_line cycles (the hold).
6     The dividers run again. A counter holds the domains in reset for      33
      eight clk_quarter cycles, and they leave reset together on the next
      rising clk_quarter edge, which is also a rising clk_half edge.
===== ==================================================================== ==================

The retiming flops keep a reset that is asserted at any instant from reaching
the divider flops' synchronous logic, so no divided pulse is cut short. The
release comes on the 41st rising clk_line edge after the pin rises. The hold
brings the dividers and their clk_line copy into step from any state, and it
always runs its three cycles, because a shorter hold can shorten a low
clk_quarter phase.

The sequencer leaves any state for its reset state once the retimed reset has
been low on three rising edges in a row. A hold begins only on an edge on
which the retimed reset is high, so a hold that is in progress at the
assertion has run its three cycles by then. A pin that is low for the minimum
of four clk_line cycles keeps the retimed reset low on six edges in a row (the
third to the eighth after the assertion), so the sequencer is in its reset
state from the fifth edge after the assertion at the latest, whatever state it
started from, the unknown state at power-up included, and the sequence then
runs in full from the release. The sequencer's flops have no reset of their
own. The reset resolves them through this rule, also in a four-state
simulation of the netlist.

During the sequence the transmit output registers are in reset and send idle
words, the receivers ignore their pins and the APB slave ends every access
except to ``ID`` with an error, because ``STATUS`` bit 0 is low. The
schedule macros see no write, so the schedules keep their contents. An APB
access that is in flight when the line reset is asserted ends with an error
if the line group has not answered. A schedule write that ends so may or may
not have been done, and the entry then holds its old or its new value.

``trc_rst_n`` clears both trace stages at the first clk_trc edge after the
assertion. Its minimum of three clk_trc cycles is that edge and the two
synchronizer stages that release it.

``presetn`` returns the APB slave and the pclk registers to their reset values
and clears every enable, so each port stops at its next frame boundary. L and
the fills are working copies in the line group, which are loaded only while
the ports affected are stopped, and ``presetn`` leaves them and the counters
as they are. Ports that are sending frames therefore finish them with the
same L and fills. The pclk side of each handshake returns to idle. An access
that starts after ``presetn`` waits, with ``pready`` low, until the line group
has dropped its side of any earlier request. The minimum of two pclk cycles is
the synchronizer's release.

The APB slave takes the address, direction and data of an access from the
bus on the edge after the setup phase, and only with ``psel`` high. Its state
machine sees ``presetn`` two pclk edges after the pin falls, and a master in
reset drives ``psel`` low, so an access that ``presetn`` interrupts before its
access phase is dropped and the idle bus is never taken as an access.

The resets act independently. ``line_rst_n`` alone clears L, the fills and
the line group's copies of the enables. The APB slave sees the line group in
reset through the synchronized status and clears its own enable bits, so the
registers read back their reset values once the sequence has ended.
With all three asserted together, every register is at its reset value and
the block comes up with every port stopped. The visible effect of each
reset is tabulated in the section Resets of the interface chapter.

Enables and stopped ports
-------------------------

An enable reaches the line group through a synchronizer and takes effect at a
frame boundary. A stopped port is held in synchronous reset before its clock
gates close, so it is out of frame, its FIFOs are empty, its transmit pins are
idle and its schedule entries make no bank request. Its transmitter reports
stopped through a status synchronized back to pclk.

The line group decides each schedule access from its own state, including an
enable that it has accepted and not yet acted on. A schedule write that
follows a transmit enable is therefore refused even while the stopped status
seen at pclk is still stale. A change of L or of a fill is taken in the same
way only while the ports affected are stopped.

Modes
-----

====== ================= ==================================================
Mode   Settings          Clocks
====== ================= ==================================================
func   ``test_mode`` 0,  as in the clock table
       ``scan_en`` 0
shift  ``test_mode`` 1,  every clock port at 100 MHz, dividers bypassed
       ``scan_en`` 1
====== ================= ==================================================

Scan
----

Scan uses 32 chains, stitched by location after the first global placement.
Each chain holds flops of one clock.
The line, half and quarter domains all run from clk_line in shift mode, but
in functional mode a shift link between two of them is hold-checked against
trees that part at the clock generator. Mixed chains took about 3,900 hold
buffers for such links on the signoff-3 layout, so these clocks have chains
of their own. The chain counts follow the flop counts:

========== ============================ ======= ======================
Chains     Clock                        Flops   Flops per chain
========== ============================ ======= ======================
0 to 13    clk_half                     8,807   about 630
14 to 16   clk_quarter                  1,758   about 590
17 to 28   clk_line                     7,748   about 650
29         clk_trc                      768     768
30 and 31  pclk                         88      44
========== ============================ ======= ======================

The longest chain (clk_trc, 768 flops) shifts in about 7.7 us at 100 MHz. The clock gates pass
their clocks when ``test_mode`` is 1. These flops are not scanned:

============================== ======= ====================================
Flops                          Count   Reason
============================== ======= ====================================
line reset synchronizer        2       asynchronous clear
line reset retiming flops      2       part of the reset synchronizer
trace reset synchronizer       2       asynchronous clear
APB reset synchronizer         2       asynchronous clear
clk_half divider flop          1       a clock source, bypassed in shift
clk_quarter divider flop       1       a clock source, bypassed in shift
spare flops (release 1.4)      168     tied to their group's tie cell until
                                       a metal change stitches one in
============================== ======= ====================================

Floorplan
---------

The macros take 14,767 um2: 32 slot-buffer macros of 8.36 x 33.6 um
(8,989 um2) and 16 schedule macros of 16.72 x 21.6 um (5,778 um2). The frozen
netlist has 13,606 um2 of cells, so 56% utilization needs a core of
50,664 um2, which is 266.5 x 190.4 um at 1.4:1. On the kit's 0.054 x 0.27 um
site the core is 4,935 sites by 705 rows, 266.49 x 190.35 um (50,726 um2,
55.9%). A margin of 2.16 um gives a die of 270.81 x 194.67 um. This outline
was frozen at RTL freeze (``CORE_SIZE`` in the flow's make include).

================ ======================= ==============================================
Region           Place                   Contents
================ ======================= ==============================================
port bands       along the west and east receivers, transmitters and both FIFOs of each
                 edges, 33.1 um wide     port, port 0 at the north end of the west band
                                         and port 15 at the south end of the east band
macro rows       along the north and     16 slot-buffer macros in each row, ports 0 to
                 south edges, between    3 (west half) and 8 to 11 (east half) in the
                 the port bands, 33.6 um north row, ports 4 to 7 and 12 to 15 in the
                 tall                    south row
centre band      between the rows,       schedule macros, ``read_xbar`` and
                 123.1 um tall           ``data_xbar`` at the centre, ``clock_gen`` at
                                         the die centre, the trace stages along the
                                         band's north and south edges, ``apb_regs`` at
                                         the south-east
================ ======================= ==============================================

A slot-buffer macro has its pins on one side, with the data pins in the
lower 19 um. The macros stand in face-to-face pairs around a pin channel of
8.12 um. In the north row each pair is placed MY then R0 from west to east, and
in the south row R180 then MX, so every macro's pins face its channel and its
data pins face the centre band. The macros stand on the grid that the M3 and
M5 tracks share, so a pair is 24.84 um wide and pairs repeat every 25.056 um,
and a row is 200.24 um long. That leaves port bands of 33.1 um for the
ports' cells.

A channel serves two macros with about 290 signal wires (64 read data, 64
write data, 14 address and 4 control bits each), which leave it vertically.
The 64 write-mask pins of each macro are tied high by tie cells inside the
channel.
An 8 um channel has 222 M3 and 166 M5 tracks, so the wires take 75% of
them and leave room for the hold buffers. A narrower channel would not.

The schedule macros stand in two face-to-face column pairs, one for outputs 0
to 7 west of centre and one for outputs 8 to 15 east of it. Each column holds
four macros (86.4 um), the west column of a pair is placed MY and the east
column R0, and the pin channel between them is 8.12 um, so a pair is 41.56 um
wide. The pairs stand 10.08 um from the port bands, which leaves 97.1 um
between them for the crossbars and ``clock_gen``.

================ ============ ================================================
Pins             Edge         Place
================ ============ ================================================
ports 0 to 7     west         528 pins on M4 and M6, 23.8 um per port, port 0
                              at the north end
ports 8 to 15    east         528 pins on M4 and M6, port 8 at the north end
``trc_in``       north        384 pins on M5 and M7 over the macro row, 0.51
                              um apart
``clk_trc``,     north        middle
``trc_rst_n``
``trc_out``      south        384 pins on M5 and M7 over the macro row
``clk_line``,    south        middle
``line_rst_n``
APB, ``pclk``,   south        east end, outside the macro row
``presetn``
test pins        south        west end, outside the macro row
================ ============ ================================================

The block has 1,981 signal pins. The trace wires run vertically on M5 and M7
over the macros, which block M1 to M4 only, so they cross the crossbar's
mainly horizontal wiring instead of sharing its channels.

Power grid
----------

The workload draws 288 mW at TT (run signoff-3), 411 mA on each rail. The
macros take 241 mW of it, 84%, by the Liberty models and the estimates in the
limits (2.4 mW for each slot-buffer macro and 0.8 mW for each schedule macro,
since the macro views carry none). Sequential cells take 26 mW, the clock
network 16 mW and the rest of the logic 6 mW. The current is therefore
densest in the two slot-buffer rows along the north and south edges.

Supply enters at bump sites on a 50 um grid for each rail, with VDD and VSS
offset by 25 um in both directions, and sign-off takes them as feed points
(``signoff/power_sources.toml``, written from the grid's DEF by
``scripts/power_sources.py``). A bump pad is 16 um across, and every M9
stripe of the rail under it gets feed points at the pad's centre row and
6 um above and below it.

================ ======================================= ==========================
Layer            Shapes                                  Purpose
================ ======================================= ==========================
M1, M2           0.018 um rails on every row             cells
M5               0.12 um, every 5.4 um                   rails to M6
M6               0.288 um, every 5.4 um                  core
M7               0.544 um, every 10.8 um                 core
M8, M9           2 um, every 6 um, 1 um gap              mesh, power only
M5 over slots    0.12 um, every 1.08 um                  slot-buffer M4 bars
M6, M7 over      0.544 um, every 4.32 um                 slot-buffer current
slots
M5 over          0.12 um, every 2.16 um                  schedule M4 bars
schedules
================ ======================================= ==========================

The static drop limit is 2.5% per rail, 17.5 mV at 0.7 V, and the whole
budget belongs to this level. The grid was sized from the drop map of run
signoff-3, which read 3.86% on VDD and 5.03% on VSS with 1.6 um M8 and M9
stripes every 10 um and only M5 over the macros. Its worst drop, 20 to 35 mV,
lay in the slot-buffer rows, and the centre band read 5 to 13 mV. Solving that
grid with one group of layers made ideal at a time showed where the drop
sits: ideal M8 and M9 removed 53% (VDD) and 73% (VSS) of it, ideal M5 to M7
62% and 71%, ideal M1 to M4 only 15% and 11%, and ideal vias 13% and 11%.
The drop is the lateral spread of the current from the bumps, on M5 to M9.

The mesh therefore uses the kit's widest M8 and M9 stripe with the 1 um gap
that wide metal needs, so each rail has a third of each layer (against 16%
before), and two or three stripes of each rail lie under each pad. Over the
slot buffers, M6 and M7 straps of the widest size those layers allow (0.544
um, the largest width in their width tables) every 4.32 um take a quarter of
each layer for each rail, and M5 straps every 1.08 um meet every M4 supply
bar of the macro. M6 and M7 straps every 2.16 um would have taken the drop
down by only another 0.16 (VDD) and 0.41 (VSS) points for twice the metal,
and heavier metal over the schedule columns crowded the crossbar's routes to
132% of capacity beside the west column, so the schedule macros keep M5
straps alone. The solver put the drop of the new grid at 1.34%
on VDD and 1.80% on VSS on a trial layout, against 4.58% and 5.60% for the
signoff-3 layout by the same solver, which reads higher than sign-off; the
sign-off figures are given in the release run record.

A pin channel between two slot-buffer macros holds rows of about 6 um with
one core M5 strap of each rail, and its M1 and M2 rails are 18 nm wide. The
channel's largest steady current is its clock buffers: the macros' own clock
buffers and the leaves of the channel's registers. Placed at the channel's
ends beside the macro pins, they drew that current through up to 5 um of
rail, and set the worst drop of the die (2.12% VDD on the layout of run
record ``closure``). The clock-tree step therefore places every clock buffer
of a channel row next to that row's VDD strap; sign-off then read 1.46% VDD
and 1.57% VSS (release 1.1).

Routing and cells
-----------------

Signals route on M1 to M7, and M8 and M9 carry power only. The clock trunks
use M6 and M7. SLVT cells are at most 28% of cells. The clock tree and
``clock_gen`` take about 1,500 SLVT cells (1.7% of 88,000), which leaves about
23,000 for timing repair.

Size
----

============================================================ ======= ========
Part                                                         Flops   Cells
============================================================ ======= ========
32 alignment FIFOs at DEPTH 6                                14,200  35,000
data crossbar and its registers                              1,000   12,300
read-address crossbar                                        300     3,500
receivers and transmitters without FIFOs                     4,000   12,000
counters, sequencers and write stages                        6,000   14,000
trace pipeline                                               768     1,600
APB and registers                                            1,200   4,000
total, synthesized                                           27,500  82,000
============================================================ ======= ========

The table is the plan's estimate at DEPTH 6. ASAP7's scan flop has only an
inverted output, so every register stored true takes an inverter, about 28,000
cells at DEPTH 6 that the estimate leaves out. The synthesized counts at each
DEPTH are given in the section Units.

Verification
------------

The testbench is written from this specification and the interface chapter.
Its runs are ``+test=workload``, ``+test=latency``, ``+test=frames``,
``+test=resets``, ``+test=enables``, ``+test=errors``, ``+test=conflicts`` and
``+test=schedule``. The workload drives every receive link with back-to-back
frames and keeps every transmit link busy for at least one design cycle at
L = 256. It prints ``FIGURE throughput_gbps``, the words per clk_line cycle at
the transmit pins over all 16 ports times 48 Gb/s, counting only words of
frames that match the reference model bit for bit, so that a fabric that
relays every slot correctly gives 768. It also prints
``FIGURE slots_per_cycle``, the correct payload slots per port per clk_half
cycle. The latency run prints ``FIGURE relay_latency_cycles`` for both receive
word phases and gives the larger.

``python3 model/vwr_model.py --self-test`` checks the model against typed-in
check values and hand-worked cases. ``--write-cases tests/cases`` writes
these files, which the testbench reads with ``$readmemh``:

========================== ==========================================================
File                       Contents
========================== ==========================================================
``slot_values.hex``        slot value of index i on input port p, line 256 p + i
``workload_schedule.hex``  L = 256, entry e of output p at line 256 p + e
``workload_frames.hex``    the frame that each output sends in every design cycle,
                           512 words at line 512 p
``conflict_schedule.hex``  L = 16, outputs 0 to 4 meeting on banks of ports 5 and 9,
                           and output 6 with a bad-parity entry in a frame and a
                           bad frame-start entry
``conflict_frames.hex``    each output's frame in every design cycle, 16 words at
                           line 16 p, zero filled
``conflict_counters.hex``  what one whole design cycle adds to each counter of port p
``receive_stream.hex``     one receive word per clk_line cycle with the mark in bit
                           32, with header errors at every bit, payload and CRC-word
                           errors, marks inside a frame
``receive_counters.hex``   the receiving port's counters after the stream
``receive_writes.hex``     the slots written, in order, with the index in bits 71:64
========================== ==========================================================

The output frames of the workload and conflict cases do not depend on timing,
provided that every receive link repeats the values of ``slot_values.hex``
for each index and the transmitters start after every slot has been written
once.

Error summary ECO
-----------------

Release 1.2 adds the ERRORS bits of ``STATUS`` and ``PORT_STATUS`` to the
signed-off release 1.1 as a functional ECO. Its patch is part of the repaired
function's source, and its layout stages run at commit 7e4ba69 (section
Repaired function). The RTL, constraints and flow of release 1.1 stay as they
are, so ``make`` rebuilds its routed database byte for byte. The RTL, model
and testbench change is the patch ``eco/errors_summary.patch``. At commit
7e4ba69, ``make eco-source`` applies it to a copy in
``build/nebo_vwr_eco/src``, which is synthesized only as the reference of the
ECO's sign-off and equivalence check.

Logic
~~~~~

Each counter unit ORs the non-zero flags of its three error counters of each
port. Two new clk_line registers in the register block, ``errors_held`` and
``port_errors_held``, take the OR over all ports and the bit of the port that
the line group's address register selects. They load on every clk_line edge
that ends quarter phase 2, like the held port status. The line group answers
``STATUS`` bit 2 and ``PORT_STATUS`` bit 3 from them.

The ECO adds two registers and two clock sinks. A path from the counters
straight into the answer register would be a clk_line or clk_half register
sampled by a clk_quarter flop on an edge where it can change. That breaks the
block's rule for zero-delay simulation (interface chapter, section
Simulation): the simulation would count an event on the deciding edge, and the
silicon would not. The held registers load one clk_line cycle before the
deciding edge, where no divided clock rises, so simulation and silicon agree
on the instant of the read.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The added logic is written as its own module (``eco/errors_logic.sv``). Its
inputs are register outputs as the layout has them, by register name (every
register of the layout holds its true value and offers only its complement,
QN), and the old data inputs of ``response_data[2]`` and ``response_data[3]``.
Its outputs are the next states of the two new registers and the new data
inputs of the two answer bits, each the old data OR the new term. The old
data bit is 0 whenever the new term is 1, since release 1.1 reads both bits as
zero, so the OR is exact. The module is synthesized alone against a 300 ps
budget (``eco/errors_logic.sdc``), and its netlist is what the ECO places.

The ECO runs in ``build/nebo_vwr_eco`` from release 1.1's checkpoint
``6_eco`` in three stages, each saved as a checkpoint:

``eco_1_logic``
  Fill is removed. The two new scan flops take the size of a scan flop on an
  ungated clk_line leaf within 40 um of the held port status registers,
  chosen so that its clock arrives at the slow corner nearest the mean of the
  counters that feed the summary, but not after it. They join that flop's
  leaf and scan enable and are stitched into its chain just ahead of it, so
  that the chain grows by two and no start cell loses a load. The cells of
  the added logic are instantiated and joined by net names. The cones up to
  each port's line and half summary are placed at their counters, the rest at
  the mean of the pins they join, and all are legalized with every start cell
  locked. Repeaters go on new wires over 50 um, with start cells and nets
  dont_touch.
``eco_2_route``
  The nets with a new or changed pin lose their wires and are routed again,
  incrementally in global and detailed routing. The late new cells are then
  sized up, first to the fastest threshold and then to the next drive, until
  the new paths have 30 ps in hand on the extracted parasitics, and routed
  again until 10 ps are left. Hold repair, with start cells dont_touch, runs
  if an end misses 5 ps. Every start cell must keep its master and place, or
  the stage stops. Fill goes back.
final
  Parasitics, the final netlist, DEF and the merged GDS, as in the flow's
  final stage.

Setup repair of the flow sets apart a few ends that lie far behind all
others, and the new ends were exactly that, so the stage sizes the cells on
their paths itself.

Estimate and cost
~~~~~~~~~~~~~~~~~

The added logic synthesized alone, before the ECO script was written, gave
475 cells mapped for area. The ECO places the mapping for the 300 ps budget,
608 cells, so with the two flops the estimate is 610 cells, and the ECO's own
sign-off goal allows twice that. The release run measured 663 cells added
(the 608, the two flops and 53 repeaters on new wires over 50 um), none
removed, resized or moved, and 2,374 nets routed again; 199 of the new cells
were sized up on late paths. The ECO costs 66 um2 of cell area (16,661
against 16,595 um2), 0.04 mW at TT on the workload, and 0.12 points of SLVT
share (11.55%). Setup and hold slack stay those of release 1.1's worst paths
(+45.5 and +8.6 ps).

Repaired function
-----------------

Release 1.5 repairs three faults of release 1.2's function and lays the
repaired function out at both clock grades. The RTL, model and testbench
change is the patch ``repair/function.patch``, which applies after
``eco/errors_summary.patch`` to each level's copy of the frozen sources
(``repair/repair.mk``). Release 1.1's level ``nebo_vwr`` keeps the frozen RTL
and its faults, and its DEFs are unchanged.

================================= ============================================ ===================================
Fault                             Repair                                       Test
================================= ============================================ ===================================
``presetn`` after a setup phase   The APB slave takes the access's fields and  bench, ``presetn`` between the
turned the idle bus into an       raises its request only with ``psel`` high,  setup and the access phase with
access of the line group          and returns to idle when ``psel`` falls      random values on the idle bus
                                  before the request
A line reset of four clk_line     The sequencer goes to its reset state once   unit bench of ``clock_gen`` from
cycles could leave the line       the retimed reset has been low on three      the failing start states, the
domain unreset from some          edges in a row (section Resets)              power-up run of the bench, and
power-up states                                                                the reset X check on the netlist
A ``PORT_CTRL`` write that set    A fill change is refused only while the      the bench at DEPTH 8
the enable of a stopped side      side runs or stays enabled
with a new fill was refused
================================= ============================================ ===================================

Two levels carry the repaired function. Each is a full implementation from
its own synthesis with the flow's stage scripts, in release 1.2's outline,
pins and pin order, which sign-off's frozen check holds against release
1.1's final DEF (release 1.2 kept them).

================== ========== ======================== ==========================================
Level              clk_line   Build folder             Settings
================== ========== ======================== ==========================================
``nebo_vwr_1500``  1.5 GHz    ``build/nebo_vwr_1500``  ``repair/settings.mk``: the 1.5 GHz values,
                                                       with the pins from the pin table
``nebo_vwr_1600``  1.6 GHz    ``build/nebo_vwr_1600``  ``grade/settings.mk`` (section 1.6 GHz
                                                       grade)
================== ========== ======================== ==========================================

``nebo_vwr_1500`` is the 1.5 GHz database. The repair changes logic in the
clock generator's reset sequencer, the APB slave and the configuration
controller, spread over the register block and the clock generator, and the
flow runs from synthesis to GDS in about six minutes, so the repaired function
is laid out by a new run rather than by an ECO on release 1.2's routed
database. The error summary ECO's stages (``eco/insert.tcl``,
``eco/route.tcl``, ``eco/final.tcl``, ``eco/eco.mk``) and the spare stage with
its metal-only trial (``spare/``) work on release 1.2's routed database, which
no delivered level uses. They are kept in the tree, outside the build and the
landing check, and run at commit 7e4ba69.

1.6 GHz grade
-------------

The 1.6 GHz grade, level ``nebo_vwr_1600``, is the repaired function (section
Repaired function) built with clk_line at 1.6 GHz in release 1.2's footprint,
so that a board can take either grade. It is a full implementation from its
own synthesis, not an ECO. Its source is a patched copy of the frozen
sources: ``make grade-source`` copies ``rtl/``, the testbench and the model
into ``build/nebo_vwr_1600/src``, applies ``eco/errors_summary.patch`` and
``repair/function.patch`` and writes the copy's ``design.json`` with
``grade/design_json.py``, which sets the clk_line period to 0.625 ns and
points every path at the grade's copy. The
testbench, coverage, mutants and the gate-level runs of sign-off therefore run
at the grade's period on the grade's netlist.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

================ ========== ================ ============ =================================
Clock            Period     Setup            Hold         Against release 1.2
                            uncertainty      uncertainty
================ ========== ================ ============ =================================
``clk_line``     625 ps     20 ps            8 ps         41.7 ps shorter
``clk_half``     1250 ps    40 ps            8 ps         83.3 ps shorter
``clk_quarter``  2500 ps    80 ps            8 ps         166.7 ps shorter
``clk_trc``      1000 ps    30 ps            8 ps         unchanged
``pclk``         10 ns      300 ps           8 ps         unchanged
================ ========== ================ ============ =================================

The setup uncertainties are those of the 1.5 GHz grade, since the PHY
clock's jitter does not shrink with the period, so clk_line keeps 3.2% of its
period. Shift mode runs every clock at 100 MHz as before. The constraints
take the functional clk_line period from ``LINE_PERIOD_PS`` (625 for the
grade, 666.667 when unset) and derive the rest from it:

======================================= ================ =================
Budget                                  Release 1.2      1.6 GHz grade
======================================= ================ =================
link input, from the mean clk_line      240 ps           240 ps
arrival
link output                             265 ps           265 ps
time left in the block, link input      406.7 ps         365 ps
(period less budget and uncertainty)
time left in the block, link output     381.7 ps         340 ps
trace input and output                  550 and 500 ps   550 and 500 ps
APB input and output                    4.5 ns           4.5 ns
scan ports of the clk_line chains       200 ps           187.5 ps
(30% of the chain's clock)
scan ports of the clk_half chains       400 ps           375 ps
scan ports of the clk_quarter chains    800 ps           750 ps
``line_rst_n`` to its synchronizer      666.7 ps         625 ps
pclk handshakes to and from clk_line,   666.7, 1333.3,   625, 1250,
clk_half, clk_quarter                   2666.7 ps        2500 ps
half-to-line crossing after 20 ps of    587 ps           545 ps
uncertainty and 60 ps of spread
======================================= ================ =================

The port budgets are the PHY's, the trace engine's and the APB master's, so
they stay in absolute time, and every clk_line path gives up 41.7 ps.
Latency stays 15 or 16 clk_line cycles pins to pins (limit 18), which is
10.0 ns at 1.6 GHz. Throughput is 16 x 32 bits x 1.6 GHz = 819.2 Gb/s. The
reset sequence, the APB wait states and the handshakes are counted in cycles,
and the interface chapter's bounds hold for clk_line at 1.5 GHz or faster.
The macro power estimates scale with their clocks to 2.56 mW for each
slot-buffer macro and 0.854 mW for each schedule macro.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is release 1.2's, unchanged. The outline, the core, the pins and their
order are release 1.2's: the floorplan stage places every signal pin from
``grade/pins.txt``, a table that ``grade/pin_table.py`` writes from release
1.2's final DEF, because pins placed by connectivity moved 1,705 of 1,983
pins for the grade's netlist. Sign-off's frozen check holds ports, pins, pin
order and outline to release 1.2's final DEF. The regions, macro places,
power grid and clock structure (generator at the die centre, SLVT tree,
trunks on M6 and M7, macro clock taps, clk_quarter root buffers) are those of
the 1.5 GHz build. The stage scripts are shared, and the grade's settings
stand by stage in ``grade/settings.mk``:

================= ====================================== ============ ==========
Stage             Setting                                1.5 GHz      Grade
================= ====================================== ============ ==========
every stage       ``LINE_PERIOD_PS``                     666.667      625
floorplan         ``PIN_TABLE``                          pins placed  release
                                                         by region    1.2's pins
clock tree        ``CTS_MAX_SKEW``                       40 ps        30 ps
clock tree        ``CTS_TRANSMIT_TOLERANCE``             off          2 ps
routed repair     ``ECO_TRANSMIT_TOLERANCE``             off          2 ps
================= ====================================== ============ ==========

The outline is fixed, so the grade's utilization follows from its synthesis
at 0.625 ns. Its synthesized netlist must fit the frozen core at no more than
58% (release 1.2's netlist gave 56%). The floorplan check reads the grade's
bounds (``FLOORPLAN_MAX_UTILIZATION`` and ``FLOORPLAN_OUTLINE_DEF``, which
holds die, core rows and every pin to release 1.2's final DEF), and
``make unit-area`` tables the grade's cell area by unit against release
1.2's netlist.

The tree builder's skew target is 30 ps so that clk_half to clk_line pairs
keep to 30 ps of arrival spread: a half-to-line crossing has 545 ps of path
and clock offset at 60 ps of spread, and release 1.2's worst such pair
needed about 570 ps. The 60 ps target stays the limit, and sign-off's setup
check the judge.

The transmit port registers (528, ``pin_data`` and the mark of each port) are
aimed within 10 ps of the mean clk_line register arrival at SS, TT and FF.
A top times the transmit outputs from that mean, so a late transmit register
spends output budget and an early one the top's hold margin; at 0.625 ns
release 1.2's views leave the transmit outputs about 7.5 ps at SS. Two steps
aim at it, both off in the 1.5 GHz build. After the tree is built, the
transmit registers of each leaf whose mean lies more than 2 ps from the mean
clk_line arrival by the placement estimate move behind a buffer of their
own: late ones on the leaf's parent or grandparent net (BUFx4 to BUFx8),
early ones on the leaf (BUFx2 to BUFx6f), in the size that brings them
nearest the mean. A group that no choice improves stays. The estimate misses
the routed arrivals by a few ps, so the repair stage on the routed database
then sizes the driver of every transmit group more than 2 ps from the mean
(BUFx2 to BUFx16f, SLVT) on the routed wires, where a new size leaves the
wires valid. Both steps judge at the slow corner. The own clock report
judges the transmit registers against 10 ps at every corner, and
``make grade-signoff`` fails when one lies further; the harness times the
transmit outputs from the grade's views at 0.625 ns.

In release 1.5 the aim is missed on port 2: its transmit registers lie up to
+7.4 ps from the mean at SS, +8.4 ps at TT and +10.1 ps at FF. Port 2's
clock gate stands 76 um (x plus y) from the centre of its transmit registers,
and its tree reaches them through its root net (159 um of wire on M6 and M7)
and a branch net of 54 um, whose wire delay weighs more against the cells at
FF, where the cells are fast, than at SS. The routed repair stage sizes only the leaf buffers,
which sit below that branch; a larger leaf buffer loads the branch and
slows its other leaves.

Spare cells
-----------

Release 1.4, level ``nebo_vwr-spare``, is release 1.2's routed database with
spare cells added, so that a late change can be made in metal alone. It was
not released, since the repaired function replaces release 1.2's database, and
its stage runs at commit 7e4ba69 (section Repaired function). The function,
constraints and limits are release 1.2's, and its design is release 1.2's
patched copy. The spares are added by one stage on release 1.2's checkpoint
``eco_2_route`` (``spare/insert.tcl``, ``make spare-stage``), which moves,
removes and resizes no cell, and the final stage writes the netlist, DEF and
GDS into ``build/nebo_vwr_spare``. Release 1.1, 1.2 and 1.3 are built as
before.

Groups
~~~~~~

A grid group holds the cells that a small logic change in this design is made
of, at regular threshold, with a tie-low cell of its own:

============== ======================== ====== ==================
Role           Cell                     Count  Tied inputs
============== ======================== ====== ==================
``inv0/1``     ``INVx1_ASAP7_75t_R``    2      2
``nand0/1``    ``NAND2x1_ASAP7_75t_R``  2      4
``nor0/1``     ``NOR2x1_ASAP7_75t_R``   2      4
``and0``       ``AND2x2_ASAP7_75t_R``   1      2
``or0``        ``OR2x2_ASAP7_75t_R``    1      2
``xor0``       ``XOR2xp5_ASAP7_75t_R``  1      2
``ao0``        ``AO22x1_ASAP7_75t_R``   1      4
``oa0``        ``OA22x2_ASAP7_75t_R``   1      4
``buf0``       ``BUFx4_ASAP7_75t_R``    1      1
``flop0/1``    ``SDFHx1_ASAP7_75t_R``   2      8 (``CLK``, ``D``,
                                                ``SE``, ``SI``)
``tie``        ``TIELOx1_ASAP7_75t_R``  1
============== ======================== ====== ==================

The 15 cells take 1.895 um2. A channel group holds two inverters, a BUFx4, a
NAND2 and a NOR2 with its own tie cell (6 cells, 0.408 um2). Cells are named
``spare_gNN_<role>`` (grid) or ``spare_cNN_<role>`` (channel, NN the port of
the slot-buffer pair), and the group's tie net ``spare_gNN_low``. Every input
of a group is on its own tie net, the scan flops' clock, scan input and scan
enable too, so no tie net leaves its group and no spare flop is a clock sink.
Outputs are left open. The two scan flops let a change add a register and
stitch it into a chain in metal.

Places
~~~~~~

The points are derived from the database, not typed in. The port bands run
from the core edges to the ends of the slot-buffer rows (33.1 um wide) and the
centre band lies between the rows (200.2 x 123.1 um).

- Port bands: each port's 23.8 um slice gets a group at the mean height of its
  receive pins and one at the mean height of its transmit pins, both half way
  across the band, 32 groups in all.
- Centre band: a lattice of 10 x 6 points at 20.02 x 20.52 um. A point inside
  a schedule column pair, with the 1.08 um halo and 1.5 um of clearance, moves
  to the pair's nearest side when that is at most 10 um away and is dropped
  otherwise, so no group goes into a column's pin channel. Of the 60 points 16
  move and 8 are dropped, which leaves 52 groups.
- Pin channels: the slot-buffer macros' ``wen_in``, ``ren_in``, ``wclk`` and
  ``rclk`` pins lie 31.4 to 31.8 um from the edge that faces the centre band,
  32 to 43 um from the nearest grid group, behind channel tracks that are 75%
  taken. Each of the 16 pin channels gets a channel group in its middle, at
  the mean height of those pins of its pair, in the tapped row pieces that also
  take hold buffers.

That gives 84 grid groups and 16 channel groups, 1,356 cells (1.1% of the
placed cells) and 165.7 um2 (0.33% of the 50,727 um2 core). Each group is
created at its point and legalized into the nearest free sites with every
start cell locked, and lands within 5.6 um of it. The spare report
(``make spare-report``) gives the largest distance from a placed standard cell
to the nearest group as 26.0 um and the 99th percentile as 23.6 um; the
farthest cells stand in the pin channels of the schedule columns, where no
group may go. Every slot-buffer enable and clock pin has a spare inverter
within 4.8 um and a spare buffer within 4.4 um.

The stage
~~~~~~~~~

The stage removes fill, adds the groups, connects their supply and tie pins,
legalizes them, routes the tie nets with the router's incremental mode, places
fill again and sets dont_touch on every spare cell and tie net as its last
edit. The database refuses to connect or disconnect a pin of a dont_touch
cell, which is why the supply and tie pins come first. The stage stops if a
start cell changes its master, place or orientation, checked after
legalizing and again after routing and fill.

Sign-off's frozen check holds ports, pins, pin order, outline, clock tree,
placement and netlist to release 1.2's final DEF, with the cells named
``spare_`` excepted, and the configuration's goals allow at most 2,600 cells
added (twice the plan's 1,300) and none moved, removed or resized. The
spares draw leakage only and switch nothing. The floorplan and scan check sets
aside flops named ``spare_`` whose clock, scan input and scan enable sit on
their own group's tie net, and still fails on any other loose flop and on a
spare flop that a chain reaches.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change picks the spares of the nearest group, clears dont_touch on them and
on their tie net, takes their inputs off the tie net and wires them in, and
sets dont_touch again. The wires of every net whose pins changed are destroyed
inside an incremental global route, and the router then routes those nets and
any neighbours it must move. No cell or fill moves, so only the metal and via
masks change. Sign-off's frozen check with ``base_layers`` against the spare
layout shows that the cells, fill included, are the same in the same places.

``spare/trial.tcl`` (``make spare-trial``) makes such a change on a scratch
copy of the spare layout in ``build/nebo_vwr_spare_trial``. It takes the first
two-pin net between logic cells (hold buffers aside) within 8 um of a grid
group's inverters that has at least 200 ps of setup and 20 ps of hold slack,
passes it through the group's two inverters, and runs sign-off's frozen,
routing, equivalence, timing, placement, bench and goals checks with
``signoff/nebo_vwr_spare_trial.toml`` (the locked goals want the bench's and
the placement's figures). The trial is not released and leaves the spare
layout unchanged.

