Clock crossings of release 1.0
==============================

Written by ``make crossing-report`` (``scripts/crossing_report.tcl``) in the release run, on the final DEF of commit 8cde298 with that run's SS and FF parasitics. Slack and spread are in ps. Spread is the largest difference in clock arrival between a launching and a capturing clock pin of one timed pair, at the late derate.

======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
corner  launch       capture      endpoints  worst setup  worst hold  flop pairs  worst spread  limit  result
======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
SS      clk_line     clk_half     1794       132.5        49.2        3026        23.6          60     met
SS      clk_line     clk_quarter  221        163.6        65.9        5169        26.0          60     met
SS      clk_half     clk_line     1138       111.8        46.2        1184        22.8          60     met
SS      clk_half     clk_quarter  32         657.8        108.6       32          21.1          60     met
SS      clk_quarter  clk_line     245        58.5         95.7        992         21.7          60     met
SS      clk_quarter  clk_half     757        455.1        91.5        1460        25.1          60     met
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
SS      pclk         clk_quarter  50         2272.3       -           0           -             -      -
SS      clk_quarter  pclk         34         2314.1       -           0           -             -      -
SS      pclk         clk_trc      0          -            -           0           -             -      -
FF      clk_line     clk_half     1794       364.0        20.3        3026        18.1          60     met
FF      clk_line     clk_quarter  221        353.8        22.1        5169        13.9          60     met
FF      clk_half     clk_line     1138       367.5        21.1        1184        21.1          60     met
FF      clk_half     clk_quarter  32         977.9        44.2        32          14.0          60     met
FF      clk_quarter  clk_line     245        337.3        33.3        992         17.4          60     met
FF      clk_quarter  clk_half     757        887.9        39.4        1460        30.1          60     met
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
FF      pclk         clk_quarter  50         2490.8       -           0           -             -      -
FF      clk_quarter  pclk         34         2506.4       -           0           -             -      -
FF      pclk         clk_trc      0          -            -           0           -             -      -
======  ===========  ===========  =========  ===========  ==========  ==========  ============  =====  ======
