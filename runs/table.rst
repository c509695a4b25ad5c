=========
Run table
=========

One row per run that reached a stage at full size.
Setup slack is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner (ff, 1.95 V, -40 C), both as the flow reads them.
Area is the standard-cell area without taps, fill or macros.

===============  ==========  =======  ==========  ===========  ===========  ==========  =====  ============  =========
run              level       stage    WNS (ns)    TNS (ns)     hold (ns)    overflow    DRC    area (um2)    commit
===============  ==========  =======  ==========  ===========  ===========  ==========  =====  ============  =========
quad-w4-first    pdu_quad    place    -0.137      -0.31        +0.055       n/a         n/a    118,830       6b18969
quad-w4-first    pdu_quad    route    +0.827      0            +0.095       0           0      n/a           6b18969
quad-w5-final    pdu_quad    final    +0.882      0            +0.101       0           0      137,056       2862211
top-first        pdu_top     place    -10.031     -2,064.87    +0.038       n/a         n/a    n/a           9324b16
top-first        pdu_top     cts      -0.414      -83.09       +0.100       n/a         n/a    n/a           9324b16
top-first        pdu_top     grt      -1.135      -462.96      -0.060       not read    n/a    n/a           9324b16
top-first        pdu_top     route    -1.246      -516.75      +0.025       n/a         0      n/a           9324b16
quad-signoff     pdu_quad    final    +0.535      0            +0.093       n/a         0      136,177       add319f
top-freeze       pdu_top     place    -7.063      -612.30      +0.063       n/a         n/a    n/a           add319f
top-freeze       pdu_top     cts      -0.259      -3.28        +0.100       n/a         n/a    n/a           add319f
top-freeze       pdu_top     grt      -0.942      -286.26      +0.032       not read    n/a    n/a           add319f
top-freeze       pdu_top     route    -1.025      -391.09      +0.072       n/a         0      n/a           add319f
top-trial-a      pdu_top     grt      -0.826      -99.17       +0.104       not read    n/a    n/a           trial
top-trial-c      pdu_top     place    -0.621      -60.95       +0.065       n/a         n/a    n/a           trial
top-trial-c      pdu_top     cts      -0.528      -208.21      +0.100       n/a         n/a    n/a           trial
top-trial-c      pdu_top     grt      -1.038      -495.89      +0.100       not read    n/a    n/a           trial
top-trial-c      pdu_top     route    -1.275      -553.93      +0.028       n/a         n/a    n/a           trial
quad-place-fix   pdu_quad    place    +0.870      0            -0.020       n/a         n/a    n/a           13ba693
quad-place-fix   pdu_quad    route    +0.294      0            +0.103       n/a         n/a    n/a           13ba693
top-place-fix    pdu_top     place    -0.860      -45.27       +0.062       n/a         n/a    n/a           13ba693
top-reset        pdu_top     place    -0.233      -1.21        +0.042       n/a         n/a    n/a           14e8163
top-reset        pdu_top     cts      -0.206      -27.39       +0.100       n/a         n/a    n/a           14e8163
top-reset        pdu_top     grt      -1.274      -518.19      -0.084       not read    n/a    n/a           14e8163
top-reset        pdu_top     route    -1.240      -475.03      -0.062       n/a         n/a    n/a           14e8163
top-reorder      pdu_top     place    +0.016      0            +0.042       n/a         n/a    n/a           19d4347
top-reorder      pdu_top     cts      -0.019      -0.07        +0.100       n/a         n/a    n/a           19d4347
top-reorder      pdu_top     grt      -1.797      -35.11       +0.059       not read    n/a    n/a           19d4347
top-reorder      pdu_top     route    -1.406      -50.66       +0.043       n/a         n/a    n/a           19d4347
top-reorder      pdu_top     final    -1.408      -50.62       +0.043       n/a         0      494,637       19d4347
top-strips-a     pdu_top     place    +0.125      0            +0.036       n/a         n/a    n/a           trial
top-strips-a     pdu_top     cts      -0.023      -0.03        +0.100       n/a         n/a    n/a           trial
top-strips-a     pdu_top     grt      -0.326      -15.39       +0.105       not read    n/a    n/a           trial
top-strips-n     pdu_top     place    +0.094      0            +0.044       n/a         n/a    n/a           trial
top-strips-n     pdu_top     cts      -0.238      -4.87        +0.100       n/a         n/a    n/a           trial
top-strips-n     pdu_top     grt      -0.662      -16.41       +0.103       not read    n/a    n/a           trial
top-strips-n     pdu_top     route    -1.264      -41.90       +0.095       n/a         n/a    n/a           trial
top-strips-f     pdu_top     place    -1.065      -286.41      +0.022       n/a         n/a    n/a           trial
top-strips       pdu_top     place    +0.125      0            +0.036       n/a         n/a    n/a           eef670b
top-strips       pdu_top     cts      -0.023      -0.03        +0.100       n/a         n/a    n/a           eef670b
top-strips       pdu_top     grt      -0.332      -8.67        +0.101       not read    n/a    n/a           eef670b
top-strips       pdu_top     route    -0.251      -5.74        +0.093       n/a         0      n/a           eef670b
top-strips       pdu_top     repair   -0.107      -0.48        +0.075       n/a         0      n/a           eef670b
top-strips       pdu_top     final    +0.028      0            +0.075       n/a         0      497,324       3f77e67
top-strips-2     pdu_top     repair   -0.088      -0.46        +0.072       n/a         0      n/a           9688b1f
top-strips-2     pdu_top     final    +0.024      0            +0.073       n/a         0      497,117       9688b1f
top-balance      pdu_top     repair   -0.082      -0.43        +0.072       n/a         0      n/a           45be3a3
top-balance      pdu_top     final    +0.025      0            +0.072       n/a         0      497,274       45be3a3
top-ports-cts    pdu_top     cts      +0.067      0            +0.101       n/a         n/a    n/a           trial
top-ports-cts    pdu_top     grt      -0.591      -3.22        +0.100       not read    n/a    n/a           trial
top-ports-cts    pdu_top     route    -0.238      -4.03        +0.086       n/a         0      n/a           trial
top-ports-cts    pdu_top     repair   -0.388      -0.96        +0.105       n/a         0      n/a           trial
top-ports-cts    pdu_top     final    -0.389      -1.14        +0.105       n/a         0      n/a           trial
top-ports-cts-2  pdu_top     cts      +0.027      0            +0.100       n/a         n/a    n/a           trial
top-ports-cts-2  pdu_top     grt      -0.640      -7.58        +0.103       not read    n/a    n/a           trial
top-ports-cts-2  pdu_top     route    -0.899      -6.96        +0.097       n/a         0      n/a           trial
top-chains       pdu_top     repair   -0.518      -2.67        +0.078       n/a         0      n/a           trial
top-chains       pdu_top     final    -0.641      -6.92        +0.078       n/a         0      n/a           trial
top-budgets-1    pdu_quad    final    +0.606      0            +0.105       n/a         0      n/a           trial
top-budgets-1    pdu_top     place    +0.032      0            +0.039       n/a         n/a    n/a           trial
top-budgets-1    pdu_top     cts      -0.190      -4.44        +0.068       n/a         n/a    n/a           trial
top-budgets-1    pdu_top     grt      -1.382      -56.34       +0.106       not read    n/a    n/a           trial
top-budgets-1    pdu_top     route    -1.624      -80.48       +0.098       n/a         0      n/a           trial
top-budgets-2    pdu_top     place    +0.098      0            +0.035       n/a         n/a    n/a           trial
top-budgets-2    pdu_top     cts      -0.057      -0.61        +0.100       n/a         n/a    n/a           trial
top-budgets-2    pdu_top     grt      -1.764      -50.47       +0.107       not read    n/a    n/a           trial
top-budgets-2    pdu_top     route    -1.555      -113.23      +0.068       n/a         n/a    n/a           trial
quad-budgets     pdu_quad    place    +0.765      0            +0.064       n/a         n/a    n/a           5abd1a1
quad-budgets     pdu_quad    final    +0.359      0            +0.110       0           0      137,278       5abd1a1
top-reorder-1    pdu_top     grt      -0.501      -7.19        +0.104       not read    n/a    n/a           trial
top-reorder-1    pdu_top     route    -0.706      -26.45       +0.094       n/a         0      n/a           trial
top-reorder-2    pdu_top     place    -0.683      -1.11        +0.029       n/a         n/a    n/a           5abd1a1
top-reorder-2    pdu_top     grt      -0.387      -1.36        +0.103       not read    n/a    n/a           5abd1a1
top-reorder-2    pdu_top     final    +0.036      0            +0.087       n/a         n/a    n/a           5abd1a1
top-skew         pdu_top     route    -0.389      -5.48        +0.099       n/a         0      n/a           8724e12
top-skew         pdu_top     final    +0.098      0            +0.083       n/a         0      473,908       8724e12
top-rcx          pdu_quad    final    +0.455      0            +0.104       n/a         0      137,278       d6599ec
top-rcx          pdu_top     place    +0.315      0            +0.040       n/a         n/a    n/a           d6599ec
top-rcx          pdu_top     grt      -0.052      -0.05        +0.102       not read    n/a    n/a           d6599ec
top-rcx          pdu_top     route    -0.360      -4.36        +0.097       n/a         0      n/a           d6599ec
top-rcx          pdu_top     final    -0.042      -0.09        +0.073       n/a         0      n/a           d6599ec
top-rcx-2        pdu_top     final    +0.047      0            +0.073       n/a         0      n/a           fdb645f
top-rcx-3        pdu_top     repair   +0.015      0            +0.073       n/a         0      n/a           664d7c1
top-rcx-3        pdu_top     final    +0.021      0            +0.073       n/a         0      477,930       664d7c1
top-rcx-4        pdu_top     repair   +0.096      0            +0.071       n/a         0      n/a           trial
top-rcx-4        pdu_top     final    +0.067      0            +0.071       n/a         0      n/a           trial
top-rcx-5        pdu_top     repair   +0.096      0            +0.071       n/a         0      n/a           8f1c718
top-rcx-5        pdu_top     final    +0.067      0            +0.071       n/a         0      477,700       8f1c718
top-rebuild      pdu_quad    place    +0.765      0            +0.064       n/a         n/a    n/a           8f1c718
top-rebuild      pdu_quad    final    +0.455      0            +0.104       n/a         0      137,278       8f1c718
top-rebuild      pdu_top     place    +0.315      0            +0.040       n/a         n/a    n/a           8f1c718
top-rebuild      pdu_top     grt      -0.052      -0.05        +0.102       not read    n/a    n/a           8f1c718
top-rebuild      pdu_top     route    -0.360      -4.36        +0.097       n/a         0      n/a           8f1c718
top-rebuild      pdu_top     repair   +0.096      0            +0.071       n/a         0      n/a           8f1c718
top-rebuild      pdu_top     final    +0.067      0            +0.071       n/a         0      477,700       8f1c718
overflow-read    pdu_quad    grt      +0.429      0            +0.106       609         n/a    n/a           d6e9292
overflow-read    pdu_quad    route    +0.455      0            +0.104       551         0      n/a           d6e9292
overflow-read    pdu_top     grt      -0.052      -0.05        +0.102       25,674      n/a    n/a           d6e9292
overflow-read    pdu_top     route    -0.360      -4.36        +0.097       26,278      0      n/a           d6e9292
overflow-read    pdu_top     repair   +0.096      0            +0.071       120         0      n/a           d6e9292
eco-first        pdu_quad    eco-grt  -9.581      -2,859.28    -0.310       23,775      n/a    n/a           trial
eco-first        pdu_quad    eco      n/a         n/a          n/a          n/a         45395  n/a           trial
eco-joins        pdu_quad    eco-grt  -1.689      -207.64      -0.308       3,425       n/a    n/a           trial
eco-joins        pdu_quad    eco      +0.085      0            +0.123       n/a         1,369  n/a           trial
eco-placed       pdu_quad    eco-grt  -1.456      -101.89      -0.300       344         n/a    n/a           b4586cc
eco-placed       pdu_quad    eco      +0.106      0            +0.110       n/a         0      n/a           b4586cc
eco-placed-5     pdu_quad    eco-grt  -1.551      -114.63      -0.242       355         n/a    n/a           960e26d
eco-placed-5     pdu_quad    eco      +0.113      0            +0.110       n/a         0      146,860       960e26d
release-1.0      pdu_quad    grt      +0.429      0            +0.106       609         n/a    n/a           bb13823
release-1.0      pdu_quad    final    +0.455      0            +0.104       n/a         0      137,280       bb13823
release-1.0      pdu_top     grt      -0.052      -0.05        +0.102       25,674      n/a    n/a           bb13823
release-1.0      pdu_top     final    +0.067      0            +0.071       n/a         0      477,700       bb13823
release-1.0      pdu_quad    eco-grt  -1.551      -114.63      -0.242       355         n/a    n/a           bb13823
release-1.0      pdu_quad    eco      +0.113      0            +0.110       n/a         0      146,860       bb13823
top-outline-0    pdu_top     place    +0.205      0            +0.029       n/a         n/a    n/a           18ea510*
top-outline-0    pdu_top     cts      +0.149      0            +0.101       n/a         n/a    n/a           18ea510*
top-outline-0    pdu_top     grt      failed      n/a          n/a          too high    n/a    n/a           18ea510*
top-outline-1    pdu_top     place    -1.416      -2.83        +0.050       n/a         n/a    n/a           18d5c1c
top-outline-1    pdu_top     cts      +0.055      0            +0.101       n/a         n/a    n/a           18d5c1c
top-outline-1    pdu_top     grt      -0.337      -19.39       +0.090       13,112      n/a    n/a           18d5c1c
top-outline-1    pdu_top     route    -0.453      -15.93       +0.071       12,946      0      n/a           18d5c1c
top-outline-1    pdu_top     repair   -2.373      -1,306.57    +0.025       331         0      n/a           18d5c1c
top-outline-2    pdu_top     place    -0.095      -1.03        +0.046       n/a         n/a    n/a           0577811
top-outline-2    pdu_top     cts      -0.094      -1.51        +0.102       n/a         n/a    n/a           0577811
top-outline-2    pdu_top     grt      failed      n/a          n/a          failed      n/a    n/a           0577811
top-outline-3    pdu_top     place    -5.700      -112.87      +0.021       n/a         n/a    n/a           6a55bc5
top-outline-3    pdu_top     cts      -0.200      -2.91        +0.100       n/a         n/a    n/a           6a55bc5
top-outline-3    pdu_top     grt      -2.412      -804.49      +0.036       47,064      n/a    n/a           6a55bc5
release-1.1      pdu_quad    final    +0.455      0            +0.104       n/a         0      137,280       cbfefa8
release-1.1      pdu_top     final    +0.067      0            +0.071       n/a         0      477,700       cbfefa8
release-1.1      pdu_quad    eco      +0.113      0            +0.110       n/a         0      146,860       cbfefa8
top-fixes-1      pdu_top     place    -0.250      -0.27        +0.026       n/a         n/a    n/a           b9d96c1
top-fixes-1      pdu_top     cts      +0.007      0            +0.100       n/a         n/a    n/a           b9d96c1
top-fixes-1      pdu_top     grt      -1.115      -32.43       +0.102       41,550      n/a    n/a           b9d96c1
top-fixes-1      pdu_top     route    -0.914      -21.74       +0.093       42,136      0      n/a           b9d96c1
top-fixes-2      pdu_top     place    -2.156      -17.81       +0.023       n/a         n/a    n/a           e7c97de
top-fixes-2      pdu_top     cts      -0.056      -0.17        +0.100       n/a         n/a    n/a           e7c97de
top-fixes-2      pdu_top     grt      -0.287      -1.01        +0.105       23,957      n/a    n/a           e7c97de
top-fixes-2      pdu_top     route    -0.082      -0.28        +0.091       24,306      0      n/a           e7c97de
top-fixes-2      pdu_top     repair   +0.001      0            +0.056       161         0      n/a           e7c97de
top-fixes-2      pdu_top     final    -0.070      -0.25        +0.056       27,135      0      n/a           e7c97de
top-fixes-3      pdu_top     final    +0.188      0            +0.056       27,135      0      473,339       eb755bf
release-1.2      pdu_quad    final    +0.514      0            +0.080       n/a         0      137,278       eb945b3
release-1.2      pdu_top     final    +0.188      0            +0.056       27,135      0      473,339       eb945b3
release-1.2      pdu_quad    eco      +0.113      0            +0.110       n/a         0      146,863       eb945b3
top-rate-1       pdu_top     place    +0.431      0            +0.025       n/a         n/a    n/a           406ad1e
top-rate-1       pdu_top     cts      +0.021      0            +0.101       n/a         n/a    n/a           406ad1e
top-rate-2       pdu_top     place    -0.077      -0.46        +0.026       n/a         n/a    n/a           bce7c11
top-rate-2       pdu_top     cts      -0.573      -20.82       +0.009       n/a         n/a    n/a           bce7c11
top-rate-2       pdu_top     grt      -2.235      -544.27      +0.016       29,519      n/a    n/a           bce7c11
top-rate-2       pdu_top     route    -2.002      -413.35      +0.011       29,023      0      n/a           bce7c11
top-rate-3       pdu_top     place    +0.202      0            +0.028       n/a         n/a    n/a           b4f71e1
top-rate-3       pdu_top     cts      -0.070      -0.31        +0.100       n/a         n/a    n/a           b4f71e1
top-rate-3       pdu_top     grt      -0.365      -18.90       +0.102       20,678      n/a    n/a           b4f71e1
top-rate-3       pdu_top     route    -0.229      -11.07       +0.094       21,520      0      n/a           b4f71e1
top-rate-3       pdu_top     repair   -0.229      -3.02        +0.064       1,421       431    n/a           b4f71e1
top-rate-3       pdu_top     final    -0.107      -1.11        +0.064       27,243      0      n/a           b4f71e1
top-rate-4       pdu_top     place    -1.541      -1.54        +0.028       n/a         n/a    n/a           2b9bddc
top-rate-4       pdu_top     cts      +0.023      0            +0.100       n/a         n/a    n/a           2b9bddc
top-rate-4       pdu_top     grt      -0.355      -3.95        +0.105       30,100      n/a    n/a           2b9bddc
top-rate-4       pdu_top     route    -0.221      -7.19        +0.097       30,113      0      n/a           2b9bddc
top-rate-4       pdu_top     repair   +0.043      0            +0.101       81          0      n/a           2b9bddc
top-rate-4       pdu_top     final    -0.225      -9.81        +0.101       38,570      0      n/a           2b9bddc
top-rate-5       pdu_top     place    -0.334      -5.85        +0.028       n/a         n/a    n/a           trial
top-rate-5       pdu_top     cts      -0.303      -5.58        +0.058       n/a         n/a    n/a           trial
top-rate-5       pdu_top     grt      -1.089      -36.29       +0.101       34,955      n/a    n/a           trial
top-rate-5       pdu_top     route    -1.115      -38.82       +0.091       35,891      0      n/a           trial
top-rate-6       pdu_top     place    +0.172      0            +0.028       n/a         n/a    n/a           trial
top-rate-6       pdu_top     cts      -0.015      -0.02        +0.100       n/a         n/a    n/a           trial
top-rate-7       pdu_top     final    -0.225      -9.81        +0.101       38,570      0      500,523       c30cf37
top-return-1     pdu_top     place    +0.420      0            +0.026       n/a         n/a    n/a           2d8c528
top-return-1     pdu_top     cts      +0.148      0            +0.100       n/a         n/a    n/a           2d8c528
top-return-1     pdu_top     grt      -0.135      -1.77        +0.104       23,237      n/a    n/a           2d8c528
top-return-1     pdu_top     route    -0.303      -4.87        +0.073       23,026      0      n/a           2d8c528
top-return-1     pdu_top     repair   +0.136      0            +0.073       375         0      n/a           2d8c528
top-return-1     pdu_top     final    +0.136      0            +0.051       375         0      486,595       2d8c528
top-return-1b    pdu_top     final    +0.136      0            +0.051       375         0      n/a           543003f
top-return-2     pdu_top     final    +0.136      0            +0.051       375         0      486,595       fe3321e
===============  ==========  =======  ==========  ===========  ===========  ==========  =====  ============  =========

Runs from top-place-fix on are at 8 threads except top-reset (4 threads); the partition rows of that commit come from the same build as the top's.

Rows marked trial come from the RTL trial of ``runs/top-timing-trial.rst``, which did not land (trial a: the reset, tracker and predecode changes; trial c: all of its changes), built on commit 8c8f56f, and, for the runs named ``top-strips-*``, from the floorplan trials of ``runs/top-strips.rst`` on the netlist of 727d2af (a: rows over every strip; n: the north strip in its old rows, 7 threads; f: with a region for the reorder).
Run top-strips is at 8 threads; its stages up to the repair stage are those of commit eef670b, and its final stage, with the router's routed repair, that of 3f77e67.
Run top-strips-2 repeats its repair and final stages with the repair stage of commit 9688b1f, on the same routed layout.

Runs top-balance to top-budgets-2 are recorded in ``runs/top-balance.rst``.
Top-balance repeats the stages of top-strips-2 up to detailed routing unchanged; its rows and those of top-ports-cts are at 8 and 6 threads, top-budgets-1 at 8 and top-budgets-2 at 6.
Top-ports-routed stopped in the second round of its repair stage and has no row; top-ports-cts-2 (the repeat of top-ports-cts in the record) is at 5 and 6 threads, top-chains at 5.

Runs top-rcx to top-rcx-5 are recorded in ``runs/top-rcx.rst``; from top-rcx on, the flow reads the wires with the open extractor, so their figures are not comparable with earlier rows by more than about 0.1 ns; top-rcx-4 is the port-skew step of that record, built from a working tree that landed with top-rcx-5.
Run top-rebuild, recorded in ``runs/top-rebuild.rst``, builds commit 8f1c718 again from an empty build folder at 8 threads and gives the figures of top-rcx-5 at every stage; its area figures are sign-off's cell area.
Runs quad-budgets to top-skew are recorded in ``runs/top-reorder.rst``; top-reorder-2's rows are those of commit 5abd1a1 with the job registers of 8724e12 beside their pins and without the skew margin, and top-reorder-1 is a trial of an earlier state of the reorder change.

From run overflow-read on, every global-route stage reads the congestion report that it writes and gives its total (tracks used above the adjusted capacity) as the overflow; the router itself stops on any overflow above the full capacity, since no stage allows congestion.
Run overflow-read is the build of commit d6e9292, which only added these readings: every slack equals that of top-rebuild.
Runs eco-first, eco-joins and eco-placed are recorded in ``runs/eco-first.rst``, ``runs/eco-joins.rst`` and ``runs/eco-placed.rst``; their stage eco-grt is the ECO stage's incremental global route after placing the new cells, and eco its routed end.
Eco-first and eco-joins ran from working trees that did not land as such (trial), on the frozen layouts of 8f1c718; eco-placed-5 is the last step of eco-placed, whose area is sign-off's cell area.
Run release-1.0, recorded in ``runs/release-1.0.rst``, builds commit bb13823 from a clean clone with ``make signoff`` at 8 threads; its areas are sign-off's cell area.
Runs top-outline-0 to top-outline-3 are recorded in ``runs/top-outline.rst``, on the netlists of release 1.0; top-outline-0 is commit 18ea510 with ``-keep_resize_below_overflow 0`` on the timing-driven placement (marked with an asterisk), and its global-route stage stopped on congestion before it wrote a summary.
The runs of attempt 1 are at 4 threads up to global routing and at 8 from detailed routing, the others at 4 or 8 threads, and each attempt's commit builds its floorplan again byte for byte.
Run release-1.1, recorded in ``runs/release-1.1.rst``, builds commit cbfefa8 from a clean clone with ``make signoff`` at 8 threads; its layouts equal those of release-1.0 byte for byte, and its areas are sign-off's cell area.
Runs top-fixes-1 to top-fixes-3 are recorded in ``runs/top-fixes.rst``; up to its repair stage top-fixes-3 equals top-fixes-2 at every stage, and its final stage is that of commit c13963e with the figures read as from commit eb755bf; its area is sign-off's cell area.
Run release-1.2, recorded in ``runs/release-1.2.rst``, builds commit eb945b3 from a clean clone with ``make signoff`` at 8 threads; its partition layouts equal those of release-1.1 and its top layout that of top-fixes-3, byte for byte, and its areas are sign-off's cell area; from that commit the final stage reads the constraints again after extraction, so the partition's final row reads +0.514 / +0.080 where release-1.1 read +0.455 / +0.104 on the same layout.
Runs top-rate-1 to top-rate-6 are recorded in ``runs/top-rate.rst``; top-rate-1 and top-rate-6 stopped in global routing on congestion before a summary, and the routed repairs of top-rate-2 and top-rate-5 were stopped; top-rate-5 is the RTL of commit 2b9bddc with the return's beat registers loaded whenever free, and top-rate-6 that commit with the return's landing registers among the port registers.
Run top-rate-7, recorded in ``runs/top-rate.rst``, is ``make signoff`` on a clean clone of commit c30cf37 at 8 threads; its top equals top-rate-4 at every stage and its area is sign-off's cell area.
Runs top-return-1 and top-return-1b are recorded in ``runs/top-return.rst``; top-return-1b is the final stage of commit 543003f, with its hole fill, on a copy of top-return-1's build, and top-return-1's area is sign-off's cell area.
Run top-return-2, recorded in ``runs/top-return.rst``, is ``make signoff`` on a clean clone of commit fe3321e at 8 threads; its top equals top-return-1b at every stage and its area is sign-off's cell area.
