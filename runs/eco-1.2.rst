ECO of release 1.2: trials and the first whole run
==================================================

The error summary ECO (specification, section Error summary ECO) was built
on release 1.1's routed database, rebuilt by ``make`` from the flow of
release 1.1. Every trial is the ECO stage of the working tree at 8 threads,
and its slack is the flow's at the slow corner on the extracted wires of the
ECO's own route. The new ends are the D pins of ``errors_held``,
``port_errors_held``, ``response_data[2]`` and ``response_data[3]``.

Trials
------

=== =============================================================== ================ ===========
No. Change                                                          worst new setup  cells added
=== =============================================================== ================ ===========
1   logic mapped for area (475 cells), every cell at the mean of      -573.7 ps        477
    its pins, the flow's setup repair with start cells dont_touch
2   logic mapped for a 300 ps budget, line and half part of each      -168.5 ps        610
    port kept apart (608 cells)
3   cones placed by their counters, repeaters on new wires over       -156.2 ps        663
    50 um
4   late new cells sized by the stage, flops on the ungated leaf      +9.2 ps          663
    nearest the counters' mean arrival
5   flops stitched ahead of a flop on that leaf, of the fastest       +41.0 ps (the    663
    threshold; sizing with 30 ps in hand                              worst is a start
                                                                      path)
=== =============================================================== ================ ===========

In trials 1 to 3 the flow's setup repair changed nothing on the new paths
and said why::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.

The same happened with no dont_touch at all, so the stage sizes the cells on
the late new paths itself (first to SLVT, then to the next drive). In trial
4 the sizing stopped short because its slack bound was passed in seconds
where the command takes picoseconds, so it stopped at 0 ps before the route
took back about 10 ps; trial 5 gives the bound in picoseconds. The leaf
nearest the counters' mean arrival on the first try lay behind a port's
clock gate and was refused by the stage's trace (review row DR-21); the
chosen leaf arrives at 331.8 ps against the counters' mean of 333.2 ps.

Trial 4 was judged by sign-off in part (run eco-so1: equiv, rtl, structure,
crossings, parasitics, slack, clocks, electrical, routing, placement,
macros, grid, corners): all passed, setup +20.7 ps, hold +8.6 ps.

Whole run of trial 5 (eco-so2)
------------------------------

``signoff run signoff/nebo_vwr_eco.toml -j 8`` on trial 5's layout, with the
patched testbench as it stood then::

    PASS  frozen       7 of 7 items passed, 388 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  slack        42 of 42 items passed, 423 s
    PASS  crossings    6 of 6 items passed, 486 s
    PASS  lvs          7 of 7 items passed, 560 s
    PASS  ir           2 of 2 items passed, 1745 s
    PASS  gatesim      24 of 24 items passed, 1922 s
    PASS  routing      6 of 6 items passed, 2068 s
    PASS  drc          3 of 3 items passed, 2212 s
    PASS  mutants      2 of 2 items passed, 2413 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nebo_vwr-eco: run once with --record, and commit it
    SIGNOFF FAIL nebo_vwr-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but record passed. The record check fails until a run with
``--record`` writes the ECO's rows, which ``make signoff`` does. Figures:
``cells_added`` 663 (goal at most 1,220), ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 (goal 0), ``nets_rerouted`` 2,374;
setup +45.5 ps and hold +8.6 ps (both on start paths, as in release 1.1);
IR 1.46% VDD and 1.57% VSS; power 288.2 mW; mutants 27 of 30 and 17 of 20
control. One survivor lay in the new logic (``port_errors[status_port]``
stuck at 1 in the logic of ``port_errors_held``).

The own checks on eco-so2's parasitics all passed: floorplan check 17 of 17
(chain 19 has 648 flops, two more than in release 1.1), clock report
(clk_line 352.1 ps at SS over 7,750 sinks against release 1.1's 7,748, skew
at most 36.0 ps), crossing report (clk_half to clk_line 1,140 ends and 2,720
flop pairs against 1,138 and 1,184 in release 1.1, worst setup 53.3 ps at SS
against 102.1, spread at most 39.5 ps over all pairs), SLVT 11.55%, scan
flush 0 mismatches on all 32 chains, reset X check, hold buffers 8,293 (as
in release 1.1). The views of
trial 5 passed the views check; their LEF equals release 1.1's and the
harness's port timing moved by at most 0.4 ps.
