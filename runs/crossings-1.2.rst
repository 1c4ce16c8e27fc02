Clock crossings of release 1.2
==============================

Written by ``make eco-own-checks`` (``scripts/crossing_report.tcl``) in the release run, on the ECO's final DEF of commit 6cf2a72 with that run's SS and FF parasitics. The new crossings of the ECO are counted in their pairs: clk_half to clk_line (the half counters to the held summary flops), clk_quarter to clk_line (the address to ``port_errors_held``) and clk_line to clk_quarter (the held flops to the answer register). Slack and spread are in ps. Spread is the largest difference in clock arrival between a launching and a capturing clock pin of one timed pair, at the late derate.

======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
corner  launch       capture      endpoints  worst setup  worst hold  flop pairs  worst spread  limit  result
======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
SS      clk_line     clk_half     1794       122.6        46.5        3026        24.4          60     met
SS      clk_line     clk_quarter  221        101.2        67.1        5171        13.1          60     met
SS      clk_half     clk_line     1140       53.3         45.4        2720        24.4          60     met
SS      clk_half     clk_quarter  32         759.1        96.3        32          13.6          60     met
SS      clk_quarter  clk_line     246        86.5         47.5        996         25.5          60     met
SS      clk_quarter  clk_half     757        335.9        79.6        1460        39.5          60     met
SS      clk_trc      clk_line     0          -            -           0           -             -      -
SS      clk_line     clk_trc      0          -            -           0           -             -      -
SS      clk_trc      clk_half     0          -            -           0           -             -      -
SS      clk_half     clk_trc      0          -            -           0           -             -      -
SS      clk_trc      clk_quarter  0          -            -           0           -             -      -
SS      clk_quarter  clk_trc      0          -            -           0           -             -      -
SS      clk_trc      pclk         0          -            -           0           -             -      -
SS      pclk         clk_line     0          -            -           0           -             -      -
SS      clk_line     pclk         0          -            -           0           -             -      -
SS      pclk         clk_half     0          -            -           0           -             -      -
SS      clk_half     pclk         0          -            -           0           -             -      -
SS      pclk         clk_quarter  50         2389.8       -           0           -             -      -
SS      clk_quarter  pclk         34         2319.2       -           0           -             -      -
SS      pclk         clk_trc      0          -            -           0           -             -      -
FF      clk_line     clk_half     1794       380.3        21.7        3026        16.7          60     met
FF      clk_line     clk_quarter  221        319.9        29.5        5171        10.7          60     met
FF      clk_half     clk_line     1140       343.6        21.9        2720        18.3          60     met
FF      clk_half     clk_quarter  32         1028.5       28.9        32          13.5          60     met
FF      clk_quarter  clk_line     246        347.6        23.1        996         22.6          60     met
FF      clk_quarter  clk_half     757        808.8        28.6        1460        19.0          60     met
FF      clk_trc      clk_line     0          -            -           0           -             -      -
FF      clk_line     clk_trc      0          -            -           0           -             -      -
FF      clk_trc      clk_half     0          -            -           0           -             -      -
FF      clk_half     clk_trc      0          -            -           0           -             -      -
FF      clk_trc      clk_quarter  0          -            -           0           -             -      -
FF      clk_quarter  clk_trc      0          -            -           0           -             -      -
FF      clk_trc      pclk         0          -            -           0           -             -      -
FF      pclk         clk_line     0          -            -           0           -             -      -
FF      clk_line     pclk         0          -            -           0           -             -      -
FF      pclk         clk_half     0          -            -           0           -             -      -
FF      clk_half     pclk         0          -            -           0           -             -      -
FF      pclk         clk_quarter  50         2535.5       -           0           -             -      -
FF      clk_quarter  pclk         34         2507.1       -           0           -             -      -
FF      pclk         clk_trc      0          -            -           0           -             -      -
======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
