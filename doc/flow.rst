Sounder flow notes
==================

The sounder is the first block taken through our flow in ASAP7. It is one
flat block at 1.0 GHz with sixteen ``fakeram_256x64`` SRAMs in a 6:1 strip
and about 55,500 standard cells after the clock tree (F8), and it runs on
OpenROAD-flow-scripts with our own hooks. Make drives each stage (``make
tech synth floorplan place cts grt route eco final``), then ``make views``
and ``make signoff``. This note records what the block showed of the flow,
for the next block's set-up.

Every figure names its run. The runs are listed in runs/README.rst and
recorded in runs/route.rst.

* F8 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  commit 92159e9 at STATIONS = 14. Sign-off passed every check but the
  comparison with the views then committed (F7's), and our own checks all
  passed but stage-margins (global route) and correlation.
* F3, F4 and F7 are the earlier closure runs (commits 1fb4fa8, 1192577
  and d19c7da), and F5 the tree-stage slew analysis.
* F2 is the routed run of commit c7a6b38's flow on the P3 placement at
  STATIONS = 16.

Run time and memory
-------------------

Every OpenROAD step runs on 8 threads (``THREADS`` in the Makefile,
``NUM_CORES`` for ORFS, the log's ``Using 8 thread(s)``), and runs repeat
exactly at that count: F8 and a second clean checkout beside it gave the
same placement, tree and global-route databases, byte for byte. Times are
wall clock and memory is the peak that ORFS prints for each step
(``make stage-times``). F7 ran alone on the machine. F8 shared it with
that second run up to detailed routing, which made its stages slower
(2 h 53 min in all, 1 h 57 min in detailed routing), so F7's times are
the ones to plan with.

==============  ====================================  ===  ============  ===========  ========
Stage           ORFS steps                            Run  Time          Peak memory  CPU/wall
==============  ====================================  ===  ============  ===========  ========
synthesis       1_1 canonicalize, 1_2 yosys, 1_synth  F7   1 min 22 s    788 MB       1.0
floorplan       2_1 to 2_4                            F7   0 min 58 s    985 MB       1.1
placement       3_1 to 3_5                            F7   6 min 31 s    1,562 MB     2.0
clock tree      4_1 with our hooks                    F7   19 min 16 s   2,030 MB     1.3
global route    5_1                                   F7   6 min 09 s    2,362 MB     4.4
detailed route  5_2, 5_3 fill cells                   F7   1 h 39 min    23,344 MB    7.5
final           6_1 fill and merge, 6_report          F7   3 min 10 s    2,635 MB     1.3
==============  ====================================  ===  ============  ===========  ========

F7 took 2 h 17 min over these stages, 2 h 22 min to GDS with the ECO
(about 3 min in three sessions, which F7's logs did not time), and about
40 min more for sign-off and our own checks. Detailed route is most of the
time and all of the memory, and it is the only stage that keeps its
8 threads busy. Yosys runs on one thread. A machine of 47 GB cannot hold
two detailed routes of this size at once, so a second run must reach
detailed routing only once the first has left it. The tree stage has
doubled since F4 (10 min) with the clone passes and the clock-wire
estimate, which time the whole tree again after each pass.

Technology set-up
-----------------

``make tech`` runs flow/make_tech.sh, which builds build/tech/asap7 from the
installed kit ($FLOW_HOME/platforms/asap7) and from flow/layer_rc.tcl
whenever the script, one of the kit files it reads or the fitted RC
changes. Every kit file is linked unchanged except the ones below, which
are written anew. Nothing of the kit is copied into the repository. The
Makefile hands the built folder to ORFS as ``PLATFORM_DIR`` on its command
line.

==================  ==================================================================
File                Change against the kit
==================  ==================================================================
config.mk           includes the kit's, then fixes routing to M2 to M7 and clock
                    routing to M4 to M7, and points at the three files below
make_tracks.tcl     the kit's, without the Pad layer's tracks
fastroute.tcl       signals on M2 to M7, clocks on M4 to M7, 25% of M2 to M7 taken
                    off as layer adjustment, written out in place of the kit's
                    variables
setRC.tcl           the kit's per-layer and per-via values, overwritten by the fitted
                    values of flow/layer_rc.tcl (M1 to M7, V1 to V6 and the signal
                    wire average), resistance on M8 and M9 from the extraction
                    rules, and the clock wire estimated on M5 with the fitted M5
                    values
cut_rc.tcl          the kit's via resistances in ohms, set on the database's cut
                    layers before every extraction in the flow
==================  ==================================================================

The layer range and the adjustment equal the kit's defaults, but the kit
sets them with ``?=``, so a design setting could widen them. Ours are fixed,
and the Pad layer has no tracks, so no stage can route above M7.

The fitted RC does not tighten the kit everywhere. It lowers M2 from
0.185 to 0.156 fF/um and from 46.2 to 31.0 ohm/um, and the clock estimate
on M5 has less resistance than the kit's clock average (18.2 against
51.4 ohm/um) and more capacitance (0.171 against 0.145 fF/um). The clock
wire takes M5 because the tree is routed on M4 to M7, and the fitted clock
average counts the leaf vias of short clock nets. These values steer
placement, the tree and the repairs up to global route. The ECO and
sign-off time the block on its extraction.

``set_layer_rc -via`` writes its value into the technology's cut layer,
and every database written after it keeps that value. OpenRCX takes the
via resistance from there. The fitted via values count the estimate's
vias, of which the router lays two to three times as many, so an
extraction that kept them would overstate the routed resistance; up to
release 1.2 the ECO's extractions and our own extraction for the fit did
(V1 to V3 at 24.6, 31.4 and 37.7 ohm). Sign-off sets the kit's values on
the cut layers before it extracts. cut_rc.tcl does the same, directly on
the database and in ohms, because ``set_layer_rc`` scales by the Liberty's
units, which a session without Liberty lacks. flow/eco_extract.tcl,
flow/eco_apply.tcl, scripts/extract_rc.tcl and the final stage's
extraction (flow/final_report.tcl, as ``PRE_FINAL_REPORT_TCL``) source it
first. On F15's routed database our extraction then gives each net the
resistance of sign-off's (net6369: 4,786 ohm in both, 6,676 ohm before),
and on the same database (run E4) the ECO read the setup slack at SS and
the hold slack at FF that sign-off read: +57.211 and +0.493 ps.

Power analysis needs the resistance of M8 and M9, which the kit leaves out
(PSM-0021). M8 and M9 carry the power straps (flow/pdn.tcl) and no signal.
make_tech.sh stops when flow/layer_rc.tcl is missing, so that no build
falls back to the kit's values unnoticed.

Cell lists
----------

The lists in flow/cells/ are patterns, one per line. Only dont_use.txt
reaches the tools, as DONT_USE_CELLS for synthesis and every OpenROAD step.
The others name what the flow itself places, and the cell check reads
them. The tree stage's cells are set again in flow/cts.mk
(``CTS_BUF_LIST``, ``CTS_TRIM_BUFFER``, ``CTS_SRAM_GATE``), and the hold
cells in flow/cts_hold.tcl, so a change to clock_tree.txt or
hold_buffer.txt must be made there too.

===============  ===============================================================
List             Contents
===============  ===============================================================
dont_use.txt     cells that synthesis and repair must not use
clock_tree.txt   buffers (LVT, and SLVT BUFx8 and BUFx12) and the clock gates
                 (ICGx1, ICGx3) that the tree stage places
hold_buffer.txt  cells that hold repair may place (BUFx2 and the LVT HB cells)
tie.txt          tie cells
tap.txt          the tap cell of the stock ASAP7 tap script
scan.txt         the SDFH scan flops that the scan swap places
vt.txt           the Vt classes, with at most 28% of instances in SLVT
macros.txt       the SRAM
fill.txt         fill and decap cells, left out of the Vt shares
===============  ===============================================================

===========================  ======================================================================
Dont-use entry               Reason
===========================  ======================================================================
``*x1p*_ASAP7*``,            the kit's own bar on the fractional-drive cells, which its config
``*xp*_ASAP7*``              gives as easing congestion. It also covers the HB delay cells, which
                             the tree stage frees for one hold pass, and the FILLERxp5 fill cells
``SDF*``                     the kit's bar. Scan flops come only from flow/scan_swap.tcl after the
                             floorplan, which puts the SDFH of the same size and Vt in place of
                             each DFFHQN
``ICG*``                     the kit's bar. The gates are the ICGx1 of the ``clock_gate``
                             wrapper, which the tree stage clones, and the ICGx3 that it puts in
                             place of each SRAM's gate
``DFFHQx4_ASAP7*``           a flop with a Q output, while SDFH has only QN, so the swap has no
                             twin for it
``DFFL*``                    falling-edge flops, which the swap does not map (the design uses
                             rising edges only)
``DFFASRHQNx1_ASAP7*``       asynchronous set and reset, which no scan flop of the kit has. The
                             RTL uses synchronous reset for that reason
``DHL*``, ``DLL*``           latches, which have no scan twin and would leave registers out of
                             full scan
===========================  ======================================================================

The swap stops with an error on any flop or latch that it cannot map, so a
gap in the list fails at the floorplan rather than in sign-off.

scripts/check_cells.py holds a netlist or database to the lists. Every cell
must fall in a Vt class, none may match dont_use.txt unless a placed-by-flow
list (clock tree, hold buffer, tie, tap, scan) names it, fill cells are
counted apart, and the SLVT share must stay within its limit. Make runs it
after synthesis, after placement and on the final database, and
``make check-cells-bad`` must see it fail on tests/cases/cells_bad.v
(a NAND2xp5 and a DFFHQx4).

===================  ==========================  ==========
Database             Standard cells              SLVT share
===================  ==========================  ==========
synthesis (F3)       49,939                      18.3%
placement (F3)       54,040 with taps            12.1%
synthesis (P3)       51,048                      17.7%
placement (P3)       55,046 with taps            11.9%
final (F2)           59,693 with taps, 70,498    11.2%
                     fill cells apart
===================  ==========================  ==========

Per-layer RC
------------

``make rc-fit`` fits flow/layer_rc.tcl, a generated file, to an OpenRCX
extraction of a routed run, and ``make tech`` writes it into setRC.tcl.
The committed values were fitted on F15's routed database (whose wires
are F13's), with the kit's cut resistances.

#. scripts/extract_rc.tcl walks every routed net of 5_route.odb for its
   length per layer and its vias per cut layer, sets the kit's cut
   resistances (cut_rc.tcl) and then extracts it with the kit's
   rcx_patterns.rules into a SPEF (build/rc/block). The walk comes first,
   because ``extract_parasitics`` drops the router's patches from the
   database.
#. scripts/grt_layers.tcl reads the lengths per layer and the vias per cut
   layer of the global-route estimate from 5_1_grt.odb.
#. scripts/fit_rc.py fits capacitance per layer, and resistance per layer
   and per via, on the estimate's own lengths and vias of the signal nets
   over 20 um (5,127 nets in F15). The signal wire average is fitted on the
   routed lengths of every signal net. A layer with under 1% of the length
   (and at least 100 um), a cut layer with under 100 vias, or a fit that
   comes out negative keeps the kit's value.

=====  ==========  ==========  =========  =========  ===========  ===========
Layer  Routed um   Global      C fitted   C kit      R fitted     R kit
                   route um    fF/um      fF/um      ohm/um       ohm/um
=====  ==========  ==========  =========  =========  ===========  ===========
M2     100,367     183,826     0.156      0.185      31.0         46.2
M3     137,848     131,010     0.173      0.154      37.5         36.3
M4     97,662      80,223      0.187      0.189      18.9         20.3
M5     33,470      33,165      0.171      0.172      18.2         19.3
M6     48,679      48,177      0.171      0.176      11.1         11.9
M7     2,794       2,768       0.163      0.147      11.6         12.5
=====  ==========  ==========  =========  =========  ===========  ===========

=====  ============  ============  ==========  ==========
Cut    Routed vias   Global        R fitted    R kit
                     route vias    ohm         ohm
=====  ============  ============  ==========  ==========
V1     169,641       373,411       21.0        17.2
V2     359,310       158,658       19.6        17.2
V3     82,944        24,468        26.3        17.2
V4     15,219        9,483         1.9         11.8
V5     5,505         3,711         1.1         11.8
V6     486           305           18.7        8.2
=====  ============  ============  ==========  ==========

M1 carries no signal wire. The per-via values are fitted together with the
per-layer ones on the estimate's own counts, so they are the estimate's
terms and not the cuts' resistance: V4 and V5 come out far below the kit's
11.8 ohm, which the layers' values take up. On the routed lengths and vias
the same fit gives the kit's values back (17.5 to 17.7 ohm on V1 to V3,
12.2 on V4 and V5), since the extraction takes them. The nets are limited
to those over 20 um because the estimate draws each pin to the centre of
its gcell (0.57 um) on M2, so short nets carry 32% more length than
routed, and the excess is on M2. Fitted on every net, M2 came out at
0.139 fF/um on F2 and long M2 nets read 14% light. The resistance is
fitted on the estimate's own vias because the router lays 2.3 times its
V2 and 3.3 times its V3, while the estimate counts 2.2 V1 per routed V1.

The previous values, fitted on F3 with the flow's own via values in the
extraction, and these were both timed with scripts/correlation.py against
sign-off's slow-corner extraction of two layouts that share one global
route (runs/correlation.rst, section Cut resistance). These are figures on
the layouts that the fit was taken from.

===================================  ===========  ===========  ===========  ========
Global route against                 F3's fit     F15's fit    F15's fit    Target
                                     on F15       on F15       on E4
===================================  ===========  ===========  ===========  ========
worst 200 endpoints within 25 ps     189          190          194          200
mean endpoint difference             -3.9 ps      -1.5 ps      -1.2 ps
nets over 20 um within 10% of C      57.0%        57.2%        57.2%        95%
===================================  ===========  ===========  ===========  ========

``make check-rc`` times the global-route database with the per-layer RC
and the routed database with its extraction, against the two correlation
targets, against sign-off's slow-corner extraction of the final
database. Differences are global route minus extracted. The three sets
below were the first fits, compared on F2's databases and our own
extraction of F2 with scripts/correlation.py (runs/correlation.rst). F2's
stages read the kit's values, and the first fit was taken on every net.

===================================  ===============  ===============  ===============  ========
Figure at global route               Kit values       First fit        Fit on F2        Target
===================================  ===============  ===============  ===============  ========
worst 200 endpoints within 25 ps     179              176              183              200
mean endpoint difference             -10.6 ps         +4.7 ps          -4.1 ps
nets over 20 um within 10% of C      53.7%            53.2%            54.7%            95%
median C ratio (grt over extracted)  1.024            0.987            1.011
5th to 95th percentile of C ratio    0.847 to 1.444   0.786 to 1.352   0.814 to 1.383
===================================  ===============  ===============  ===============  ========

We tried three changes on F2's extraction (runs/correlation.rst, section
Attempts). A re-route of F2's global route with its own settings moved the
figures by two endpoints and one point, which is the noise of a re-route.

#. Capacitance fitted only on the nets that the target counts (kept).
   184 of 200 and 54.7%.
#. M2 derated to 0.5 in global routing, to move the estimate's wire from
   M2 to M4. M4 then matched but M6 went 17% over, and the figures stayed
   at 175 of 200 and 52.4%. Not kept.
#. Resistance per via fitted on the estimate's vias (kept). With the
   first change, 183 of 200 and 54.7%, and the mean endpoint difference
   moved to the pessimistic side.

``make rc-split`` writes the error of each net over 20 um as a length term
and a unit term. On F2 the estimate's lengths alone put 95.9% of these
nets within 10%, and the capacitance per unit length alone 55.1%. The
spread lies in the capacitance per length, which the extraction ties to
each wire's neighbours. The most isolated wires read a quarter below their
layer's value and the most crowded ones a tenth above it. The spaced clock
rule is not in the estimate either, and the 60 clock nets over 20 um
extract 23% below their layer values. A per-net correction by track
demand, tried as a diagnostic, reached 64.2% of the nets and 178
endpoints. No per-layer table reaches the 95% bar on this layout, and
both targets stay open (signoff/pending).

Drive limit
-----------

The global-route estimate reads the wire capacitance of a net to within
a few tens of percent, and what that error costs depends on the driver.
A stage moves by the driver's delay slope plus the next stage's share of
its slew slope for each femtofarad that the estimate misses. At SS an x1
cell has slopes of about 5 and 11 ps/fF, and the next stage takes about a
quarter of a slew change (0.24 ps/ps, the 90th percentile of the cells),
so an x1 stage moves by up to 10 ps/fF. F8's worst path lost 23 and 19 ps
at a NAND2x1 and an AO21x1 whose long nets extracted 1.6 and 3.2 fF over
their estimate.

We bound each stage's share of the error at 10 ps, so that a path with
two long stages stays inside the 25 ps of the endpoint target, for a wire
capacitance that extracts 25% over its estimate. With the committed
per-layer RC, the 5th percentile of the estimate over the extraction is
0.814 on the nets over 20 um (F2), so the estimate reads at most 23%
light on 95% of them. The limit of each size class is then the budget
over the error and the class's stage slope (90th percentile of its
cells), as ``make drive-rule`` computes from the SS Liberty of the cells
the flow may use and the signal wire of flow/layer_rc.tcl:

.. include:: drive_rule.inc

The length limit is the wire limit at the estimate's average 0.176 fF/um,
and the slews are at the wire limit plus 1.5 fF of pins, with a 40 ps
input. An x1 cell may keep 4.0 fF, about 23 um.

The limit is off in the flow. ``DRIVE_WIRE_LIMIT`` in flow/place.mk is
empty, and no routed run has been made with it. Set to the four wire
limits, it makes flow/drive_limit.tcl hold every driver to its class
after repair_design at placement and after repair_design in the tree
stage, each on that stage's estimate. A third point, after the global
route stage's own repairs, ran as a hook in trial D3 (flow/post_grt.tcl
at commit 0588070) and stopped with EST-0104 (inconsistent parasitics
state) when it buffered a net after resizing on the routed estimate.

A driver over its limit goes to the smallest larger size of the
same cell and Vt whose limit holds the wire. Where no larger size holds
it, the net is buffered by the resizer's net repair at the length whose
wire fits the driver's limit. Tie cells, hold cells and the clock network
are left alone. The clock network is traced from the clock ports through
buffers, inverters and clock gates, because the timer flags no net behind
a clock gate as a clock, and the first trial buffered those nets
(runs/drive.rst).

Stage setup margins
-------------------

Each of placement, clock tree and global route keeps a setup margin in
flow/margins.txt, such that the stage's WNS at the slow corner less its
margin never exceeds the extracted WNS before the ECO. The Makefile reads
the file and each stage repairs setup at SS to its margin.

* Placement repairs to 135 ps in flow/post_resize.tcl
  (``PLACE_SETUP_MARGIN``).
* The tree stage repairs to 90 ps in flow/cts_repair.tcl
  (``CTS_SETUP_MARGIN``).
* Global route repairs to 60 ps through ORFS's ``SETUP_SLACK_MARGIN``.

``make stage-margins`` reads the WNS of each stage from the flow's own
metrics (3_5_place_dp.json, 4_cts_summary.rpt, 5_1_grt.json) and the
extracted WNS before the ECO from 5_4_eco.rpt, and prints the ECO's gain
and sign-off's WNS beside it. ``make stage-margins-bad`` must see it fail on
tests/cases/margins_bad.txt and on tests/cases/eco_bad.rpt, an ECO report
whose ECO recovered 452 ps. An earlier version compared with sign-off's
WNS after the ECO and so passed F3's global route, which had lost 44 ps to
the extraction.

Each margin is the largest loss from its stage to the extraction before
the ECO seen in the closure runs, rounded up to 5 ps. Placement and the
tree stage were set from F3 (130.4 and 85.3 ps). Global route was set
from F3's 44.4 ps at first, and F8 lost 55.4 ps there: one path from the
group sums to the despreader's write data runs through two weak drivers on
long nets (NAND2x1 and AO21x1), whose routed wires carry 12% and 27% more
capacitance than the estimate, and its data path grew by 62 ps. With
45 ps ``make stage-margins`` failed F8 by 10.4 ps, so the margin is now
60 ps. On F8's placement the global route stage repairs the same single
endpoint at 45 and at 60 ps and writes the same database, and F10, the
clean build of the flow at 60 ps, passed the check with F8's layout.

=============  ======  ===========  ===========  ===========  ===========  ==============
Stage          Margin  F3 WNS       F4 WNS       F7 WNS       F8 WNS       F8 WNS less
                                                                           its margin
=============  ======  ===========  ===========  ===========  ===========  ==============
placement      135 ps  +103.6 ps    +133.7 ps    +125.7 ps    +125.7 ps    -9.3 ps
clock tree     90 ps   +58.5 ps     +91.7 ps     +88.4 ps     +89.7 ps     -0.3 ps
global route   60 ps   +17.6 ps     +56.9 ps     +45.1 ps     +60.3 ps     +0.3 ps
extracted              -26.8 ps     +35.9 ps     +12.7 ps     +5.0 ps
=============  ======  ===========  ===========  ===========  ===========  ==============

The loss from global route to the extraction was 44.4, 21.0, 32.4 and
55.4 ps in F3, F4, F7 and F8, so it varies by more than the spread
between the margins' runs, and the correlation target at global route
stays open (signoff/pending). Sign-off's own extraction read +16.5 ps on
F8 after the ECO, 11.5 ps better than the flow's.

Hold is repaired at FF with a 10 ps margin at the tree and at global
route, and the SRAM inputs with 15 ps more through a pin uncertainty of
23 ps on the SRAM clock pins that only the flow's SDC carries. The
registers behind the functional inputs take the same 23 ps, because the
input-port hold paths lost most in extraction (F5b: -1.2 ps at FF on
``tone_data[62]``). F8 ended the tree at +6.9 ps, global route at
+6.5 ps and sign-off at +2.2 ps, with the SRAM inputs at least +18.6 ps
(F4: +6.7, +9.8, +4.9 and +12.0 ps). F3 ended the tree stage at +9.5 ps and global route at +10.0 ps,
with 284 more hold cells at global route. F2 ended global route at
+10.0 ps and extraction at +2.0 ps, so detailed route and extraction took
8 ps of that margin.

Clock tree
----------

The tree stage is flow/cts.mk with our hooks before the builder
(flow/cts.tcl) and after it (flow/cts_repair.tcl).

#. Every clock gate over 32 registers is split into clones at the centre
   of their share (flow/cts_gates.tcl, 347 clones in F3), and each SRAM's
   gate is swapped to an ICGx8DC. The ICGx3 of F3 to F5 gave the SRAM
   clock pins 54 to 66 ps at TT in F5's routed block.
#. The stock builder buffers the west pin's net to a root at the centre
   and grows a balanced tree of SLVT BUFx12 and BUFx8, with clusters of 24
   sinks and 40 um.
#. The trim (flow/cts_skew.tcl) moves each register group more than 15 ps
   from the median at SS onto a tap of the tree up to 60 um away. It then
   moves each SRAM's gate onto a tap that clocks the SRAM 20 ps ahead of
   its channel at FF, and no more than 66 ps ahead of the latest register
   at SS. In F3 three passes moved 24, 10 and 4 groups and no trim buffer
   was added.
#. Each leaf net whose worst register or SRAM pin is over 38 ps at SS in
   the clock-wire estimate is split between its driver and a copy of the
   driver at the far sinks, at the same level of the tree
   (flow/cts_clone.tcl), before the trim and again after it. The trim's
   own moves are held to the same 38 ps on register and SRAM pins. The
   placement estimate times leaf clock nets with the signal wire, so the
   stage puts a clock wire of 0.030 kohm/um and 0.210 fF/um in its place
   for these decisions, fitted on F5's routed pins at TT
   (runs/clock_slew.rst).
#. The scan chains are stitched again in an order that follows the tree
   (flow/scan_order.tcl).
#. The scan_en tree that placement built is removed and built again over
   every SE pin, clones included, with the case analysis lifted. In F3,
   903 buffers were removed and ``repair_design`` inserted 1,009 on 29
   nets.
#. Setup is repaired to the stage's margin at SS, and hold at FF
   (flow/cts_hold.tcl), first with the HB cells free up to zero slack and
   then with BUFx2 up to the 10 ps margin. F3 took 239 cells in the first
   pass and 865 in the second.

``make cts-slew`` then times every clk and clk_mac pin of the tree
stage's database at SS, TT and FF in the same clock-wire estimate, lists
each pin over 40 ps, and fails at TT, which stops ``make route`` before
detailed routing. Every F5 pin under 40.4 ps in this estimate routed at
55 ps or less, against sign-off's 60 ps at TT. ``make cts-slew-bad`` moves
one register 150 um along the strip and must fail.

The SRAM passes of the trim end when every SRAM is inside its window, when
a pass keeps no move, or when the SRAM nets repeat an earlier pass, at
most CTS_SRAM_PASSES. A move that does not bring its SRAM nearer its
window, or that makes the latest register later, goes back, and
4_cts_sram_window.rpt lists each SRAM against its window with what is
left outside.

Each variant of the tree was first built by the builder alone on the P3
placement (runs/cts_round3.rst, section Tree experiments). Most of the
insertion delay is padding, six or seven buffers (150 to 180 ps) that
match the free registers to the gated ones. What we kept:

* SLVT tree buffers took 43 ps off the median at SS and 20 ps off the
  spread against the LVT ones of F2.
* An ICGx3 into each SRAM clock pin takes 81 ps less than an ICGx1 at SS
  and 36 ps less at FF. With ICGx1 the SRAM branches were the latest gated
  branches, so the builder padded everything else to them.
* Taps up to 60 um away let three late groups at the west end move, which
  found no earlier tap within 30 um in C5.

What we tried and left out:

* Our own trunk from the west pin to a root at the centre with four taps
  (flow/cts_trunk.tcl). The builder then balances the gated branches
  against nothing, and the spread rose to 184 ps at SS, while the median
  fell by 33 ps only, because the builder already buffers the pin's net to
  a centre root. Two full stage runs with the trunk (T1, T2) were stopped
  in the scan re-order. The trunk stays behind ``CTS_TRUNK_STEP``, which
  is 0.
* LVT BUFx16f and BUFx12 with clusters of 30 sinks and 60 um, which gave
  an 82 ps spread at SS against 56 ps with the SLVT buffers.

Figures of the whole stage from 4_cts_summary.rpt, setup at SS and hold
at FF with the 10 ps hold margin:

=====================  ===========  =========  =====  ===================  ==============  ============
Run                    Setup WNS    Hold       Hold   Insertion SS min /   Spread SS, FF   SRAM offset
                       (ps)         (ps)       cells  mean / max (ps)      (ps)            FF (ps)
=====================  ===========  =========  =====  ===================  ==============  ============
C8 (F2's tree, 16)     +9.4         +8.4       1,747  491 / 543 / 571      80.0, 67.9      23.7 to 38.8
C7 (placed at 14)      +38.3        +9.0       1,082  376 / 420 / 448      71.5, 58.0      16.2 to 27.3
F3                     +58.5        +9.5       1,104  375 / 419 / 446      71.0, 58.0      16.2 to 27.4
F7                     +88.4        +7.7       2,752  407 / 441 / 483      76.6, 53.8      -43.9 to 18.7
F8                     +89.7        +6.9       2,153  397 / 435 / 461      63.8, 44.0      11.5 to 21.7
=====================  ===========  =========  =====  ===================  ==============  ============

The spread is measured at the placement estimate, and the routed spread
is the figure that counts (``make clock-skew``). F2's tree read 80.0 ps
at the tree stage and 89.2 ps routed, F7's 76.6 and 83.6 ps, and F8's
63.8 and 65.2 ps at SS (44.0 and 51.4 ps at FF).

ECO after detailed route
------------------------

``make eco`` runs between the route and final stages, on the router's
5_3_fillcell.odb, so a rerun always starts from the router's database and
never from an earlier ECO. It runs three sessions.

#. flow/eco_extract.tcl extracts the routed database in a session of its
   own, because ``extract_parasitics`` drops the router's patches from the
   database it works on.
#. flow/eco.tcl reads that SPEF at both corners and the functional SDC and
   chooses the swaps: setup by ``repair_timing -sequence vt_swap`` to zero
   slack, each pin over its slew limit at SS by the fastest flavour of its
   driver, each SRAM clocked too early at SS by slower clock buffers (see
   below), and each hold miss at FF by one cell a flavour slower on its
   path, nearest the endpoint, whose output keeps 30 ps of setup slack
   (``ECO_HOLD_SETUP_ROOM``). A hold swap that lowers the setup WNS below
   zero is undone. A swap may only give a cell that the cell check accepts.
   The swaps go to 5_4_eco_swaps.txt and the session's database is thrown
   away, because the resizer needs the incremental global router and
   ending it replaces the detailed wires of every net that it touched.
#. flow/eco_apply.tcl reads the routed database again and applies the
   list with ``swapMaster``, after checking that both masters have the
   same size and pins. It stops when the router's DRC report is missing or
   not empty, and when any signal net with two or more pins has no wire
   (flow/check_wires.tcl). It then writes 5_4_eco.odb, extracts and times
   it again, and appends to 5_4_eco.rpt. The final stage takes 5_4_eco.odb
   as 5_route.odb.

The tree stage sets each SRAM's clock from its estimate of the tree, and
that estimate reads the short SRAM branches later, against the registers,
than they route. F13's tree stage put every SRAM at most 66 ps before the
latest register at SS (spread 67.3 ps), and the routed layout read up to
82.4 ps. So the ECO times every clk sink on the routed parasitics at SS.
For each SRAM more than 75 ps (``ECO_SRAM_SPREAD``) before the latest
register, the clock buffers above its gate are tried one flavour slower
(SLVT to LVT adds 4 to 7 ps at SS), nearest the gate first. A swap is kept
only if the SRAM gains, no register ends later than the latest one did,
setup WNS at SS loses less than 1 ps and hold at every SRAM's inputs at FF
keeps 5 ps (``ECO_SRAM_HOLD``). The passes end when no SRAM is outside or a
pass keeps nothing. The clock gate itself stays an ICGx8DC in LVT, because
the scan flush has a model of that flavour only. The ECO's extraction is
sign-off's (see Technology set-up), so the 5 ps left of the 80 ps target
cover only what differs between the two timings, which read F13's spread
at 82.8 and 82.4 ps even before the cut resistances were aligned. Each
buffer that the step slows moves clocks that the global-route estimate
does not see, so it slows no more than the target needs.

On F13's routed database, with the cut resistances aligned (E4), the
step slowed 4 buffers from SLVT to LVT and took the SRAMs from 82.4 to
73.0 ps before the latest register at SS. Setup at SS went from +56.5 to
+57.2 ps, hold at FF stayed at +0.5 ps with no hold swap, and the 3 slew
misses took one swap. Sign-off's timing of the result read the same
setup and hold slack.

On F3's routed database (E1, runs/cts_round4.rst) the ECO swapped ten
cells and took setup from -26.8 to +6.8 ps, hold at FF from -6.6 to
+0.3 ps and the slew misses from 17 to 0, with no net left without a wire.
F3's own ECO, which ended the incremental router in the same database, had
left five nets without wires, and ``make check-wires`` fails on that
database. Moves that need routing are left to the stages before, because
an incremental detailed route of this block did not converge (see the
traps below).

Traps and fixes
---------------

The run records in runs/ give the tool's lines, and the comments in
flow/ the reason at each fix.

* scan_en timed as functional data (P1, -409.3 ps). The flow's SDC left
  scan_en free, so it was timed at 1 GHz into 12,171 enable pins. One SDC
  (constraints/sounder.sdc) is now read with each mode's variables, and
  ``set_case_analysis`` holds scan_en at 0 in func and 1 in shift.
* Repair skips a constant net (P2). ``repair_design`` leaves a net under
  case analysis alone, so scan_en kept one driver and a slew of about
  239 ns. flow/pre_resize.tcl lifts the case analysis during repair and
  flow/post_resize.tcl sets it again. The gate clones of the tree stage
  then joined their gate's SE net far from its buffers, which was F2's
  open slew miss of 1.03 ns. The tree stage now rebuilds the scan_en tree
  over every SE pin with the case analysis lifted (flow/cts_repair.tcl).
* A dont-use list given with its newlines is read as one pattern
  (STA-0122, C0 and the first start of C1), so no cell was barred. The
  Makefile now joins the list with spaces.
* The stock tree pads the register tree to match the clock gates' pins
  (C0 to C3, 357 ps of setup skew). Cloning every gate over 32 registers at
  the centre of its share (flow/cts_gates.tcl) took it to 271 ps, and our
  trim after the tree (flow/cts_skew.tcl) brought the spread to 80.0 ps at
  the placement estimate in C8 and 71.0 ps in F3.
* The clones of one gate share its enable net, whose slew gave C2's setup
  miss of -14.2 ps. The tree hook runs ``repair_design`` ahead of setup
  repair.
* Hold buffers pile up on scan inputs between flops under different clock
  gates (8,007 of C4's 9,568). Stitching the chains again in tree order
  after the tree (flow/scan_order.tcl) brought them to 746 of 1,747 in C8,
  at 25% more scan wire.
* The ICGx1 that drove each SRAM clock pin slowed by 2.2 times from FF to
  SS while the tree slowed by about 1.6, so an SRAM offset set at FF shrank
  at SS. Each SRAM gate is now an ICGx3, which scales with the tree.
* Two trim moves in one pass closed a loop in the tree. Two leaf buffers
  picked in the same pass each took a net below the other, and the scan
  re-order, which walks each flop's clock path up to the pin, never ended
  (T1, T2). The trim now refuses a tap below the group when it picks and
  again before each move, and flow/scan_order.tcl stops with an error on
  a clock path over 100 levels.
* Buffer pruning hid the HB cells from hold repair. While pruning is on,
  hold repair takes its buffer from the lowest-leakage Vt class alone,
  which is RVT here, and the RVT HB cells stay barred, so repair chose only
  BUFx2 in C4 to C6 and C8. flow/cts_hold.tcl lifts pruning for a first
  pass with the LVT HB cells free, and BUFx2 takes the last 10 ps. C7
  ended with 1,082 hold cells where C8 had 1,747.
* The FILLERxp5 fill cells match ``*xp*`` too, so the cell check first
  failed on F2's final database. Fill cells now have their own list.
* pdngen puts the V6 and V8 cuts of its via arrays closer than the spacing
  rules allow. flow/pdn.tcl gives both an explicit cut pitch.
* The stock macro halos halve the 8 um channel rows between facing SRAMs.
  The halos are 0, the rows run from macro edge to macro edge, and a hard
  blockage covers the sliver between macro backs (flow/floorplan.tcl).
* The stock synthesis mapping misses 1 GHz on this design. Synthesis runs
  with an empty adder map and without the ABC pass inside synth
  (flow/config.mk).
* Port budgets count from the built tree. The stock repair inside the tree
  stage is skipped, and the hook reads the functional SDC again after the
  tree before it repairs.
* The SDC's ``set_load`` is timed wrongly until the SPEF is read again, so
  our own timing scripts read the SDC after the parasitics and the SPEF a
  second time (scripts/load_corner.tcl).
* F1's detailed route did not converge in 1 h 55 min (8 violations between
  signal wires and the grid's via stacks on M1 and M3), and was stopped.
  F2, whose tree had 1,747 hold buffers against F1's 9,568, converged in
  1 h 56 min. The cause of F1's last violations was not analysed.
* The ECO's incremental detailed route did not converge. After buffer and
  size changes on F2's routed database it left 4,665 and then 4,477
  violations in its first two iterations, most of them metal spacing on
  M1 and M2, and was stopped after 1 h 43 min at about 24 GB. The ECO now
  swaps Vt only and needs no routing.
* ``write_timing_model`` ends each output arc at the port's driver and
  leaves out the wire from there to the pin. On F2, where the placer had
  pulled some drivers towards their logic, ``make check-views`` found the
  arcs of ``scan_out[0]``, ``[1]``, ``[4]`` and ``[7]`` 6.9 to 16.6 ps
  earlier than flat timing, against 5 ps allowed. flow/port_buffers.tcl
  now moves each output's driver to the core edge at its pin after global
  placement (41 drivers in F3). No routed run with it has been checked yet.
* ``write_timing_model`` also counts the clock port's driving cell into
  every arc, and with several corners loaded it gave the fast view the slow
  clock-to-output. The views are written from constraints/views.sdc, which
  skips ``set_driving_cell``, one corner a session.
* Ending the incremental global router after a Vt swap replaced the
  detailed wires of the swapped cells' nets by guides, and nothing routed
  them again (F3: five open nets at routing, LVS and parasitics). The ECO
  now chooses its swaps in a session that is thrown away and applies them
  to a fresh copy of the routed database.
* A path object from ``find_timing_paths`` does not survive a cell swap:
  the ECO's first hold pass crashed on one (SIGSEGV) and, before that,
  printed a setup WNS of -996 ps. Paths are now read by name before any
  swap.
* A pin's clock uncertainty replaces the clock's instead of adding to it,
  so the flow's SRAM hold uncertainty is the clock's 8 ps plus 15 ps.
* ``get_property slack_max`` on a clock-tree pin crashed OpenROAD; the ECO
  reads it on data outputs only.
* Tcl's stdout is a pipe under ORFS, so the lines that our hooks print
  reached the log only when the buffer filled, and a stage that hung
  showed an old log. flow/cts.tcl sets line buffering.

Not shown yet
-------------

* The plan's clock trunk to a centre root. The stock tree with our trim
  stands in its place.
* An ECO that needs more than Vt swaps. The flow has no way to add or
  resize cells after detailed route, so hold misses that no slower flavour
  can cover go back to the tree and global-route stages.
* A global-route estimate within the correlation targets (see Per-layer
  RC).
* A routed run with the drive limit. The limit is judged at placement,
  the tree stage and global route so far (runs/drive.rst), and the stage
  margins still come from the runs without it.
