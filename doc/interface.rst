Interface
=========

Nebo-VWR relays 64-bit slots between 16 link ports under a compiled schedule.
This chapter gives everything that can be seen at the pins and through the
APB registers. Every rule that the testbench checks is stated here once.

Ports
-----

======================= ====== ===== =========== ====================================
Port                    Width  Dir   Clock       Function
======================= ====== ===== =========== ====================================
``clk_line``            1      in                line clock, 1.5 GHz
``clk_trc``             1      in                trace clock, 1.0 GHz, asynchronous;
                                                 may be stopped, since only the
                                                 trace stages need it
``pclk``                1      in                APB clock, 100 MHz, asynchronous
``line_rst_n``          1      in    async       line group reset, active low
``trc_rst_n``           1      in    async       trace reset, active low
``presetn``             1      in    async       APB reset, active low
``rx_data``             512    in    clk_line    receive words, port p on bits 32p+31:32p
``rx_mark``             16     in    clk_line    receive frame mark, port p on bit p
``tx_data``             512    out   clk_line    transmit words
``tx_mark``             16     out   clk_line    transmit frame mark
``trc_in``              384    in    clk_trc     trace bus in
``trc_out``             384    out   clk_trc     trace bus out, two clk_trc cycles later
``paddr``               16     in    pclk        APB byte address
``psel``                1      in    pclk
``penable``             1      in    pclk
``pwrite``              1      in    pclk
``pwdata``              32     in    pclk
``prdata``              32     out   pclk
``pready``              1      out   pclk
``pslverr``             1      out   pclk
``test_mode``           1      in    static      0 in functional mode, 1 for scan
``scan_en``             1      in    static      scan shift enable
``scan_in``             32     in    clk_line    scan chain inputs
``scan_out``            32     out   clk_line    scan chain outputs, low in the RTL
======================= ====== ===== =========== ====================================

Port timing
-----------

Each budget is the time that the logic outside the block may take on a port
in functional mode. It counts from the mean clock arrival at the block's
registers of that clock, so the chip's registers on these ports must be
clocked at that arrival. An input must not change before the arrival, and an
output gives an outside register no hold time beyond it. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

============================================== =========== ===== ===========
Ports                                          Clock       Dir   Budget
============================================== =========== ===== ===========
``rx_data``, ``rx_mark``                       clk_line    in    240 ps
``tx_data``, ``tx_mark``                       clk_line    out   265 ps
``trc_in``                                     clk_trc     in    550 ps
``trc_out``                                    clk_trc     out   500 ps
``paddr``, ``psel``, ``penable``, ``pwrite``,  pclk        in    4.5 ns
``pwdata``
``prdata``, ``pready``, ``pslverr``            pclk        out   4.5 ns
``scan_in``, ``scan_out`` 0 to 13              clk_half    both  400 ps
``scan_in``, ``scan_out`` 14 to 16             clk_quarter both  800 ps
``scan_in``, ``scan_out`` 17 to 28             clk_line    both  200 ps
``scan_in``, ``scan_out`` 29                   clk_trc     both  300 ps
``scan_in``, ``scan_out`` 30 and 31            pclk        both  3 ns
============================================== =========== ===== ===========

In shift mode the link, trace and scan ports have 3 ns of the 10 ns shift
period, and the APB ports keep 4.5 ns. The resets are not timed to a budget.

Link words
----------

A link carries one 32-bit word and one frame mark per clk_line cycle.
A word with the mark low outside a frame is idle. Transmitters send idle words
as all zeros.

A frame is a header word with the mark set, then 2n payload words with the mark
low (n slots, the high word of each slot first), then one CRC word with the
mark low.

============ ==================================================================
Header bits  Field
============ ==================================================================
31:24        code, always ``0xA5``
23:16        index of the first slot
15:8         slot count n, 1 to 255
7:0          CRC-8 of bits 31:8, polynomial x^8 + x^2 + x + 1, initial value 0,
             most significant bit first
============ ==================================================================

Slot k of a frame (k from 0) carries slot index (first + k) mod 256.

The CRC word holds the CRC-16 in bits 15:0 and zeros in bits 31:16. The CRC-16
uses the CCITT polynomial (x^16 + x^12 + x^5 + 1), initial value ``0xFFFF``, no
final inversion, and runs over the header and every payload word, most
significant bit first. A receiver compares all 32 bits of the CRC word.

Receiver
--------

An enabled receiver is out of frame until it sees a word with the mark set.
It then checks the header. A header whose code or CRC-8 is wrong, or whose
count is 0, drops the frame before any slot is written, counts a header error,
and leaves the receiver out of frame, so words up to the next mark are ignored.

In a frame, each pair of payload words forms one slot, which is written into the
port's slot buffer at its index. Slots are forwarded as they arrive, so a frame
with a bad CRC-16 has already been written when its CRC word arrives. The
receiver then counts a CRC error.

A word with the mark set in place of a payload or CRC word ends the frame,
counts a frame error, and is taken as the header of a new frame. A slot whose
second word has not arrived is not written.

Slot buffers
------------

Each input port has 256 slots of 64 bits, one per slot index, in two banks
(bank 0 holds even indices, bank 1 odd). A slot keeps its value until the next
slot of the same index arrives on that port. The buffers are not cleared by any
reset, and a slot that was never written reads as an unknown value.

A write and a read of the same slot in the same clk_half cycle return the old
value.

A buffer stays readable while its receiver is disabled and keeps its last
values, because the buffers and their read path run on the ungated clk_half.

Schedule
--------

Every output port has a schedule of 256 entries. The block runs a design cycle
of L clk_half cycles (the register ``CYCLE_LEN``). In position c of the design
cycle (0 to L - 1) every enabled output port uses its entry c. Entries L and
above are never used. Positions repeat every L clk_half cycles, so entry L - 1
comes before entry 0, and a frame may run across the end of the design cycle.

=========== =================================================================
Entry bits  Field
=========== =================================================================
31          valid
30:27       source port
26:19       slot address (slot index in the source port's buffer)
18:11       write index (index that the slot carries in the outgoing frame)
10          frame start
9           frame end
8:1         slot count n of the outgoing frame, read only in a frame-start entry
0           parity: the 32 bits of an entry have even parity
=========== =================================================================

An entry with valid clear is free. A valid entry with good parity inside a
frame sends the addressed slot. Parity is checked on every entry that a
running transmitter uses, free ones included, and an entry with bad parity is
counted as a parity error. Inside a frame it sends a zero slot, so that the
frame keeps its length. Outside a frame it is taken as free, so a frame whose
frame-start entry has bad parity is not sent at all, and its other entries are
ignored. A free entry inside a frame also sends a zero slot, and counts a
schedule error. An entry counts at most one schedule error.

Outside a frame, a valid entry with frame start set opens a frame if the
transmitter used the entry before it outside a frame and that entry was free
or had bad parity, and if its count is not 0. Otherwise it is counted as a
schedule error and ignored. The first entry that a transmitter uses after it
starts never opens a frame and counts no schedule error, because the entry
before it was not used. Its parity is checked as in every other entry used, so
bad parity there counts one parity error, and the entries before it count
nothing. Other valid entries outside a frame are ignored without a count, and a
frame-start bit inside a frame is ignored.

A frame occupies the frame-start entry and the n - 1 entries after it. Its
header carries the frame-start entry's write index and count. The frame ends
after n entries whatever the frame-end bits say. A frame-end bit on any entry
but the last of a frame, or a missing frame-end bit on the last, counts a
schedule error. An entry with bad parity is not checked for it. Each entry's write index is not checked against the header;
the receiving end numbers slots from the header's first index.

Each entry's two words reach the transmit pins in two consecutive clk_line
cycles. The header is sent in the clk_line cycle before the first slot's high
word, and the CRC word in the cycle after the last slot's low word. These two
cycles belong to the entries before and after the frame, which must therefore
be free: a frame of n slots needs n + 1 entries.

Bank reads
----------

Each bank serves one slot address per clk_half cycle. Output ports that read
the same slot of one bank in the same cycle share that read. Where output ports
ask one bank for different slots in the same cycle, the lowest-numbered output
port wins. Every losing port sends the winner's slot, and its conflict counter
counts one. Only an entry that sends its addressed slot makes a request, so
entries of a stopped output port, free entries, entries with bad parity and
valid entries ignored outside a frame make none.

Transmitter
-----------

An enabled transmitter sends the frames that its schedule describes, delayed by
its transmit fill (``TX_FILL`` clk_half cycles). Between frames it sends idle
words. A disabled transmitter sends idle words.

Fills
-----

Each port has a receive fill and a transmit fill of 0 to DEPTH - 2 clk_half
cycles. The receive fill delays the port's slot writes, the transmit fill its
outgoing words. DEPTH is the alignment FIFO depth of the implementation (2), so both fills are 0 in this implementation.
Latency is stated at fill 0.

Relay latency
-------------

Relay latency counts clk_line cycles from the cycle in which a slot's last word
is at the receive pins to the cycle in which its first word is at the transmit
pins, at fill 0, with the slot read by the first entry that can see it. It is at
most 18 clk_line cycles.

Timing of the slot path
~~~~~~~~~~~~~~~~~~~~~~~

The line group leaves reset on a rising clk_quarter edge, the release edge.
Counting the clk_line cycle that starts at the release edge as cycle 0, the
entry of position c in the first design cycle sends its first word at the
transmit pins in cycle 18 + 2c and its second word in cycle 19 + 2c, at
``TX_FILL`` 0. Each design cycle is 2L clk_line cycles long, so the first word
of every entry is at the pins in a cycle that starts on a rising clk_half edge.
A transmit fill of f adds 2f cycles.

A new L takes effect when the position next returns to 0 under the old L, so
the first design cycle of the new L starts 2L cycles (old L) after the last
start of position 0. A ``CYCLE_LEN`` write is decided on a clk_quarter edge
like a read (section Error summary). Position 0 starts on a rising
clk_quarter edge 18 clk_line cycles before the first word of entry 0 is at the
transmit pins, and a write decided on that edge takes effect one design cycle
later. A transmitter enabled before the new L takes effect runs with the old
L, so software waits 2L clk_line cycles of the old L after the write before it
sets a transmit enable. A testbench can also find the phase from any frame sent,
whose header is at the pins in the cycle before the first word of its
frame-start entry.

A slot whose last word is at the receive pins in clk_line cycle t is read by an
entry whose first word is at the transmit pins in cycle t + 15 or later. An
entry whose first word is at the pins in cycle t + 14 or earlier reads the
value that the slot had before. Each clk_half cycle of the source port's
receive fill and of the output port's transmit fill adds two cycles to both
numbers. The relay latency is therefore 15 or 16 clk_line cycles, depending on
the phase of the slot's last word against clk_half.

Enables
-------

Each port has a receive enable and a transmit enable (``PORT_CTRL``). An enable
takes effect at a frame boundary.

- A receiver that is enabled in the middle of an incoming frame starts at the
  next word with the mark set.
- A receiver that is disabled in a frame finishes that frame, CRC check
  included, and then stops. It opens no new frame, so a mark that ends its
  frame with a frame error is not taken as a header.
- A transmitter that is enabled starts at the next usable frame-start entry.
- A transmitter that is disabled in a frame finishes that frame with its CRC
  word, then sends idle words. A frame-start entry that it reads after the
  enable is cleared opens no frame and counts no schedule error. It checks
  the parity of every entry up to the one that carries its last CRC word.
- A transmitter disabled outside a frame checks the parity of the entry at
  which it stops.
- An enable written while a disabled transmitter is still finishing its frame
  keeps it running when it is in effect for the entry that carries the
  frame's CRC word, and otherwise starts it again as after any stop. Either
  way its next frame opens at a usable frame-start entry.

A write to ``PORT_CTRL`` is decided on a clk_quarter edge like a read
(section Error summary). Counting the clk_line cycle that starts at that edge
as cycle D, a new enable or disable is in effect as follows. The transmit
rows hold at ``TX_FILL`` 0, and a transmit fill of f adds 2f cycles to both.
A port's clocks run while either of its sides is enabled or running, and for
four clk_line cycles after the last side stops.

================== ==================================================================
Change             In effect for
================== ==================================================================
receive enable     a mark at the receive pins in cycle D + 3 or later, or D + 1 or
                   later while the port's clocks run
receive disable    a mark at the receive pins in cycle D - 1 or later
transmit enable    the entries whose first word is at the transmit pins in cycle
                   D + 16 or later, or D + 14 or later while the port's clocks run;
                   the first of them is the first entry that the transmitter uses
transmit disable   the entries whose first word is at the transmit pins in cycle
                   D + 12 or later
================== ==================================================================

A stopped port is held in synchronous reset, so it is out of frame and its
FIFOs are empty. Its line and half clock gates then close. A port that starts
again after its gates have closed takes exactly as long to start as after a
reset. ``PORT_STATUS`` shows whether each side runs. A receiver reports
stopped once the last slot of its last frame is written, and a transmitter
once the last word of its last frame has left the pins.

APB
---

The APB slave follows APB3 with 32-bit data. ``paddr[1:0]`` is ignored.
The slave answers an access to ``ID`` itself, with no wait states. Every other
access goes to the line group through a handshake, with ``pready`` low until
the line group has answered, and takes at most 9 wait states with pclk at
100 MHz and clk_line at 1.5 GHz or faster. An access to an address that is
not listed ends with ``pslverr`` and reads zero. A write to a read-only register (``ID``,
``STATUS``, ``PORT_STATUS``) ends with ``pslverr`` and changes nothing. Bits
that a register does not list are ignored on writes and read as zero.

While the line group is in reset, every access except to ``ID`` ends with
``pslverr``, changes nothing, and reads zero.

Block registers:

======== ============ ====== ===================================================
Address  Name         Access Function
======== ============ ====== ===================================================
0x0000   ID           R      ``0x4E565752``
0x0004   CYCLE_LEN    RW     bits 8:0 hold L (even, 2 to 256), reset value 256
0x0008   STATUS       R      bit 0: line group out of reset; bit 1: every
                             receiver and transmitter stopped; bit 2 ERRORS:
                             an error counter of some port is non-zero
                             (added in release 1.2)
======== ============ ====== ===================================================

A write to ``CYCLE_LEN`` ends with ``pslverr`` and changes nothing if any
transmit enable is set, any transmitter still runs, or the value is odd, below
2 or above 256.

Port registers, port p at 0x0100 + 0x40 p:

======== ================= ====== =============================================
Offset   Name              Access Function
======== ================= ====== =============================================
0x00     PORT_CTRL         RW     bit 0 RX_EN, bit 1 TX_EN, bits 6:4 RX_FILL,
                                  bits 10:8 TX_FILL; reset value 0
0x04     PORT_STATUS       R      bit 0 receiver runs, bit 1 transmitter runs,
                                  bit 2 receiver in frame, bit 3 ERRORS: an
                                  error counter of port p is non-zero (added
                                  in release 1.2)
0x08     RX_SLOTS          WC     slots written into the buffer, 32 bits,
                                  wrapping
0x0C     TX_SLOTS          WC     slots sent, zero slots included, 32 bits,
                                  wrapping
0x10     HEADER_ERRORS     WC     16 bits, saturating
0x14     CRC_ERRORS        WC     16 bits, saturating
0x18     FRAME_ERRORS      WC     16 bits, saturating
0x1C     PARITY_ERRORS     WC     16 bits, saturating
0x20     CONFLICTS         WC     16 bits, saturating
0x24     SCHEDULE_ERRORS   WC     16 bits, saturating
0x28     TX_FRAMES         WC     frames sent, counted at the header, 32 bits,
                                  wrapping
======== ================= ====== =============================================

The counters (access WC) are read as one value taken at one instant between
the read's deciding edge and its answer, and a read leaves the value. A write
of any value clears the counter. When an event and a clearing write meet in
one cycle, the counter reads zero afterwards.

A write to ``PORT_CTRL`` that changes ``RX_FILL`` while the receiver runs or
stays enabled, or ``TX_FILL`` while the transmitter runs or stays enabled, or
that gives a fill above DEPTH - 2, ends with ``pslverr`` and changes nothing.
Enable bits alone can always be written. A side stays enabled when its enable
bit is set both before and after the write, so one write may set the enable of
a stopped side together with its new fill, and the side then starts with that
fill.

Schedule window, entry e (0 to 255) of port p at 0x4000 + 0x400 p + 4 e. An
entry can be read or written only while the port's transmit enable is clear and
its transmitter is stopped. Any other access ends with ``pslverr`` and changes
nothing. The line group decides each access from its own state, so a write that
follows an enable is refused even when the transmitter has not yet started.

Error summary
~~~~~~~~~~~~~

The error counters are ``HEADER_ERRORS``, ``CRC_ERRORS``, ``FRAME_ERRORS``,
``PARITY_ERRORS``, ``CONFLICTS`` and ``SCHEDULE_ERRORS``. ``RX_SLOTS``,
``TX_SLOTS`` and ``TX_FRAMES`` do not count. ``PORT_STATUS`` bit 3 of port p is
1 when at least one of port p's six error counters is non-zero, and ``STATUS``
bit 2 is 1 when that holds for at least one port. A bit reads 0 again once
every counter behind it has been cleared. Release 1.1 reads both bits as zero.

The line group decides a read of ``STATUS`` or ``PORT_STATUS`` on a rising
clk_quarter edge, the deciding edge. This is the fourth rising clk_quarter
edge after the rising pclk edge on which the APB slave raises its request,
which is the rising pclk edge that samples the transfer's first access cycle
(``psel`` and ``penable`` high) when no earlier answer is still being
withdrawn. A request that rises close to a rising clk_quarter
edge may be taken one edge later by its synchronizer, so in silicon the
deciding edge can also be the fifth. The ERRORS bits are taken on the rising clk_line edge
one clk_line cycle before the deciding edge, so they show every counter as it
stood in the clk_line cycle before that edge. A counter change on the rising
clk_line edge two cycles before the deciding edge is seen by the read. A
change on the last clk_line edge before the deciding edge, or on the deciding
edge itself, is not seen, and is seen by a read decided on any later
clk_quarter edge. The half counters change only on rising clk_half edges, so a
change on the clk_half edge one clk_half cycle before the deciding edge is
seen, and a change on the deciding edge is not.

``HEADER_ERRORS``, ``CRC_ERRORS`` and ``FRAME_ERRORS`` are line counters,
which change on rising clk_line edges. ``PARITY_ERRORS``, ``CONFLICTS`` and
``SCHEDULE_ERRORS`` are half counters. A saturated counter stays non-zero.

In the cycle numbering of the section Timing of the slot path, a link error
whose word (bad header, CRC word or early mark) is at the receive pins in cycle
t changes its counter on the edge that starts cycle t + 3. A parity or schedule
error of an entry whose first word is at the transmit pins in cycle t, at
``TX_FILL`` 0, changes its counter on the edge that starts cycle t - 8, and a
conflict on the edge that starts cycle t - 6. This holds for entries that send
nothing as well, at the cycle where their first word would be. A fill does not
move these edges; t is the cycle at fill 0.

In the same numbering, ``RX_SLOTS`` counts a slot on the edge that starts
cycle t + 7 or t + 8, whichever starts a clk_half cycle, where t is the cycle
in which the slot's last word is at the receive pins, and a receive fill of f
adds 2f cycles. ``TX_SLOTS`` counts an entry on the edge that starts cycle
t + 2, where t is the cycle in which the entry's first word is at the transmit
pins, and ``TX_FRAMES`` counts a frame on the edge that starts the cycle after
its header is at the transmit pins. Both therefore move with the transmit
fill. With pclk at
100 MHz and clk_line at 1.5 GHz or faster, an answer is always withdrawn
before the next transfer raises its request. Only the first access to the line
group after ``presetn`` rises can have its request delayed. That request can
rise on the rising pclk edge that samples the transfer's first access cycle
or on any of the next four, because the APB slave leaves reset through its synchronizer and an access
in flight at ``presetn`` may still be withdrawing its answer. The read is then
decided on the fourth rising clk_quarter edge after one of these five pclk
edges, and it may or may not see a counter change that some of those deciding
edges see and others do not.

A clearing write is decided on a clk_quarter edge like a read, and the counter
reads zero from the second rising clk_line edge after that edge (line
counters) or from the next rising clk_quarter edge (half counters). Both bits
read 0 in the first access after a line reset, since the reset clears the
counters.

Resets
------

============== ================ ===============================================
Reset          Minimum length   Effect
============== ================ ===============================================
``line_rst_n`` 4 clk_line       The line, half and quarter logic is reset. Every
                                enable and fill is cleared, L returns to 256,
                                counters clear. Transmitters send idle words
                                from the fifth rising clk_line edge after the
                                assertion, and receivers ignore their pins. The slot
                                buffers and schedules keep their contents. A slot
                                whose last word is at the receive pins in cycle t
                                is written when ``line_rst_n`` falls in cycle
                                t + 2f + 1 or later, where f is the port's receive
                                fill, and is not written when it falls in cycle
                                t + 2f - 1 or earlier. When it falls in cycle
                                t + 2f it may or may not be written.
                                After release the line group stays in reset
                                for the reset sequence of 41 clk_line cycles
                                before it accepts frames or APB accesses.
``trc_rst_n``  3 clk_trc        Both trace stages clear, and ``trc_out`` is
                                low from the first clk_trc edge after the
                                assertion until data passes again.
``presetn``    2 pclk           The APB slave returns to idle, and an access in
                                flight ends. Every enable is cleared, so every
                                port stops at its next frame boundary. L, the
                                fills and the counters keep their values,
                                because they belong to the line group and may
                                only change while the ports affected are
                                stopped.
============== ================ ===============================================

Each reset is asserted asynchronously and released synchronously to its own
clock. Resets act independently. With all three asserted together, the block
comes up with every port stopped, L at 256 and the counters at zero.

At power-up the reset sequence itself starts from an unknown state. A line
reset of the minimum length or longer brings it to its start, so the block
comes up as after any other line reset, with the release on the 41st rising
clk_line edge after ``line_rst_n`` rises. Transmitters send idle words from
the seventh rising clk_line edge after the first assertion of ``line_rst_n``
at the latest, instead of the fifth.

An APB access in flight when ``line_rst_n`` is asserted ends with ``pslverr``
unless the line group had already answered it. A schedule write that ends so
may or may not have been done, and the entry then holds its old or its new
value. The line group answers every access with ``pslverr`` from at most 12
clk_line cycles after ``line_rst_n`` falls until the reset sequence ends.

The reset sequence is counted in RTL simulation with ``line_rst_n`` rising at a
falling edge of clk_line. The line, half and quarter logic then leave reset
together on the 41st rising clk_line edge after it, which is a rising
clk_quarter edge. The divided clocks keep running through a line reset. After
the release the dividers stop with both divided clocks low for at most three
clk_line cycles and restart 32 clk_line cycles before the release edge. No
divided clock pulse is shorter than in normal running, except in the first
three clk_line cycles after power-up, before the reset reaches the sequencer,
where a clk_quarter phase can last one clk_line cycle.

An APB access in flight when ``presetn`` is asserted gets no answer. A write to
the line group that was in flight either takes effect or not, and every enable
is clear afterwards in both cases. An access may start in the first pclk cycle
after ``presetn`` rises, and then takes up to 4 more wait states.

Simulation
----------

The clock generator instantiates library cells. Their simulation models in
``tb/cells`` follow the cells' Liberty functions and have no delay, as in
sign-off. The divided clocks come from divider flops, so they rise a delta
cycle after clk_line, and a flop on clk_half or clk_quarter takes the new value
of a clk_line register that changes on the same edge. The RTL avoids this
because every clk_line register that a clk_half or clk_quarter flop samples
changes only on clk_line edges where no divided clock rises. This includes
the enable of each port's clk_half gate, which is a copy of the port clock
enable loaded only on those edges. Results are therefore the same as with
cell models whose delays bring every clock edge to its flops at one time.

A testbench changes link inputs and samples link outputs away from the rising
edge of clk_line, for example at its falling edge. It asserts and releases
``line_rst_n`` and ``presetn`` away from the rising edges of clk_line and pclk,
because a reset synchronizer whose input changes on its own clock edge can
take the change one cycle earlier or later.
