views: hand-off views of the signoff-3 layout
=============================================

Layout: the routed database of run signoff-3 (``7_final.odb``, its DEF, GDS
and final netlist; flow of commit 9c447a8), copied into a scratch build
folder. Constraints: ``constraints/nebo_vwr.sdc`` of commit 4dc8667, which is
the file that signoff-3 was timed with. The views must be built again on the
final layout before release.

Commands, at 4 threads, with the scratch folder as ``BUILD_DIR``::

    make views BUILD_DIR=... THREADS=4
    make views-check BUILD_DIR=...
    make views-check-self-test BUILD_DIR=...

============================ ======================================= =========
View                         Files                                   Time
============================ ======================================= =========
GDS                          ``nebo_vwr.gds``                        0.3 s
LEF                          ``nebo_vwr.lef``                        0.8 s
netlist                      ``nebo_vwr.v``, ``nebo_vwr.sim.v``      0.8 s
SPEF, each corner            ``nebo_vwr_SS.spef`` and so on          7 to 8 s
Liberty, each corner         ``nebo_vwr_SS.lib``, ``_arrival.tcl``   12 s
SDC, each mode               ``nebo_vwr_func.sdc``, ``_shift.sdc``   7 to 8 s
all views                                                            80 s
views-check                                                          2.4 s
============================ ======================================= =========

Every session loaded one corner. The three SPEF files are equal byte for
byte, because the platform's extraction rules hold one model. The models
differ by corner as they should (clk_line to ``tx_data[235]`` at 5 fF:
537 ps at SS, 390 ps at TT, 308 ps at FF, before derate).

Abstract
--------

The abstract came out with VDD (26 stripes) and VSS (27 stripes) on M9 alone,
full height, as the power grid defines them. The raw abstract also blocked
M9 over the whole outline, on top of those pins, and blocked the implant
layers. The LEF step drops both, keeps full blockages on M1 to M8 (M8 carries
the block's own mesh), and fails if a supply pin is on any layer but M9.

The pin check compared all 1,983 pins of the LEF with the routed DEF::

    side     layer  shapes
    east     M4     312
    east     M6     216
    north    M5     239
    north    M7     147
    south    M5     305
    south    M7     234
    top      M9     53
    west     M4     300
    west     M6     228
    1983 pins in the LEF, 1983 in the DEF, outline 270.81 x 194.67 um
    pin check: PASS

On a copy with ``clk_line`` moved to M6 and 12 nm aside it failed as it
should::

    MISMATCH clk_line: DEF shape ('M5', 135408, 0, 135432, 84) missing from the LEF
    MISMATCH clk_line: LEF shape ('M6', 135420, 0, 135432, 84) not in the DEF
    pin check: FAIL, 2 mismatches

Port timing through the views
-----------------------------

The harness instantiates ``nebo_vwr`` from its LEF and Liberty only, with
four registers of its own on ``rx_data[0]``, ``tx_data[0]``, ``trc_out[0]``
and ``prdata[0]``, and the port budgets of the interface chapter on every
other port. Its registers and the budgets are clocked at the early and late
arrival of the block's register nearest the mean arrival, which the Liberty
step writes beside each model. Slack in ps, setup and hold:

=============== ============== ============= =============
Ports           SS             TT            FF
=============== ============== ============= =============
link receive    97.9, 31.0     203.9, 20.1   259.9, 12.3
link transmit   44.9, 67.7     154.7, 42.2   216.3, 25.2
trace in        165.0, 46.5    254.9, 27.0   304.0, 14.8
trace out       92.7, 109.3    221.5, 73.8   293.8, 49.3
APB in          4453.9, 60.8   4719.2, 34.7  4864.7, 22.9
APB out         4918.1, 146.6  5018.9, 93.7  5074.2, 63.7
scan, line      100.6, 45.6    205.9, 27.4   262.7, 16.0
harness flops   310.9, 65.5    426.0, 40.4   486.2, 20.5
=============== ============== ============= =============

The scan rows give the worse of ``scan_in`` and ``scan_out`` 0 to 28; the
trace and APB chains have more slack. Every row met, and the whole table is
in the log ``views_port_timing.log``. Mean clock arrival at the registers,
from the clock pin without a driver: clk_line 312.9, 241.7 and 203.4 ps,
clk_trc 156.9, 125.5 and 109.3 ps, pclk 44.4, 35.5 and 31.0 ps at SS, TT and
FF.

With the harness registers clocked at the block's pin instead (arrival files
set to 0), the same check failed at every corner, for example::

    SS      link receive            clk_line  240     0.0           435.5        -257.1      rx_data[132]    rx_data[412]   MISSED
    SS      link transmit           clk_line  265     0.0           -243.2       405.3       tx_data[235]    tx_data[77]    MISSED
    port timing: FAIL
    self-test passed: registers at the block's pin fail the port timing

Against flat timing
-------------------

A first harness run took the model's arcs without a derate and read 74.8 ps of
setup slack on ``tx_data[235]`` at SS. The model's delay arcs are written
without the derate (clk_line to ``tx_data[235]`` 595.1 ps, against 624.8 ps
in flat timing, a ratio of 1.050), while its setup and hold checks carry it
(the hold check of ``rx_data[412]`` at zero slews is 283.5 ps in both). The
harness now derates the model's arcs by 5% like every other cell and leaves
the checks alone, which took that slack to 44.9 ps.

================================== ============ ========== ==============
SS, ps                             flat, views  harness    sign-off
                                   session                 signoff-3
================================== ============ ========== ==============
setup, ``tx_data[235]``            69.7         44.9       100.0
hold, ``tx_data[77]``              97.0         67.7       114.5
hold, ``rx_data[412]``             -3.4 (1)     31.0       25.6
================================== ============ ========== ==============

(1) without a driver; the harness drives the port with ``BUFx4_ASAP7_75t_R``
as sign-off does.

On the outputs the harness reads less than flat timing by the clock
reconvergence credit that flat timing takes between the reference register
and the port register (24.6 ps on ``tx_data[235]``, 29.2 ps on
``tx_data[77]``). A register of the chip shares no clock path inside the
block, so the harness figure is the one that a top sees. Sign-off's own
figures are higher again. Its extraction and its driver on ``clk_line``
differ from the views' sessions, and this was not traced further.

Not checked
-----------

The SPEF, SDC and netlist views have no check in make. By hand, the
netlist view, the SS SPEF and the func SDC were read back into one session,
which gave a worst setup slack of 14.4 ps and hold of 25.1 ps at SS, against
20.0 and 25.6 ps in run signoff-3, whose parasitics come from sign-off's own
extraction. Equivalence was proved in run signoff-3 on a netlist written the
same way as ``nebo_vwr.sim.v``. The
models hold no power and describe functional mode only. The abstract holds no
antenna data. The model writer warned that it leaves out path exceptions
with ``-through`` or ``-to`` (LPN-0006). Those of the constraints are the
clock-to-clock bounds and false hold paths between pclk and the line group.
The reset bounds name only their port (``-from``) and stay in the model.
