Drive limit
===========

F8 and F10 lost 55.4 ps of setup from global route to the extraction
before the ECO, most of it at two single-strength drivers on long nets
(runs/route.rst, section F8). The flow left such drivers alone: placement
repair ran with a fanout limit and the Liberty's slew and capacitance
limits only, and a path with 60 ps of slack at global route was never
resized. The drive limit of doc/flow.rst (section *Drive limit*) now
bounds the wire capacitance that each size class may keep on the stage's
estimate. This record holds the rebuild of release 1.0 that the analysis
reads and the trials of the limit, all judged at placement, the tree
stage and global route.

F12: release 1.0 rebuilt
------------------------

F12 is ``make eco`` from an empty build folder on a clean checkout of
82f9c3e, on 8 threads, beside the trials below. Its placement, tree and
global-route figures are F10's to the last digit, as runs repeat at a
fixed thread count:

==================================  ===========  ===========
Figure                              F10          F12
==================================  ===========  ===========
Placement WNS                       +125.7 ps    +125.7 ps
Tree WNS, hold, hold cells          +89.7 ps,    +89.7 ps,
                                    +6.9 ps,     +6.9 ps,
                                    2,153        2,153
Tree spread SS                      63.8 ps      63.8 ps
Global-route WNS, hold              +60.3 ps,    +60.3 ps,
                                    +6.5 ps      +6.5 ps
Detailed-route violations           0            0
Extracted WNS, hold before the ECO  +5.0 ps,     +5.0 ps,
                                    -2.0 ps      -2.0 ps
==================================  ===========  ===========

F12's stages ran slower than F10's because the trials shared the
machine: the tree stage took 58 min 55 s against 19 min in F7, and
detailed routing 3 h 33 min at 24.0 GB against 1 h 33 min. Its ECO report
reads as F10's::

    before: setup WNS 4.973 ps and TNS 0.000 ps at SS, hold WNS -2.025 ps at FF, 20 slew and 0 capacitance violations

``make drive-report`` on F12's routed database and its extraction wrote
runs/drive_f12.rst, a generated file that holds the stage table of the
200 worst extracted endpoints against global route, the nets by length
and drive and the cells of each repair step::

    drive_report: global route to extracted, slack mean -18.9, min -58.1, max +10.8 ps, data path mean +18.6, min -18.3, max +62.8 ps, share of the growth in stages driven by x1 or weaker cells 10%
    drive_report: 100 drivers with a stage over 5 ps apart, 30 of them x1 or weaker, 1 added after placement
    drive_report: largest growth +32.4 ps at place5492 BUFx5_ASAP7_75t_L, 29.2 to 31.7 fF, 96.5 to 128.9 ps, 93.5 um routed

Two things follow from it, and the second changes the plan:

* The worst endpoint lost 48.4 of its 62.8 ps of data-path growth in x1
  stages, as F8's record said, and its x1 drivers (``_56659_`` AO21x1 on
  69.4 um, ``_49968_`` NAND2x1 on 69.0 um) are over their limit by a
  factor of three. The drive limit acts on them.
* Over all 200 paths only 10% of the growth sits in x1 stages. The most
  is in x2 and larger drivers, above all the fanout buffers of placement
  repair (``place*``, ``fanout*``: BUFx2 to BUFx6 with 17 to 24 loads on 57
  to 94 um of wire). A BUFx5 gains only about 2 ps from its 2.5 fF of
  extra load, so most of their 10 to 32 ps comes from the wire's own
  delay, which the estimate reads short (runs/correlation.rst, the
  fanout-35 net and its vias). The drive limit upsizes or buffers the x2
  ones, but a long high-fanout net from a strong buffer stays within it.
  A limit on the wire delay of such nets, or a shorter span for fanout
  repair, is the next change to judge.

The cells that each step added, from the same report: placement repair
+1,030 (984 buffers from repair_design, 43 from setup repair, 3 clones),
the tree stage +5,108 (347 gate clones, 2,185 tree buffers and dummy
loads, 417 more scan_en buffers, 2,153 hold buffers, 9 setup buffers),
global route +186 hold buffers, and the ECO none (three Vt swaps). The
tree stage's log figures add up to about 21 cells more than the
difference of its databases (+5,108), which we have not traced.

Drivers over the limit in 1.0
-----------------------------

Counted on F12's placed and global-route databases with each stage's own
estimate, the signal nets whose wire capacitance exceeds the limit of
their driver's size class (x1 4.0, x2 7.7, x3 11.3, larger 17.5 fF):

=====  ==============  ======================  ======================
Class  Drivers at      Over the limit at       Over the limit at
       placement       placement               global route
=====  ==============  ======================  ======================
x1     32,254          1,521                   1,707
x2     17,006          979                     1,116
x3     539             223                     244
x4+    454             40                      71
=====  ==============  ======================  ======================

So 1.0 leaves about 3,100 drivers over the limit at global route, 1,700
of them x1 cells, which are the drivers that F8's worst path lost its
setup at.

Trials D1 to D4
---------------

Each trial takes the floorplan of F12 and runs placement, the tree stage
and global route on 4 threads, with the global-route margin at 60 ps.
D1 and D3 hold the limits of doc/flow.rst, set for 10 ps a stage. D2 and
D4 hold looser limits, set for 15 ps a stage (x1 6.0, x2 11.6, x3 17.0,
larger 26.3 fF), to see what the tighter limits cost.

D1 and D2 (commit 406a67f) took the timer's clock flag to find the clock
nets. The timer flags no net behind a clock gate as a clock, so the limit
buffered the gated clocks of the station table and the sweep array at
placement, behind ICGx1 cells that have no larger size. The tree stage
then spread clk over 132.6 ps at SS in D1 and 74.9 ps in D2 (63.8 ps in
F12), and we stopped both at global route. Commit dfa6bb6 traces the clock
network from the clock ports through buffers, inverters and clock gates
instead. D3 and D4 reuse the global placement of D1, since the limit first
acts in the resizing step, and commit 0588070 fixes a stop of the tree
stage on an unconnected output while tracing.

The limit at each stage, as the flow's log prints it:

=================================  ===============  ===============
Step                               D3 (10 ps)       D4 (15 ps)
=================================  ===============  ===============
Placement, resized                 2,556            1,107
Placement, nets buffered           546              135
Tree stage, resized                279              98
Tree stage, nets buffered          44               6
=================================  ===============  ===============

Drivers over the 10 ps limits on the placed database (after legalization,
which moves cells and so lengthens a few wires again):

=====  ===============  ===============  ===============
Class  F12              D3               D4
=====  ===============  ===============  ===============
x1     1,521            33               794
x2     979              47               917
x3     223              14               395
x4+    40               6                148
=====  ===============  ===============  ===============

The tree stage held its figures, with the same trim:

==============================  ===========  ===========  ===========
Figure                          F12          D3           D4
==============================  ===========  ===========  ===========
Placement WNS                   +125.7 ps    +128.3 ps    +129.5 ps
Placed cells, area              54,183,      54,851,      54,330,
                                8,385 um2    8,571 um2    8,425 um2
Tree WNS                        +89.7 ps     +93.0 ps     +90.5 ps
Tree hold at FF, hold cells     +6.9 ps,     +8.4 ps,     +7.8 ps,
                                2,153        2,103        2,129
Tree spread SS, FF              63.8, 44.0   68.2, 49.2   67.4, 48.1
Cells, area after the tree      56,716,      57,461,      56,940,
                                8,935 um2    9,121 um2    8,983 um2
==============================  ===========  ===========  ===========

D3's limit costs 745 cells and 2.1% of cell area after the tree against
F12, D4's 224 cells and 0.5%. Both spreads are under the 80 ps target and
4 and 3 ps over the tree stage's own 66 ps limit, which keeps 14 ps of the
target for routing.

Global route in D3
------------------

D3's global route stage ran its own repairs and wrote its metrics, and
the drive-limit hook after them then stopped::

    drive_limit: global_route pass 1, 551 drivers over their limit, 389 resized, 162 without a larger size
    drive_limit: global_route pass 2, 205 drivers over their limit, 6 resized, 199 without a larger size
    drive_limit: global_route pass 3, 201 drivers over their limit, 0 resized, 201 without a larger size
    [ERROR EST-0104] inconsistent parasitics state

The net repair that buffers the remaining nets needs a consistent routed
estimate after the resizing, which the hook did not give it. The hook is
out of the flow until it runs the resizing inside an incremental global
route. The stage's own figures, before the hook:

===================================  ===========  ===========
Figure at global route               F12          D3
===================================  ===========  ===========
WNS at SS                            +60.3 ps     +60.7 ps
Hold at FF, hold cells added         +6.5 ps,     +10.0 ps,
                                     186          274
Overflow, usage                      0, 25.8%     0, 26.0%
Cells, cell area                     59,477,      60,290,
                                     9,383 um2    9,572 um2
Drivers over the limit               3,138        551
===================================  ===========  ===========

F12's count is ours on its database (a session of its own on the
global-route estimate), D3's the hook's own count, so the two were not
made by the same code. D3 has no global-route database, and neither
trial was routed. D4 stopped in the same way. What is still to run: the
hook inside an incremental global route, a routed trial with
``make check-rc`` and ``make stage-margins`` on it, and then the margins
and the closure run.
