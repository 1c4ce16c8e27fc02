Clock crossings of release 1.1
==============================

Written by ``make crossing-report`` (``scripts/crossing_report.tcl``) in the release run, on the final DEF of commit bd5ccc5 with that run's SS and FF parasitics. Slack and spread are in ps. Spread is the largest difference in clock arrival between a launching and a capturing clock pin of one timed pair, at the late derate.

======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
corner  launch       capture      endpoints  worst setup  worst hold  flop pairs  worst spread  limit  result
======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
SS      clk_line     clk_half     1794       122.6        46.5        3026        24.4          60     met
SS      clk_line     clk_quarter  221        102.8        67.2        5169        13.1          60     met
SS      clk_half     clk_line     1138       102.1        45.4        1184        24.4          60     met
SS      clk_half     clk_quarter  32         839.5        96.2        32          13.7          60     met
SS      clk_quarter  clk_line     245        86.7         47.5        992         25.5          60     met
SS      clk_quarter  clk_half     757        335.6        78.4        1460        39.4          60     met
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
SS      pclk         clk_quarter  50         2389.0       -           0           -             -      -
SS      clk_quarter  pclk         34         2319.2       -           0           -             -      -
SS      pclk         clk_trc      0          -            -           0           -             -      -
FF      clk_line     clk_half     1794       380.3        21.7        3026        16.7          60     met
FF      clk_line     clk_quarter  221        319.9        29.6        5169        10.7          60     met
FF      clk_half     clk_line     1138       348.4        21.9        1184        18.3          60     met
FF      clk_half     clk_quarter  32         1051.8       28.9        32          13.6          60     met
FF      clk_quarter  clk_line     245        347.6        23.1        992         22.7          60     met
FF      clk_quarter  clk_half     757        808.7        27.8        1460        19.1          60     met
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
FF      pclk         clk_quarter  50         2535.1       -           0           -             -      -
FF      clk_quarter  pclk         34         2507.3       -           0           -             -      -
FF      pclk         clk_trc      0          -            -           0           -             -      -
======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
