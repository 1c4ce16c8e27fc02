Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Rows DR-1 to DR-12 come from that review.
Rows DR-13 to DR-16 come from a second review of the reset and enable rules
that the first review's fixes introduced. Rows DR-17 and DR-18 are the RTL
changes made after the RTL freeze. Rows DR-19 to DR-27 come from a review of
the error summary ECO of release 1.2 (interface chapter and ECO plan) by a
reviewer who had no part in it. Rows GR-1 to GR-5 come from a review of the
plan of the 1.6 GHz grade, which worked release 1.2's layout through at
0.625 ns. Rows SP-1 to SP-4 come from a review of the spare-cell plan of
release 1.4, which worked the plan through release 1.2's floorplan. Every fix is in the specification
or the interface chapter, and a serious row must have its test or run passing
before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The slot count for the header was known only from the frame-end entry,
       up to 254 clk_half cycles after the header had to leave, so long frames
       went out with a wrong count.
     - serious
     - The frame-start entry carries the slot count under its parity, and the
       framer takes the header's index and count from it.
     - ``+test=frames``, 1, 4, 64 and 255-slot frames at L = 2 and 256,
       headers against the reference model, loopback without errors
   * - DR-2
     - Receive FIFO entries 3 to 6 were never used, because each write was
       taken at the next clk_half edge, so the depth absorbed no frame-phase
       offset.
     - serious
     - Each FIFO has a fill of 0 to DEPTH - 2 clk_half cycles per port, and
       latency is stated at fill 0. DEPTH was then set to 2 by the cell count
       (specification, section Units), so the FIFOs hold exactly the two
       entries that they use and every fill but 0 is refused.
     - ``+test=workload`` at fill 0, ``+test=schedule`` for the refused
       fills
   * - DR-3
     - The throughput figure counted busy transmit pins, so a crossbar select
       stuck on bank 0 still gave 768 Gb/s.
     - moderate
     - Only words of frames that match the reference model bit for bit are
       counted.
     - ``+test=workload`` fails under the stuck-select mutant
   * - DR-4
     - Counted from the receive pins to the transmit pins, the pipeline took
       exactly 18 cycles and left nothing for closure.
     - moderate
     - Slot assembly and FIFO write share one cycle, and the framer select is
       folded into the output register, giving 15 or 16.
     - ``+test=latency``, both receive word phases
   * - DR-5
     - ``presetn`` alone cleared the enables, and the gates closed with a
       header on the pins, a frozen schedule entry kept winning arbitration,
       and a re-enabled receiver resumed mid-frame at wrong indices.
     - serious
     - Enables act at frame boundaries, a stopped port is held in reset
       before its gates close, and schedule writes check a synchronized
       stopped status.
     - ``+test=enables`` at every word position of a frame, ``+test=resets``
   * - DR-6
     - An asynchronous divider reset just after a clk_half edge cut the high
       phase to about 120 ps.
     - moderate
     - The dividers are held synchronously for two clk_line cycles and the
       domains are released together on one clk_quarter edge.
     - ``+test=resets`` at 20 ps steps over a clk_quarter period with a
       schedule write in flight, minimum-high-time checker
   * - DR-7
     - ASAP7 has no scan flop with a reset pin, so asynchronously reset flops
       stayed off the chains.
     - moderate
     - Only the reset synchronizers have an asynchronous clear, and the
       unscanned flops are listed.
     - scan insertion report by cell type, scan shift simulation of every
       chain
   * - DR-8
     - A header with one index bit flipped passed its code check and its
       slots overwrote another frame's indices.
     - moderate
     - The header carries a CRC-8 over code, index and count, checked before
       the first slot is written.
     - ``+test=errors``, single-bit errors at every header bit
   * - DR-9
     - With RVT clock cells and the clock pin at the west edge, insertion
       reached 455 to 550 ps at SS against 380 and 450 ps.
     - serious
     - The clock pin moved to the middle of the south edge, ``clock_gen`` sits
       at the centre with SLVT cells and M6 and M7 trunks, under a
       per-segment insertion budget.
     - clock tree trial at SS and FF
   * - DR-10
     - In shift mode the bypass skipped the divider delay, so the divided
       trees arrived 80 to 140 ps early and half-to-line scan hops failed
       hold at FF.
     - serious
     - The bypass muxes take their test input after the line branch's matched
       delay.
     - shift-mode timing at SS and FF
   * - DR-11
     - The macros' 50 ps input hold, valid at every corner, failed at about
       3,700 pins at FF, and repair would crowd 7 um channels.
     - moderate
     - Macro read and write clock pins are tapped two tree levels above
       their leaves, behind a buffer of their own, which puts them -9.3 to
       26.0 ps (clk_half) and 9.3 to 32.3 ps (clk_quarter) ahead of their
       clock's registers at SS in release 1.1 rather than about 30 ps for
       every macro; channels are 8.12 um, and the hold buffers are counted
       by class: 1,878 of the layout's 8,293 serve macro inputs.
     - FF hold report of the release run, ``make hold-buffers``
   * - DR-12
     - Placed R0 and MY in the south row, the slot-buffer macros' data pins
       faced the die edge.
     - moderate
     - The south row is placed R180 and MX, so every data pin faces the
       centre band.
     - floorplan check, global-route congestion in the south channels
   * - DR-13
     - An asynchronous reset assertion reached the synchronously reset
       divider flops at any instant and could leave runt divided pulses.
     - serious
     - Two clk_line flops without asynchronous clear retime the assertion
       before any synchronous use, and the dividers stop only with both
       divided clocks low.
     - ``+test=resets`` with the minimum-high-time checker, clock-domain
       crossing check
   * - DR-14
     - A schedule write just after a transmit enable was accepted on a stale
       stopped status and changed a running schedule.
     - moderate
     - The line group decides each access from its own state, including an
       enable not yet acted on.
     - ``+test=schedule``, a write right after an enable ends with an error
       and changes nothing
   * - DR-15
     - ``presetn`` alone changed L and the fills while ports were sending
       frames.
     - serious
     - L and the fills are working copies in the line group, loaded only
       while the ports affected are stopped, which ``presetn`` leaves as they
       are.
     - ``+test=resets``, ``presetn`` in mid-traffic, frames end without error
   * - DR-16
     - Outputs reading a disabled receiver's slot buffer got a frozen word,
       because the buffer's clock was gated.
     - moderate
     - The slot buffers and their read path run on the ungated clk_half, so a
       disabled receiver's buffer keeps its values and stays readable.
     - ``+test=enables``, reads from a disabled port's buffer,
       ``+test=conflicts``
   * - DR-17
     - The zero-delay race at the half-gate enable. The port clock enable was
       launched on every clk_line edge and also drove the clk_half gate, so
       it could change in the time step of a rising clk_half edge. Which value
       the gate latch took then depended on event order, and RTL and netlist
       simulation could disagree.
     - moderate
     - The clk_half gate has its own enable flop in ``port_clock_enable``,
       loaded with the same value only on clk_line edges where clk_half does
       not rise. It holds what the gate latch takes from the line enable in
       hardware, so the ports behave as before, at the cost of one flop per
       port. It was made after the freeze, because the layout must be rebuilt
       on a netlist that simulates alike at RTL and gate level.
     - every bench run, with pins and register reads equal to the previous
       RTL cycle for cycle, gate-level simulation, four-state reset check
   * - DR-18
     - The clk_line insertion limit was met by 0.9 ps on the release layout
       of version 1.0 (379.1 ps at SS against 380). Of that, 118 ps lay in
       the clock generator: the divider flop and the buffer behind it (87 ps
       from the trunk buffer), or the matched line delay of four buffers
       (89 ps), then the mux. No setting of the tree builder that was tried
       shortened the 231 ps below the mux.
     - serious
     - The divider flops are DFFHQNx1, the fastest size at the light load of
       a mux input, and drive their bypass muxes directly, with no buffer
       between. The matched line branch shrinks to three buffers (BUFx2,
       BUFx2, BUFx4) of about the flop's clock-to-output. The clock-tree step
       defines the divided clocks at the muxes for the builder, and delays the
       smaller clk_quarter tree at its root until its registers' mean arrival
       meets the other two. The SDC keeps the definitions at the divider
       flops. Release 1.1 reads 352.1 ps on clk_line at SS, 27.9 ps under the
       limit.
     - every bench run, gate-level simulation, the four-state reset check,
       equivalence, the own clock and crossing reports on the routed layout
   * - DR-19
     - The ECO removes every filler to free sites for its cells and fills
       again. If the frozen placement check counted fill, every filler that
       moved would read as a start cell moved or removed, and new fill would
       count against ``cells_added``.
     - serious
     - Sign-off's frozen check leaves fill and decap cells out of placement
       and of the cell counts, so the ECO keeps its simple refill. The stage
       itself stops if any start cell other than fill lost its master or
       place.
     - ``frozen`` in the ECO's sign-off and the landing check (placement 0
       changes, ``cells_moved`` 0)
   * - DR-20
     - About 2,200 nets gain a pin and are routed again: the clk_line leaf
       that takes the two new flops, the counters' outputs, the address,
       state, write, mirror and quarter reset registers' outputs. Their
       timing was signed off on the old wires, and a long stub to a far flop
       would shift every sink of the leaf. New cells on former fill sites can
       also sit under wires of untouched nets.
     - moderate
     - The new flops are placed beside the scan flop whose leaf they join.
       Every start path is judged again on the ECO layout, in both modes at
       both corners, and the clock report gives every sink's arrival.
     - ``slack``, ``clocks`` and ``routing`` of the ECO's sign-off, the own
       clock report against release 1.1's, router violations 0
   * - DR-21
     - If the new flops hung on a leaf behind a port's clock gate, stopping
       that port would hold the summary: an error counted on another port
       would not reach ``STATUS`` until the port restarts.
     - serious
     - The stage traces the chosen leaf to the clk_line root and refuses a
       leaf that passes a clock gate. On the first trial the leaf with the
       best arrival lay behind a port gate and was passed over.
     - the stage's own trace (it stops on a gated leaf); gate-level
       simulation of the bench with ports stopped
   * - DR-22
     - New crossing pairs (768 clk_half counter flops to the held flops, the
       address flops to ``port_errors_held``, the held flops to the answer
       register) are not covered by release 1.1's spread figures, and the
       frozen tree cannot be mended by the ECO.
     - moderate
     - The own crossing report counts them in their domain pairs on the ECO
       layout (clk_half to clk_line rises from 1,184 to 2,720 flop pairs).
     - own crossing report on the ECO layout at SS and FF
   * - DR-23
     - Test mode bypasses the dividers, which moves the arrivals of the
       divided trees, and the new shift links (two flops stitched into a
       chain) are new paths. Hold repair for functional mode alone could
       leave them short.
     - moderate
     - The ECO's timing is judged by sign-off in both modes at both corners;
       the flow's session times scan paths with the scan enable free.
     - ``slack`` (shift and func, SS and FF) of the ECO's sign-off, own scan
       flush on the ECO netlist
   * - DR-24
     - One clk_line chain grows by two flops. A chain description or a check
       that assumed release 1.1's lengths would shift the wrong number of
       cycles, and a stitch at the head of a chain would move the scan input
       port's load.
     - minor
     - The own scan flush and floorplan checks trace the chains from the
       netlist. The stage only stitches ahead of a flop whose scan input is
       driven by a cell, so never at the head of a chain.
     - own scan flush and floorplan check on the ECO layout
   * - DR-25
     - The error summary was first written as a subsection inside the
       register map, so the ``PORT_CTRL`` and schedule window rules after it
       fell under its heading.
     - minor
     - The section follows the register map.
     - none (document)
   * - DR-26
     - ``ID`` is unchanged, so software cannot tell release 1.2 from release
       1.1, where both bits read 0 even with errors counted.
     - minor
     - None: ``ID`` is part of the frozen interface. The integration notes
       say so.
     - none
   * - DR-27
     - From the interface chapter alone a testbench could not tell whether a
       read sees an error: the chapter timed the bits against counter
       changes but not the counter changes against the pins, and it counted
       the deciding edge from a pclk edge, which in silicon can be one
       clk_quarter edge later when the request meets an edge.
     - moderate
     - The chapter gives the edge on which a link error, a parity or
       schedule error and a conflict change their counters, and says that
       the deciding edge can be the fifth in silicon. The testbench judges
       every read of ``STATUS`` and ``PORT_STATUS`` against the counter
       changes it placed, and accepts either value only where the deciding
       edge is not known (after ``presetn``, or after a line reset released
       at an unknown clk_quarter phase).
     - every bench run of the ECO (2,722 reads judged exactly in the release
       run, 4 left open), ``+test=errors,error_bits,clear_race,saturation``
   * - GR-1
     - The harness, which times the ports as a top sees them, read +49.5 ps
       on ``tx_data`` at SS in release 1.1, about +9 ps at 0.625 ns, and a
       transmit register 10 ps later than the mean would make it negative.
       The harness created clk_line at 666.667 ps, so it would have passed
       the grade unseen.
     - serious
     - The harness takes the grade's period from ``LINE_PERIOD_PS`` with the
       locked uncertainty, runs at SS, TT and FF, and fails ``make signoff``
       on a negative slack. The clock-tree step and the routed repair stage
       aim the transmit registers within 10 ps of the mean clk_line
       arrival, which release 1.5 misses by 0.1 ps at FF on port 2
       (specification, section 1.6 GHz grade).
     - ``make grade-views-check`` (harness at 625 ps) and the transmit
       register rows of the grade's clock report at SS, TT and FF, in the
       release run of release 1.3
   * - GR-2
     - The port budgets count from the block's mean clk_line arrival, and
       two builds of one RTL moved it by 24.4 ps at SS, so a top balanced to
       release 1.2 that took the grade unchanged could miss transmit setup
       or receive hold.
     - moderate
     - The grade is pin-compatible, not timing-identical: a top is retimed
       with the grade's views. The grade keeps its mean clk_line arrival
       within 10 ps of release 1.2's where the tree allows, and the
       integration notes give both.
     - the grade's clock report (mean arrival at SS, TT and FF beside
       release 1.2's, measured on release 1.2's release run), integration
       notes, section 1.6 GHz grade
   * - GR-3
     - With 60 ps of spread a clk_half to clk_line crossing may take 545 ps
       at 0.625 ns. Release 1.2's worst such pair needed about 570 ps, so a
       tree that met the 60 ps target with 40 ps of spread there would fail
       setup.
     - moderate
     - The grade's tree is built for 30 ps of skew, so that clk_half to
       clk_line pairs keep to 30 ps of spread; 60 ps stays the limit and
       sign-off's setup check the judge.
     - the grade's crossing report (spread per pair at SS and FF, the 30 ps
       aim printed beside the limit) and sign-off's ``slack``
   * - GR-4
     - The outline is frozen and the floorplan check held 56 +- 1%
       utilization, which left little cell area for synthesis at a shorter
       period.
     - moderate
     - The grade's synthesized netlist must fit the frozen core at no more
       than 58%. The floorplan check reads the grade's bounds, with die,
       core and pins held to release 1.2's final DEF, and the cell area is
       tabled by unit against release 1.2's netlist.
     - the grade's floorplan check, ``make unit-area`` and the table in the
       release run record of release 1.3
   * - GR-5
     - The grade's limits once set clk_line's setup uncertainty to 18.75 ps
       (3% of 625 ps), while the PHY clock's jitter does not shrink with
       the period.
     - moderate
     - The grade keeps 20, 40 and 80 ps of setup uncertainty on clk_line,
       clk_half and clk_quarter, in the constraints and in the harness.
     - sign-off's ``slack`` and ``sdc`` checks of the grade with the locked
       limits, the harness at 625 ps
   * - SP-1
     - The floorplan and scan check counts every cell with a scan input as a
       scan flop and fails when one lies on no chain. About 160 tied spare
       scan flops would be loose, so the check would fail every run of the
       spare layout. Run as for the ECO, it would also look for a
       synthesized netlist beside the spare DEF, which the level does not
       have.
     - serious
     - The check sets aside flops named ``spare_`` whose clock, scan input
       and scan enable sit on their own group's tie net, prints how many,
       and still fails on any other loose flop and on a spare flop that a
       chain reaches. The spare level's checks take release 1.2's reference
       netlist (``FLOORPLAN_NETLIST``). The specification's table of flops
       outside the chains gains the spares.
     - the floorplan and scan check on the spare layout (168 set aside) and
       its self-test cases (a spare flop off its tie net, one behind a
       buffer for a tie cell, one on a chain)
   * - SP-2
     - Spare cells are dont_touch, and the database refuses to connect or
       disconnect a pin of a dont_touch cell. A change's first edit, taking
       a spare inverter off its tie net, would stop there, and so would the
       stage's supply connection after fill if dont_touch were already set.
     - moderate
     - The stage connects supply and tie pins first and sets dont_touch as
       its last edit. A later change clears dont_touch on the spares that it
       uses and on their tie net, and sets it again.
     - the spare stage's log (``spare:`` lines) and the metal-only trial
   * - SP-3
     - The slot-buffer macros' enable and clock pins lie 31.4 to 31.8 um
       from the edge that faces the centre band, 32 to 43 um from the nearest
       grid group through a channel whose tracks are 75% taken. A late fix on
       a macro enable would need about 40 um of wire each way.
     - moderate
     - Each of the 16 slot-buffer pin channels gets a channel group (two
       inverters, a BUFx4, a NAND2, a NOR2 and a tie cell) at the height of
       those pins, in the tapped row pieces that hold its hold buffers. No
       grid group goes into the schedule columns' channels.
     - the spare report: every enable and clock pin has a spare inverter
       within 4.8 um and a spare buffer within 4.4 um
   * - SP-4
     - The plan gave about 40,000 um2 of standard-cell area and 100 grid
       groups, and 24.8 um per port, while eight such slices (198.4 um) are
       taller than the 194.67 um die.
     - moderate
     - The grid is derived from the database: 32 port-band groups (two per
       23.8 um port slice) and a 20 um lattice over the centre band less
       the schedule columns (52 groups), with 16 channel groups. The
       specification's pin table gives 23.8 um per port.
     - the spare report (group count, distance from every standard cell to
       its nearest group) and the specification's pin table

