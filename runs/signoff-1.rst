signoff-1: first whole sign-off run
===================================

The run judged the routed layout of the first DEPTH 2 flow, before the
macro pins were put on the shared track grid and before port buffers were
added. Its verdict was SIGNOFF FAIL.

Passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, placement,
macros, grid, slack (42 of 42), corners, clocks, sdc, constrained,
exceptions, goals. Excerpts of what failed::

    FAIL  routing      3 of 28 items passed
            fail rules/Corner_Spacing/M4: 235 ... VDD and _020360_ at 94.258 159.252 um
    FAIL  lvs          5 of 7 items passed
            fail shorts: 41 shorts
            fail opens: 2 of 124321 nets open
    FAIL  drc          3 of 7 items passed
            fail rule/M4.S.2: 674 of 'Min. horizontal spacing between M4 : 40nm'
    FAIL  parasitics   66 of 123738 loaded nets have no or partial parasitics: scan_out_tail[0] ...
    FAIL  electrical   fail port_buffers: 430 ports meet logic with no buffer or pad between
    FAIL  mutants      20 of 30 caught, 13 of 20 in control logic

Diagnosis and fixes. Nearly all router markers sat at the slot-buffer macro
pins, where a pair pitch that was not a multiple of the M3 track pitch put a
track through some pin centres and the router's patches hit the macros'
supply bars; the macros now stand on the grid that the M3 and M5 tracks
share, and the router reports 0 violations. The scan tail nets had bracketed
names that the parasitics could not be matched to, which also stopped the
power and IR analysis; they are renamed. Every data port now gets a buffer.
The bench gained sharper checks and now catches 26 of 30 and 17 of 20
mutants. DRC, LVS, power and IR have not been judged again since.

Figures of this run: setup slack +32.5 ps, hold slack +3.2 ps, clock latency
373 ps, 119,714 placed cells, utilisation 63.1%, bench throughput 768 Gb/s,
relay latency 16 cycles.
