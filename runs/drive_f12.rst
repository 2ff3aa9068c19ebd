Drive strength and wire growth in F12
=====================================

Written by ``make drive-report`` (scripts/drive_report.py) from the results of run F12, a rebuild of release 1.0. Extracted timing is 5_3_fillcell.odb with 5_4_eco_routed.spef at SS, before the ECO. Global route is 5_1_grt.odb with the per-layer estimate, and placement is 3_place.odb with the placement estimate and ideal clocks.

Run record
----------

::

    drive_report: 200 worst endpoints at SS, extracted before the ECO from +5.0 ps at chain[3].u_despreader.write_data[1][111]$_DFF_P_/D (+61.5 ps at global route)
    drive_report: global route to extracted, slack mean -18.9, min -58.1, max +10.8 ps, data path mean +18.6, min -18.3, max +62.8 ps, share of the growth in stages driven by x1 or weaker cells 10%
    drive_report: 100 drivers with a stage over 5 ps apart, 30 of them x1 or weaker, 1 added after placement
    drive_report: signal nets over 50 um driven by x1 or weaker cells: 296 of 1878 routed, 312 of 1952 at global route
    drive_report: standard cells floorplan 49944, global placement 49223 (-721), placement repair 50253 (+1030), detailed placement 50253 (+0), clock tree 55361 (+5108), global route 55547 (+186), detailed route and fill 55547 (+0), after the ECO 55547 (+0)
    drive_report: largest growth +32.4 ps at place5492 BUFx5_ASAP7_75t_L, 29.2 to 31.7 fF, 96.5 to 128.9 ps, 93.5 um routed

Endpoints
---------

The worst path to each of the 200 worst extracted endpoints was timed again at global route through the same pins (200 of 200 paths came back with the same pins). The data path runs from the launch clock pin or input port to the endpoint. Figures are in ps, and a change or growth is extracted less global route.

==========================================  =================================
Figure                                      Over the endpoints, ps
==========================================  =================================
Slack at global route                       mean +96.0, min +60.5, max +151.8
Slack extracted                             mean +77.1, min +5.0, max +99.9
Slack change                                mean -18.9, min -58.1, max +10.8
Data path growth                            mean +18.6, min -18.3, max +62.8
Growth in x1 or weaker stages               mean +1.9, min -22.0, max +48.4
Share of the growth in x1 or weaker stages  10%
==========================================  =================================

The 10 worst endpoints (all of them in endpoints.tsv):

======================================================  ==========  ================  ===========  ===============
Endpoint                                                Slack, grt  Slack, extracted  Data growth  In x1 or weaker
======================================================  ==========  ================  ===========  ===============
``chain[3].u_despreader.write_data[1][111]$_DFF_P_/D``  61.5        5.0               +62.8        +48.4
``chain[1].u_despreader.write_data[0][62]$_DFF_P_/D``   66.0        10.9              +57.0        +23.3
``chain[1].u_despreader.write_data[0][59]$_DFF_P_/D``   77.8        26.1              +57.0        +25.3
``chain[1].u_despreader.write_data[0][63]$_DFF_P_/D``   80.5        26.8              +54.0        +23.3
``chain[3].u_despreader.write_data[1][46]$_DFF_P_/D``   60.5        31.4              +25.2        +13.3
``chain[1].u_despreader.write_data[0][30]$_DFF_P_/D``   84.0        34.8              +50.0        +15.2
``chain[1].u_despreader.write_data[0][31]$_DFF_P_/D``   84.7        38.2              +47.0        +13.2
``chain[2].u_despreader.write_data[1][14]$_DFF_P_/D``   60.8        38.6              +15.7        +12.0
``chain[1].u_despreader.write_data[0][61]$_DFF_P_/D``   91.9        38.7              +54.0        +25.3
``chain[1].u_despreader.write_data[0][27]$_DFF_P_/D``   89.7        40.5              +50.0        +17.2
======================================================  ==========  ================  ===========  ===============

Growth by the drive of the stage's cell, over every stage of the paths (a stage that several paths share counts once for each):

============  ======  ==========  =========
Driver        Stages  Growth, ps  Over 5 ps
============  ======  ==========  =========
x1 or weaker  1422    +382.9      81
x2            1522    +1081.4     92
larger        647     +2252.1     138
other         0       +0.0        0
============  ======  ==========  =========

Stages that moved
-----------------

Each driver whose stage (its cell and the wire to the next cell's input) differs by more than 5 ps between global route and extraction on one of the paths, with the delays of the path on which it moved most and the count of the paths through it. Loads are in fF, delays and slack in ps, and the slack is the worst through the driver pin at placement and at global route. The first 40 of 100 drivers are listed, all of them in stages.tsv. Cells are named without ``_ASAP7_75t``, so the last letters give the Vt (R, L, SL), and 'added' marks a driver that placement did not have.

================  ==========  =========  ======  ========  ========  =========  =========  ======  =====  ===========  =========
Driver            Cell        Routed um  Fanout  Load grt  Load ext  Delay grt  Delay ext  Growth  Paths  Slack place  Slack grt
================  ==========  =========  ======  ========  ========  =========  =========  ======  =====  ===========  =========
``place5492/Y``   BUFx5_L     93.5       21      29.2      31.7      96.5       128.9      +32.4   24     146.8        66.0
``_55421_/Y``     OR3x1_R     36.1       2       7.4       10.0      106.3      130.3      +24.0   2      161.7        93.2
``fanout6603/Y``  BUFx2_L     93.7       24      31.0      33.5      125.1      148.2      +23.1   2      155.2        79.9
``_83950_/Y``     NAND2x1_R   33.0       3       7.0       8.2       68.9       92.0       +23.1   1      359.5        127.0
``_56659_/Y``     AO21x1_R    69.4       1       12.0      15.2      120.0      143.0      +23.0   1      151.1        61.5
``fanout6534/Y``  BUFx2_L     65.3       24      28.6      30.3      115.4      137.6      +22.2   5      157.2        74.0
``place4413/Y``   BUFx5_SL    65.1       17      22.4      24.2      68.6       89.0       +20.4   3      141.6        94.7
``fanout6230/Y``  BUFx4f_SL   63.8       24      25.3      27.4      58.3       78.3       +20.0   2      155.6        102.3
``fanout6533/Y``  BUFx2_SL    57.3       24      25.2      26.4      87.7       106.4      +18.7   4      141.8        81.2
``place4446/Y``   BUFx3_SL    68.6       19      23.2      25.0      67.1       85.4       +18.3   4      152.2        90.1
``_56278_/Y``     INVx1_R     67.5       2       13.1      15.8      98.0       115.4      +17.4   6      157.9        60.5
``_49968_/Y``     NAND2x1_R   69.0       2       12.9      14.5      138.0      154.7      +16.7   3      171.7        61.5
``_50309_/Y``     AND2x2_R    0.4        1       0.8       0.6       63.7       79.0       +15.3   4      192.7        110.5
``_55427_/Y``     NAND2x1_R   47.4       4       11.2      12.7      123.0      137.7      +14.7   2      156.7        74.1
``_49196_/Y``     XOR2x2_SL   63.0       3       12.4      17.1      63.2       77.8       +14.6   4      141.9        88.5
``fanout6298/Y``  BUFx3_L     70.3       24      25.3      27.0      80.8       95.4       +14.6   1      145.2        79.2
``fanout6236/Y``  BUFx2_L     48.5       24      29.2      29.6      111.0      124.0      +13.0   10     148.2        100.7
``fanout6477/Y``  BUFx3_SL    77.4       24      25.9      27.3      61.8       74.4       +12.6   1      141.8        106.0
``_47584_/Y``     XNOR2x2_R   3.9        4       3.7       3.3       53.3       65.7       +12.4   5      136.5        71.8
``_50128_/Y``     NAND2x1_SL  10.3       5       5.2       5.2       53.1       65.3       +12.2   1      165.3        99.4
``_51030_/Y``     OR3x1_R     23.6       2       5.5       6.3       76.5       88.3       +11.8   2      189.3        122.0
``fanout6407/Y``  BUFx4f_SL   68.5       24      24.2      26.2      60.0       71.5       +11.5   1      149.3        84.9
``place4366/Y``   BUFx6f_L    76.8       22      25.5      27.0      61.4       72.8       +11.4   2      153.7        100.0
``place6086/Y``   BUFx3_L     93.0       13      25.0      27.8      80.9       92.3       +11.4   4      138.6        83.5
``_50579_/Y``     NAND2x1_R   24.6       2       5.4       6.9       68.8       80.1       +11.3   3      177.1        103.4
``_49185_/Y``     AO21x1_R    0.8        2       1.1       1.0       60.7       71.9       +11.2   7      167.6        83.8
``fanout6463/Y``  BUFx3_SL    71.8       24      26.9      27.6      65.1       76.2       +11.1   14     136.5        71.8
``place5331/Y``   BUFx5_L     43.2       9       12.0      12.0      59.4       70.5       +11.1   4      331.6        106.0
``_77059_/Y``     AO21x1_R    92.8       1       16.1      18.0      155.0      166.0      +11.0   1      167.2        92.3
``_53194_/Y``     AND4x1_R    60.7       1       10.6      12.8      86.0       97.0       +11.0   1      144.3        60.3
``place4086/Y``   BUFx2_L     43.0       1       8.0       11.3      45.0       56.0       +11.0   1      162.4        101.1
``_60337_/Y``     XNOR2x2_R   15.7       6       6.2       6.7       111.1      122.0      +10.9   3      157.2        74.0
``_49782_/Y``     AO21x1_R    0.5        1       0.6       0.5       55.1       65.9       +10.8   7      143.8        66.0
``place4351/Y``   BUFx5_L     71.5       24      25.7      26.0      69.5       80.2       +10.7   3      147.6        87.8
``place4397/Y``   BUFx6f_L    80.9       11      19.8      21.7      57.2       67.7       +10.5   1      149.2        104.3
``_52094_/Y``     AO21x1_R    0.6        1       0.7       0.6       53.9       64.3       +10.4   4      168.0        81.7
``_55026_/Y``     OR3x1_SL    1.2        1       0.7       0.7       41.9       52.2       +10.3   2      155.6        102.3
``place5333/Y``   BUFx5_L     120.0      4       23.9      26.2      87.5       97.7       +10.2   4      331.6        106.0
``_55662_/Y``     AND2x2_SL   88.1       4       17.1      20.1      65.2       75.1       +9.9    1      177.8        91.3
``place5163/Y``   BUFx5_L     11.7       8       7.2       7.4       53.5       63.2       +9.7    13     136.5        71.8
================  ==========  =========  ======  ========  ========  =========  =========  ======  =====  ===========  =========

Signal nets by length and driver
--------------------------------

Nets of type signal (no clock, power or ground) over the whole block, by the length of their routed wire and the drive of their driver. x1 or weaker is xp33, xp5, xp67 and x1, x2 is x1p5 and x2, and other is input ports, SRAMs and undriven nets.

==============  ============  =====  ======  =====  =====
Length          x1 or weaker  x2     Larger  Other  All
==============  ============  =====  ======  =====  =====
under 20 um     31216         15310  1043    751    48320
20 to 50 um     1753          1435   318     338    3844
50 to 100 um    294           847    485     45     1671
over 100 um     2             51     153     1      207
20 um and over  2049          2333   956     384    5722
==============  ============  =====  ======  =====  =====

The same at global route, with the length of each net's global-route guides in 5_1_grt.odb:

==============  ============  =====  ======  =====  =====
Length          x1 or weaker  x2     Larger  Other  All
==============  ============  =====  ======  =====  =====
under 20 um     31033         15252  348     746    47379
20 to 50 um     1920          1450   1001    340    4711
50 to 100 um    309           889    492     48     1738
over 100 um     3             52     158     1      214
20 um and over  2232          2391   1651    389    6663
==============  ============  =====  ======  =====  =====

Cells by stage
--------------

Instances in each stage database. Cells are the standard cells without fill, decap, tap and tie cells, which are counted apart. Buffers include the HB delay cells.

=======================  =====================  =====  =====  =======  =========  ============  =====  ==============
Stage                    Database               Cells  Added  Buffers  Inverters  x1 or weaker  SRAMs  Fill, tap, tie
=======================  =====================  =====  =====  =======  =========  ============  =====  ==============
floorplan                2_floorplan.odb        49944  -      3030     5058       32378         16     3930
global placement         3_3_place_gp.odb       49223  -721   2309     5058       32274         16     3930
placement repair         3_4_place_resized.odb  50253  +1030  3338     5058       32254         16     3930
detailed placement       3_5_place_dp.odb       50253  +0     3338     5058       32254         16     3930
clock tree               4_cts.odb              55361  +5108  7738     5419       33782         16     3930
global route             5_1_grt.odb            55547  +186   7924     5419       33782         16     3930
detailed route and fill  5_3_fillcell.odb       55547  +0     7924     5419       33782         16     74548
after the ECO            5_route.odb            55547  +0     7924     5419       33782         16     74548
=======================  =====================  =====  =====  =======  =========  ============  =====  ==============

Repairs
-------

What each repair step reports in its log.

============  =============================================  =====================  ================================================================================================
Stage         Step                                           Log                    Figures
============  =============================================  =====================  ================================================================================================
placement     buffers from synthesis removed, port buffers   3_3_place_gp.log       3022 removed, 110 input and 41 output buffers
placement     timing-driven global placement, repair_design  3_3_place_gp.log       2 passes, 2124 buffers, 107 resized; after rebuffering 6066 cells created, 3908 removed (+2158)
placement     repair_design                                  3_4_place_resized.log  984 buffers in 288 nets, 1 resized
placement     repair_timing, setup                           3_4_place_resized.log  43 buffers, 377 resized, 3 cloned, 0 buffers removed, 17 pin swaps, WNS 135.225 ps
clock tree    clock gate clones                              4_1_cts.log            347 clones
clock tree    tree buffers and dummy loads                   4_1_cts.log            2185: 1636 built on 449 nets, 4 on long clock wires, 58 for latency, 487 dummy loads
clock tree    leaf driver clones and trim                    4_1_cts.log            18 clones in 2 passes, 0 trim buffers
clock tree    repair_design                                  4_1_cts.log            1000 buffers in 30 nets, 8 resized, after 583 scan_en tree buffers removed
clock tree    repair_timing, setup                           4_1_cts.log            9 buffers, 19 resized, 0 cloned, 0 buffers removed, 0 pin swaps, WNS 91.130 ps
clock tree    repair_timing, hold, first pass                4_1_cts.log            1125 hold buffers, 0 resized, 0 cloned, hold WNS 0.008 ps
clock tree    repair_timing, hold, second pass               4_1_cts.log            1028 hold buffers, 0 resized, 0 cloned, hold WNS 10.009 ps
global route  repair_design                                  5_1_grt.log            0 buffers in 0 nets, 0 resized
global route  repair_timing, setup                           5_1_grt.log            0 buffers, 1 resized, 0 cloned, 0 buffers removed, 0 pin swaps, WNS 60.345 ps
global route  repair_timing, hold                            5_1_grt.log            186 hold buffers, 0 resized, 0 cloned, hold WNS 10.008 ps
ECO           repair_timing, setup, Vt swaps only            5_4_eco_choose.log     nothing to repair
ECO           swaps applied                                  5_4_eco.rpt            3 cells: 2 for slew, 1 for hold, the rest for setup; WNS +5.0 ps before, +5.0 ps extracted again
============  =============================================  =====================  ================================================================================================
