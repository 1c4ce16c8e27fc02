Integration
===========

Nebo-VWR is delivered as one hard block, ``nebo_vwr``, with its pins on the
four edges as placed in the floorplan of the specification. This chapter
lists what the chip around it must provide and what it receives.

Clocks
------

============ ============================ ========== ====================================
Clock        Source on the chip           Frequency  Notes
============ ============================ ========== ====================================
``clk_line`` PHY cluster                  1.5 GHz    pin in the middle of the south edge.
                                                     The block divides it by 2 and 4
                                                     itself, and the link words of every
                                                     port are timed to it
``clk_trc``  trace engine                 1.0 GHz    pin in the middle of the north edge,
                                                     asynchronous to the other clocks
``pclk``     system APB                   100 MHz    pin at the east end of the south
                                                     edge, asynchronous
============ ============================ ========== ====================================

No port is timed to a divided clock. In shift mode every clock pin runs at
100 MHz and the dividers are bypassed. The block's clock insertion, at most
380 ps on clk_line, must be allowed for in the PHY cluster's own clock
balance, because the link budgets below count from the mean arrival at the
port registers.

Resets
------

All three resets are active low and may be asserted and released at any
time, because each is synchronized inside the block. Each must be held at
least its minimum length, given in the section Resets of the interface
chapter. After ``line_rst_n`` rises, the block needs at most 48 clk_line
cycles before it accepts frames or APB accesses. Software can poll ``STATUS``
bit 0 for that. The resets need no order between them.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
Budgets count from the mean clock arrival at the block's registers.

============================================= =========== ==========================
Ports                                         Clock       Budget outside the block
============================================= =========== ==========================
``rx_data``, ``rx_mark``                      clk_line    input delay 240 ps
``tx_data``, ``tx_mark``                      clk_line    output delay 265 ps
``trc_in``                                    clk_trc     input delay 550 ps
``trc_out``                                   clk_trc     output delay 500 ps
``paddr``, ``psel``, ``penable``, ``pwrite``, pclk        input delay 4.5 ns
``pwdata``
``prdata``, ``pready``, ``pslverr``           pclk        output delay 4.5 ns
``scan_in``, ``scan_out``                     shift clock 30% of the period
============================================= =========== ==========================

Link partners
-------------

Each link partner must send frames as described in the section Link words of
the interface chapter, and must receive the frames that the block's schedule
describes. The receive and transmit fills (0 to 4 clk_half cycles) align a
port's frames to the design cycle and to its partner's frame phase. A
larger offset must be taken up outside the block. Relay latency is at most
18 clk_line cycles at fill 0, and each clk_half cycle of fill adds two.

Scan
----

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 28 are clocked by ``clk_line``, chain 29 by ``clk_trc`` and chains 30
and 31 by ``pclk``. For shift, ``test_mode`` and ``scan_en`` are held at 1 and
every clock runs at 100 MHz. In functional mode both are held at 0. The
macros are not scanned and the unscanned flops are listed in the section Scan
of the specification.

Views
-----

``make`` builds these views of the routed block:

============ ============================================================
View         Contents
============ ============================================================
GDS          the layout, with the kit macros merged
LEF          the abstract, with its pins and obstructions
Liberty      timing at the slow and fast corners
netlist      the routed Verilog netlist
SPEF         the parasitics of the routed block
SDC          the constraints of the func and shift modes
============ ============================================================

Estimates
---------

The kit's SRAM views are typical only and abstract. Their timing is used at
every corner with a 10% derate, so every path into or out of a macro is an
estimate at SS and FF. Their power is not modelled, so the IR-drop result rests
on 2.4 mW for each slot-buffer macro and 0.8 mW for each schedule macro. The
macros' contents are not in the layout, so DRC and LVS inside them are not
checked. The block's simulation models of the macros are the project's own.
