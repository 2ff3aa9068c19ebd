Sounder flow notes
==================

The sounder is the first block taken through our flow in ASAP7. It is one
flat block at 1.0 GHz with sixteen ``fakeram_256x64`` SRAMs in a 6:1 strip
and about 56,000 routed standard cells, and it runs on OpenROAD-flow-scripts with
our own hooks, and make drives each stage (``make tech synth floorplan
place cts grt route final``, then ``make signoff``). Run F2 took it to GDS
on 8 threads, and sign-off on F2 ends SIGNOFF OPEN (runs/route.rst). This
note records what the block showed of the flow, for the next block's
set-up.

Figures are from F2 unless another run is named. F2 started from the P3
placement (commit cfca69a) and ran the clock tree and later stages of
commit c7a6b38.

Run time and memory
-------------------

Every OpenROAD step ran on 8 threads (``NUM_CORES=8``, the log's
``Using 8 thread(s)``). Synthesis to placement are the P3 logs that F2
started from, and the clock tree onward are F2's own. Times are wall clock
and memory is the peak that ORFS prints for each step.

==================  ====================================  ===========  ===========
Stage               ORFS steps                            Time         Peak memory
==================  ====================================  ===========  ===========
synthesis           1_1 canonicalize, 1_2 yosys, 1_synth  1 min 43 s   791 MB
floorplan           2_1 to 2_4                            1 min 11 s   994 MB
placement           3_1 to 3_5                            8 min 12 s   1,574 MB
clock tree          4_1                                   6 min 25 s   1,896 MB
global route        5_1                                   4 min 51 s   2,467 MB
detailed route      5_2, 5_3 fill cells                   1 h 56 min   23,609 MB
final               6_1 fill and merge, 6_report          4 min 10 s   2,620 MB
total                                                     2 h 23 min
==================  ====================================  ===========  ===========

Detailed route is most of the time and all of the memory. It kept about
7.4 of its 8 threads busy (51,336 s of processor time). Global placement
took 3 min 43 s of the placement stage, at about 2.2 threads, and Yosys
runs on one thread. A machine of 47 GB cannot hold two detailed routes of
this size at once, and F1's route had to be stopped to free its 23 GB for
F2.

Technology set-up
-----------------

``make tech`` runs flow/make_tech.sh, which builds build/tech/asap7 from the
installed kit ($FLOW_HOME/platforms/asap7) whenever the script or one of
the kit files it reads changes. Every kit file is linked unchanged except
the ones below, which are written anew. Nothing of the kit is copied into
the repository.

==================  ==================================================================
File                Change against the kit
==================  ==================================================================
config.mk           includes the kit's, then fixes routing to M2 to M7 and clock
                    routing to M4 to M7, and points at the three files below
make_tracks.tcl     the kit's, without the Pad layer's tracks
fastroute.tcl       signals on M2 to M7, clocks on M4 to M7, 25% of M2 to M7 taken
                    off as layer adjustment, written out in place of the kit's
                    variables
setRC.tcl           the kit's per-layer values, plus resistance on M8 and M9 from the
                    extraction rules, and the clock wire estimated on M5
==================  ==================================================================

The layer range and the adjustment equal the kit's defaults, but the kit
sets them with ``?=``, so a design setting could widen them. Ours are fixed,
and the Pad layer has no tracks, so no stage can route above M7. The other
changes add pessimism, with one exception. The clock estimate on M5 has
less resistance than the kit's clock average (19.3 against 51.4 ohm/um) and
more capacitance (0.172 against 0.145 fF/um). It was taken because the
tree is routed on M4 to M7, and it affects estimates only, never sign-off,
which extracts.

Power analysis needs the resistance of M8 and M9, which the kit leaves out
(PSM-0021). M8 and M9 carry the power straps (flow/pdn.tcl) and no signal.

Cell lists
----------

The lists in flow/cells/ are patterns, one per line. Only dont_use.txt
reaches the tools, as DONT_USE_CELLS for synthesis and every OpenROAD step.
The others name what the flow itself places, and the cell check reads
them. The tree stage's buffers are set again in flow/cts.mk
(``CTS_BUF_LIST``, ``CTS_TRIM_BUFFER``), so a change to clock_tree.txt must
be made there too.

===============  ===============================================================
List             Contents
===============  ===============================================================
dont_use.txt     cells that synthesis and repair must not use
clock_tree.txt   buffers and the clock gate that the tree stage places
hold_buffer.txt  cells that hold repair may place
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
``*xp*_ASAP7*``              gives as easing congestion. It also covers the HB delay cells and
                             the FILLERxp5 fill cells
``SDF*``                     the kit's bar. Scan flops come only from flow/scan_swap.tcl after the
                             floorplan, which puts the SDFH of the same size and Vt in place of
                             each DFFHQN
``ICG*``                     the kit's bar. The only gate is the ICGx1 of the ``clock_gate``
                             wrapper, and the tree stage clones it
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
synthesis (P3)       51,048                      17.7%
placement (P3)       55,046 with taps            11.9%
final (F2)           59,693 with taps, 70,498    11.2%
                     fill cells apart
===================  ==========================  ==========

Per-layer RC
------------

``make rc-fit`` fits flow/layer_rc.tcl, a generated file, to an OpenRCX
extraction of the block.

#. scripts/extract_rc.tcl walks every routed net of F2's 5_route.odb for
   its length per layer and its vias per cut layer, and then extracts it
   with the kit's rcx_patterns.rules into a SPEF (build/rc/block). The
   walk comes first, because ``extract_parasitics`` drops the router's
   patches from the database.
#. scripts/grt_layers.tcl reads the lengths per layer of the global-route
   estimate from 5_1_grt.odb.
#. scripts/fit_rc.py fits capacitance per layer on the global-route lengths
   and resistance per layer on the routed ones, over 56,440 nets. A layer
   with under 1% of the routed length (and at least 100 um), or whose fit
   comes out negative, keeps the kit's value.

=====  ==========  ==========  =========  =========  ===========  ===========
Layer  Routed um   Global      C fitted   C kit      R fitted     R kit
                   route um    fF/um      fF/um      ohm/um       ohm/um
=====  ==========  ==========  =========  =========  ===========  ===========
M2     101,954     186,330     0.139      0.185      29.7         46.2
M3     139,825     132,406     0.182      0.154      31.3         36.3
M4     101,263     83,567      0.184      0.189      18.0         20.3
M5     33,814      33,363      0.158      0.172      19.0         19.3
M6     51,642      50,886      0.168      0.176      11.9         11.9
M7     2,442       2,413       kit        0.147      kit          12.5
=====  ==========  ==========  =========  =========  ===========  ===========

M1 carries no signal wire, and M7 too little for a fit. The global-route
estimate puts 83% more wire on M2 than the router does, which is why M2's
fitted capacitance per um is low.

``make check-rc`` compares the global-route estimate with the extraction
against the two correlation targets. In F2 the stages read the kit's values
(the set-up of commit c7a6b38), and the fitted file was not yet read by any
stage. We ran the comparison with both.

===================================  ===============  ===============  ========
Figure at global route               Kit values       Fitted values    Target
===================================  ===============  ===============  ========
worst 200 endpoints within 25 ps     179              176              200
mean endpoint difference (grt        -10.6 ps         +4.7 ps
minus extracted)
nets over 20 um within 10% of C      53.7%            53.2%            95%
median C ratio (grt over extracted)  1.024            0.987
5th to 95th percentile of C ratio    0.847 to 1.444   0.786 to 1.352
===================================  ===============  ===============  ========

The fit centres the estimate but does not narrow its spread. Even on the
routed lengths, per-layer values put only 60.4% of the nets over 20 um
within 10% of their extracted capacitance (fit log of ``make rc-fit``), so
no per-layer table can reach the 95% bar on this block. The spread is in
the estimate's lengths and in what a per-layer value leaves out, not in
the values. The kit column was run with scripts/correlation.py on the same
F2 databases and extraction, with ``--rc build/tech/asap7/setRC.tcl`` as
F2 read it.

Stage setup margins
-------------------

Each of placement, clock tree and global route keeps a setup margin in
flow/margins.txt, such that the stage's WNS at the slow corner less its
margin never exceeds the extracted WNS. ``make stage-margins`` reads the
WNS of each stage from the flow's own metrics (3_5_place_dp.json,
4_cts_summary.rpt, 5_1_grt.json) and the extracted WNS from sign-off's
report.json, and ``make stage-margins-bad`` must see it fail on
tests/cases/margins_bad.txt.

=========================  ===========  ===========  ==========  ==========
Stage                      Margin       F1           F2          C runs
=========================  ===========  ===========  ==========  ==========
placement (P3)             100 ps       +84.5 ps     +84.5 ps    +84.5 ps
clock tree                 30 ps        +38.8 ps     +9.4 ps     +7.5 to
                                                                 +38.8 ps
global route               15 ps        +5.7 ps      +1.3 ps     not run
extracted                               not reached  -0.9 ps     not run
=========================  ===========  ===========  ==========  ==========

F2 meets every margin. Placement, tree and global route less their
margins give -15.5, -20.6 and -13.7 ps, all below -0.9 ps. The margins were set
from F2 itself, each above the drop that F2 showed (85.4, 10.3 and 2.1 ps),
so F2 alone cannot test them.

F1 is the second piece of evidence and it speaks against the clock-tree
margin. F1's tree (the C4 settings) fell by 33.1 ps to global route, more
than the 30 ps margin. Its detailed route was stopped, so F1 has no
extracted WNS. Had extraction cost it about what it cost F2 (2.1 ps),
F1's extracted WNS would be near +3.6 ps, below its tree's WNS less the
margin (+8.8 ps), and the clock-tree margin would have failed. The
C runs of runs/cts_round2.rst on the same placement spread the tree's WNS
over 31 ps with its settings alone. The clock-tree margin therefore rests
on the kept settings, and a next block should start from a wider one. In
F2 no stage repaired to its margin, and the margins were only checked.

Hold was repaired with a 10 ps margin at the tree and at global route. F2
ended global route at +10.0 ps and extraction at +2.0 ps, so detailed
route and extraction took 8 ps of that margin.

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
  flow/post_resize.tcl sets it again. The SE net that the squaring
  array's gate clones share was left unbuffered after the tree stage, most
  likely for the same reason (not yet confirmed), and is F2's open slew
  miss of 1.03 ns.
* A dont-use list given with its newlines is read as one pattern
  (STA-0122, C0 and the first start of C1), so no cell was barred. The
  Makefile now joins the list with spaces.
* The stock tree pads the register tree to match the clock gates' pins
  (C0 to C3, 357 ps of setup skew). Cloning every gate over 32 registers at
  the centre of its share (flow/cts_gates.tcl) took it to 271 ps, and our
  trim after the tree (flow/cts_skew.tcl) brought the spread to 80.0 ps at
  the placement estimate.
* The clones of one gate share its enable net, whose slew gave C2's setup
  miss of -14.2 ps. The tree hook runs ``repair_design`` ahead of setup
  repair.
* Hold buffers pile up on scan inputs between flops under different clock
  gates (8,007 of C4's 9,568). Stitching the chains again in tree order
  after the tree (flow/scan_order.tcl) brought them to 746 of 1,747 in C8,
  at 25% more scan wire.
* The ICGx1 that drives each SRAM clock pin slows by 2.2 times from FF to
  SS while the tree slows by 1.66, so an SRAM offset set at FF shrinks at
  SS. The offset is set at FF, where the SRAM hold is at stake.
* The HB delay cells fall under the kit's ``*xp*`` bar. The tree hook
  frees them for hold repair, yet repair chose only BUFx2 in C4 to C6
  and C8.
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

Not shown yet
-------------

* An ECO after detailed route, which F2's -0.9 ps needs.
* The plan's clock trunk to a centre root. The stock tree with our trim
  stands in its place, and F2's spread is 89.2 ps at SS against 80 ps.
* Stages that read the fitted RC, and stages that repair to their margins.
* The LEF and Liberty hand-off views.
