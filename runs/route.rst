Routed runs
===========

F1 and F2 take the P3 placement (commit cfca69a) through the clock tree,
global route and detailed route in make's flow. Figures are at the slow
corner for setup and at the fast corner for hold, with the stage's 10 ps
hold margin in the flow. Sign-off figures are extracted, in every mode and
corner.

F1: the first tree through routing
----------------------------------

F1 took P3 through the clock-tree stage of commit 6bffc53 (the C2 settings
with ``repair_design`` ahead of setup repair), global route and detailed
route on 8 threads. The tree stage gave +38.8 ps of setup at the slow
corner and +6.3 ps of hold at the fast corner with 9,568 hold buffers
(63,442 cells without taps). Global route closed without overflow (24%
of the derated resources used), repaired 507 hold endpoints with 513
buffers and ended at +5.7 ps of setup and +10.0 ps of hold.

Detailed route did not converge in the time we gave it::

    iteration   0   21,892 violations   25 min
    iteration   1    2,913              33 min
    iteration   2    1,812              23 min
    iteration   3       74              15 min
    iteration   4        8              14 min
    iteration   5        8               1 min

We stopped it in iteration 6, after 1 h 55 min, to free its 23 GB for F2,
so F1 wrote no routed database. The eight that were left are shorts and
spacing misses on M1 and M3 between signal wires and the VDD and VSS via
stacks of the grid (report of iteration 5).

F2: the trimmed tree through sign-off
-------------------------------------

F2 took the same P3 placement through the stage of commit c7a6b38 (run C8
of runs/cts_round2.rst: trim, SRAM offset and scan order), then global
route, detailed route, fill, the final views and GDS, on 8 threads. The
clock-tree stage repeated C8 exactly: +9.4 ps of setup, +8.4 ps of hold,
1,747 hold buffers and 55,625 cells without taps.

Global route closed without overflow (24.5% of the derated resources
used)::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0046] Found 144 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 154 hold buffers.
    globalroute__timing__setup__ws: 1.28064

Detailed route converged in 1 h 56 min, peak 24 GB::

    iteration   0   22,538 violations   24 min
    iteration   1    3,259              34 min
    iteration   2    2,264              28 min
    iteration   3       39              17 min
    iteration   4        1               3 min
    iteration   5        1               0 min
    iteration   6        0               6 min

Antenna checks found no violation after global and detailed route. The
final database has 55,772 standard cells without taps (59,693 with them)
and 9,443 um2 of standard-cell area, 8% more than at placement.

Sign-off of F2
--------------

``make signoff`` on the F2 database ran sign-off in both modes at the SS,
TT and FF corners and then our own checks. Sign-off ends SIGNOFF OPEN,
with three checks failing, all of them listed in signoff/pending::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 61 pins over; worst u_sweep.u_array_gate.u_icg_clone361/SE 1.031 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000855 ns (at least 0), chain[2].u_group_sum.sum_i[1]$_DFFE_PP_/QN
            to chain[2].u_despreader.write_data[1][76]$_DFF_P_/D; 1 of 25761 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 65.414 ps (at most 60), u_sweep.request_stream[4]$_DFF_P_/CLK; 6 of 12046 pins over
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: ... cell_area_um2=9442.7 wire_length_um=4.3094e+05 power_mw=56.298 period_ns=1
             setup_slack_ns=-0.000855 hold_slack_ns=0.001966 ...

Power on the workload is 56.3 mW, 38.2 mW of it in the SRAMs, and the
static drop is 0.98% (6.9 mV). Sign-off's own clock_skew_ns figure is
66.5 ps, over registers, and port_skew_ns 23.9 ps.

A first run also failed ``record``, because runs/signoff.csv did not
exist yet. The run recorded here wrote it (``SIGNOFF_ARGS=--record``)::

    SIGNOFF OPEN sounder (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 66 of the die's 328 windows, as
sign-off draws them, and the IR drop is static with the supplies ideal
at the M9 pin shapes.

Causes:

* Scan-enable slew. Each clock gate clone takes its gate's SE net, so the
  clones of the squaring array's gate all hang on the one SE net of that
  gate, and 51 of the 61 pins over are those SE pins. The tree stage's
  ``repair_design`` left that net unbuffered, most likely because the
  functional SDC holds scan_en at 0 (not yet confirmed). The clone step
  has to buffer the SE nets itself.
* Setup. The miss is 0.9 ps on one despreader write-data path, the same
  group of paths that lost margin when the SRAM offset was tightened
  (runs/cts_round2.rst). It is small enough for an ECO on the routed
  database, which the flow does not have yet.
* Clock-pin slew. Six register clock pins, the worst
  ``u_sweep.request_stream[4]``, see up to 65.4 ps at TT. Their leaf
  nets have not been read yet.
* Clock spread. Our own check reads 89.2 ps at SS over every clk sink,
  66.5 ps without the SRAMs, and 77.2 ps at FF. The SRAMs are the
  earliest sinks at SS, 32 to 48 ps ahead of their channel at FF::

      clock_skew: clk slow insertion min 456.2 mean 510.7 max 545.4 ps over 12005 sinks (16 SRAMs)
      clock_skew: clk slow spread 89.2 ps, earliest chain[3].u_ram_p0_h0.u_mem/clk,
                  latest chain[3].u_group_sum.sum_i[0]$_DFFE_PP_/CLK
      clock_skew: FAIL clk spread 89.2 ps at the slow corner exceeds 80 ps

  The trim of the tree stage held 80.0 ps at the placement estimate.
  Why the SRAM branches (an ICGx1 into each SRAM pin) came out earlier
  against the rest after routing has not been analysed.
* Correlation at global route. Against the extraction, 176 of the 200
  worst setup endpoints lie within 25 ps and 53.2% of the 5,841 nets over
  20 um within 10% of their capacitance (median ratio 0.99, 5th to 95th
  percentile 0.79 to 1.35). That is with the RC fitted to this same
  extraction (flow/layer_rc.tcl), so the spread is in the estimate's
  lengths, not in the per-layer values.

Our own checks on F2:

=====================  ======  =====================================================
Check                  Result  Figure
=====================  ======  =====================================================
check_cells            pass    55,772 cells without taps, SLVT 11.2%
check_floorplan        pass    58.8% as defined, utilisation_pct 76.0%, centre 65.1%
clock_skew             miss    89.2 ps at SS, 77.2 ps at FF
sram_hold              pass    worst +2.0 ps at chain[2].u_ram_p1_h1 wd_in[25]
stage_margins          pass    placement +84.5, clock tree +9.4, global route +1.3 ps
correlation            miss    176 of 200 endpoints, 53.2% of nets
scan_flush             pass    8 chains, 12,046 scan flops, final netlist
xcheck                 pass    four-state run on the RTL
=====================  ======  =====================================================

Each check's bad input also failed as it should.

==============================  ==============  ==============
Figure                          F1              F2
==============================  ==============  ==============
Hold buffers at the tree        9,568           1,747
Setup WNS at global route       +5.7 ps         +1.3 ps
Cells at global route (taps)    67,885          59,709
Detailed route                  stopped at 8    0 violations
                                after 1 h 55    in 1 h 56
Extracted setup WNS             not reached     -0.9 ps
Extracted hold WNS              not reached     +2.0 ps
==============================  ==============  ==============

Not run or not checked: an ECO after routing, the resets after a scan
shift, capture-mode scan, and IR drop with real bump positions.

F3: the closure run
-------------------

F3 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit 1fb4fa8 (STATIONS = 14, fitted RC, stage
margins, SLVT tree with ICGx3 SRAM gates, scan_en tree rebuilt, ECO), on 8
threads. A second build from a clean checkout of e408001 gave the same
3_place, 4_cts and 5_1_grt databases bit for bit (sha1 5ed5ca29, d6712fc8,
eaf5c965), so the flow repeats exactly at this thread count.

===================  =========  ========  ==========  =========================
Stage                Setup WNS  Hold      Hold cells  Other
===================  =========  ========  ==========  =========================
placement            +103.6 ps  not run   0           54,040 cells with taps
clock tree           +58.5 ps   +9.5 ps   1,104       spread 71.0 ps SS, 58.0 FF
global route         +17.6 ps   +10.0     284         0 overflow, 58,008 cells
detailed route       not read   not read              0 violations, 1 h 48 min,
                                                      24.8 GB
extracted, pre-ECO   -26.8 ps   -6.6 ps               TNS -51.3 ps
after the ECO        +20.5 ps   -3.2 ps               sign-off, every corner
===================  =========  ========  ==========  =========================

Detailed routing converged (19,770, 2,600, 1,661, 35, 2 and 0 violations).
Extraction took 44 ps of setup off the global-route figure, against 2 ps
in F2, and the ECO's two Vt swaps (``_49969_`` OA21x2 and ``place4421``
BUFx5 to SLVT) brought setup back to +20.5 ps at SS.

Sign-off ended SIGNOFF FAIL (22 passed; failed routing, lvs, parasitics,
slack; open clocks, electrical)::

    fail opens: 5 of 54768 signal nets open: _18125_ (_50106_/A on M1 ... does not reach _50099_/A), net4412, net4417 ...
    fail hold/func/FF: -0.003224 ns, chain[2].u_despreader.write_data[0][21]$_DFF_P_/QN to chain[2].u_ram_p0_h0.u_mem/wd_in[21]; 5 of 24620 endpoints miss
    fail slew/func/TT: 102.45 ps (at most 60), chain[3].u_group_sum.sum_i[0]$_DFFE_PP_/CLK; 15 of 11492 pins over
    fail slew/func/SS: 8 pins over; worst place5835/A 0.3275 ns (at most 0.32)

The five open nets are exactly the nets of the two swapped cells. The ECO
starts and ends an incremental global route around the swap (without it
the swap crashes in the global router's callback), and ending it replaces
the wires of the dirtied nets with guides only. The ECO must route those
nets again, or swap without the global router; neither was run. The hold
misses are SRAM write-data inputs at FF, 3 ps short after hold repair at
global route, with the SRAM offset at 20 ps. The clock-pin slew comes from
leaf groups that the trim moved onto taps up to 60 um away. The scan-enable
slew of F2 (1.03 ns on 61 pins) is gone; 8 pins on repair buffers sit 7.5 ps
over 0.32 ns.

Our own checks: 13 passed, 2 open, 2 failed. clock_skew 83.2 ps at SS (65.1
without SRAMs) and 60.8 ps at FF; sram_hold worst -6.6 ps at
``chain[1].u_ram_p0_h1.u_mem/wd_in[35]`` (own SPEF, pre-ECO hold figure);
stage_margins fails on the clock tree (58.5 less 30 exceeds the extracted
20.5 by 8.0 ps: the tree stage ended far above its margin and global route
took 41 ps); correlation 171 of 200 and 52.3%; check_views passed at SS and
FF with the output drivers at their pins; check_floorplan on the routed
database puts the centre column at 63.5% (north bands 48.6 to 58.9%).
Power 57.7 mW on the workload (38.2 mW in the SRAMs), static drop 1.24%
(8.7 mV), utilisation_pct 74.8%, 9,100 um2 of cells.

F4: the second closure run
--------------------------

F4 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit 1192577, with the second round's changes
(runs/cts_round4.rst): the ECO that swaps on a fresh routed database, the
trim's slew guard, 23 ps of hold uncertainty on the SRAM clock pins in the
flow's SDC, the SRAM floor at the latest register less 66 ps, the spaced
rule on the trunk only, a fanout limit of 24 in placement repair, and the
margins 135, 90 and 45 ps set from F3. Before its sign-off step the
checkout was fast-forwarded to commit c72ed8f, which removes the five
pending rows that the new ECO and hold repair were expected to clear, adds
the record of the trials, and changes no stage that was still to run. The flow took 2 h 16 min from
synthesis to GDS and sign-off with our own checks about 45 min more.

It ends SIGNOFF OPEN, with clocks the only open check::

    OPEN  clocks       14 of 16 items passed, 608 s
    SIGNOFF OPEN sounder (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clocks slew/func/TT fail 93.412 ps (at most 60), chain[1].u_group_sum.sum_i[0]$_DFFE_PP_/CLK; 10 of 11492 pins over

===========================  ==================  ==================  ==================
Figure                       F3                  F4                  Source
===========================  ==================  ==================  ==================
Placement WNS                +103.6 ps           +133.7 ps           3_5_place_dp.json
Tree WNS, hold               +58.5, +9.5 ps      +91.7, +6.7 ps      4_cts_summary.rpt
Hold cells at the tree       1,104               1,841               4_cts_summary.rpt
Global-route WNS, hold       +17.6, +10.0 ps     +56.9, +9.8 ps      5_1_grt.json
Overflow                     0                   0                   5_1_grt.log
Router violations            0 (1 h 48 min)      0 (1 h 42 min,      5_route_drc.rpt
                                                 22.9 GB)
Extracted WNS before the     -26.8 ps            +35.9 ps            5_4_eco.rpt
ECO, hold at FF              -6.6 ps             +4.6 ps
ECO                          2 swaps, 5 nets     nothing to repair   5_4_eco.rpt
                             lost their wires
Setup at SS (sign-off)       +20.5 ps            +50.2 ps            report.json
Hold at FF (sign-off)        -3.2 ps, 5 SRAM     +4.9 ps             report.json
                             inputs
Max slew at SS               8 pins over         0 over (worst       report.json
                                                 291 ps of 320)
Clock-pin slew at TT         102.5 ps, 15 pins   93.4 ps, 10 pins    report.json
clk spread at SS, FF         83.2, 60.8 ps       69.6, 59.3 ps       make clock-skew
SRAM hold at FF              -6.6 ps (own SPEF)  +12.0 ps            make sram-hold
Correlation at global route  171 of 200, 52.3%   192 of 200, 53.5%   make check-rc
Placed cells (sign-off)      54,087              55,152              report.json
Cell area, utilisation_pct   9,100 um2, 74.8%    9,203 um2, 75.1%    report.json
Power, IR drop               57.7 mW, 1.24%      57.7 mW, 1.65%      report.json
===========================  ==================  ==================  ==================

The extraction before the ECO read 21 ps less than global route, where F3
lost 44 ps, and the ECO found nothing to repair. Every stage kept its
margin against that extraction::

    stage_margins: extracted WNS before the ECO 35.9 ps, ECO gain +0.0 ps (5_4_eco.rpt)
    stage_margins: placement       133.7      135.0          -1.3
    stage_margins: clock_tree       91.7       90.0           1.7
    stage_margins: global_route     56.9       45.0          11.9
    stage_margins: PASS

Placement ended 1.3 ps short of its margin, and the check compares a
stage's WNS less its margin with the extraction, so that passes. The worst
setup path at SS runs from ``chain[3].u_despreader.group_symbol_stage[3][1]``
to ``chain[3].u_despreader.write_data[1][78]`` (+50.2 ps), and the worst
hold path at FF from ``u_sweep.window_flush`` to ``u_sweep.upd_valid``
(+4.9 ps). The SRAM inputs kept at least 12.0 ps of hold at FF on
sign-off's extraction::

    sram_hold: worst 12.0 ps at chain[1].u_ram_p1_h0.u_mem/wd_in[37]
    clock_skew: clk slow spread 69.6 ps, earliest chain[2].u_ram_p0_h1.u_mem/clk, latest chain[1].u_group_sum.sum_i[0]$_DFFE_PP_/CLK
    clock_skew: clk fast spread 59.3 ps, earliest chain[2].u_ram_p0_h1.u_mem/clk, latest chain[1].u_group_sum.sum_i[0]$_DFFE_PP_/CLK

Insertion delay over every clk sink with the SRAMs, from sign-off's
extraction (make clock-skew): 376.7, 415.5 and 446.3 ps (min, mean, max)
at SS and 234.5, 268.8 and 293.9 ps at FF. Sign-off's mean clock arrival
at TT is 320.4 ps.

The clock-pin slew is the one open miss. Its worst pins sit on the
builder's long leaf nets (``chain[1].u_group_sum.sum_i[0]`` on
``clknet_leaf_77_clk_regs``, 25 registers over 102 um at the tree stage).
The sink move of G7, which came after F4 had started, takes the pins over
50 ps at the tree stage from 117 to 50 on F4's placement and is in the
flow for the next run. Correlation stays open: 192 of the 200 worst
endpoints within 25 ps (the best so far) and 53.5% of the nets over 20 um
within 10% of their extracted capacitance, measured with the per-layer RC
fitted on F2.

Release run on F4
~~~~~~~~~~~~~~~~~

With the views of F4 committed and two ``[[rebuilt]]`` entries added
(commit e7aba5a), ``signoff run signoff/sounder.toml --release`` ran on
F4's build folder. The release bars allow nothing open, so the clock-pin
slew fails it, and every other check passes, the committed views against
the rebuilt ones and the figures against runs/signoff.csv among them::

    PASS  rebuilt      4 of 4 items passed, 0 s
    FAIL  clocks       14 of 16 items passed, 355 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sounder (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults

No second clean rebuild was run.

F5: the third closure run
-------------------------

F5 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit 915a198, the first run to route the G7 sink
moves and the per-layer RC refitted on F3. It routed clean in 1 h 27 min
(23.0 GB) and stopped in the ECO's first hold pass::

    [ERROR STA-2204] get_property  is not an object.
    Error: eco.tcl, 134 STA-2204

Its extraction left hold misses for the ECO to repair (-5.2 ps at FF),
which no earlier run had, and one short path started at an input port,
which has no cell. Commit fcbc5db stops a path's data part at the port.
With that one file changed in its checkout, ``make signoff
SIGNOFF_ARGS=--record`` went on from F5's routed database (F5b): the ECO
slowed two cells and left hold at -2.4 ps on the flow's extraction::

    hold at u_ingress.data_pin[62]$_DFF_P_/D (-5.2 ps): input80 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    after, extracted again: setup WNS 33.900 ps and TNS 0.000 ps at SS, hold WNS -2.392 ps at FF

Sign-off of F5b ends SIGNOFF FAIL::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001236 ns (at least 0), tone_data[62] to u_ingress.data_pin[62]$_DFF_P_/D
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 79.614 ps (at most 60), u_decoder.units_end[4]$_DFF_P_/CLK; 4 of 11492 pins over
    FAIL  rebuilt      1 of 4 items passed
    SIGNOFF FAIL sounder (not signed off): 25 passed; failed: slack, rebuilt; open: clocks

* Hold. The one miss is an input port path whose only cell, the port
  buffer, is already the slowest flavour. A Vt swap cannot mend it, and
  hold repair at global route had left it +10 ps.
* Clock-pin slew. The four pins are the west group of the decoder's
  header gate, on one BUFx8 across 95 um of wire (runs/clock_slew.rst).
  F4's ten pins on ``clknet_leaf_77`` are gone with the G7 moves.
* Rebuilt. views/ holds F4's views, so any other layout differs from
  them until the views are taken from it.

Our own checks passed except correlation (open): clock_skew 69.0 ps at SS
and 59.4 ps at FF with the SRAMs, sram_hold worst +12.1 ps, stage margins
met (placement -11.6, tree -1.6 and global route +13.8 ps against the
extracted +33.9 ps), and correlation 182 of 200 endpoints and 54.7% of
nets, with the per-layer RC fitted on F3 that F5 was not tuned on. Setup
at SS after the ECO is +42.6 ps, power 57.7 mW, cell area 9,202 um2 and
utilisation_pct 75.1%.

F7: the fourth closure run
--------------------------

F7 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit d19c7da: leaf driver clones at 38 ps at SS
before and after the trim, the tree-stage slew check at 40 ps at TT,
ICGx8DC SRAM gates, the SRAM pass stop, extra hold uncertainty behind the
functional inputs and the fixed ECO. It took 3 h 0 min from synthesis to
the end of our own checks on 8 threads, 1 h 40 min of it in detailed
routing (23.9 GB), which converged to 0 violations.

===========================  ==================  ==================  ==========================
Figure                       F5 / F5b            F7                  Source
===========================  ==================  ==================  ==========================
Placement WNS                +123.4 ps           +125.7 ps           3_5_place_dp.json
Tree WNS, hold, hold cells   +88.4, +8.6, 1,806  +88.4, +7.7, 2,752  4_cts_summary.rpt
Tree spread SS, FF           65.0, 55.1 ps       76.6, 53.8 ps       4_cts_summary.rpt
make cts-slew at TT          not in the flow     35.6 ps, passed     make cts-slew
Global-route WNS, hold       +58.8, +10.0 ps     +45.1, +10.0 ps     5_1_grt.json
Extracted WNS, hold before   +33.9, -5.2 ps      +12.7, +1.0 ps      5_4_eco.rpt
the ECO
ECO                          2 hold swaps        2 slew swaps        5_4_eco.rpt
Setup at SS (sign-off)       +42.6 ps            +32.2 ps            report.json
Hold at FF (sign-off)        -1.2 ps             +3.7 ps             report.json
Clock-pin slew at TT         79.6 ps, 4 over     45.3 ps, 0 over     report.json
Clock spread SS, FF          69.0, 59.4 ps       83.6, 57.4 ps       make clock-skew
SRAM hold at FF              +12.1 ps            +15.6 ps            make sram-hold
Correlation                  182 of 200, 54.7%   183 of 200, 55.8%   make check-rc
Placed cells, utilisation    55,119, 75.1%       56,324, 75.7%       report.json
Power, IR drop               57.7 mW, 0.96%      58.9 mW, 1.10%      report.json
SLVT share                   14.6%               12.7%               check_cells
===========================  ==================  ==================  ==========================

Sign-off of the run itself ended SIGNOFF FAIL on two rows::

    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row sounder:clocks:slew/*: remove the row
    FAIL  rebuilt      0 of 4 items passed
    SIGNOFF FAIL sounder (not signed off): 26 passed; failed: clocks, rebuilt

The clock-pin slew passed, so its pending row had to go, and views/ still
held F4's views. Our own checks failed clock_skew (83.6 ps at SS against
80 ps) and scan_flush, whose cell models lacked the ICGx8DC
(``FAIL netlist: no model for ICGx8DC_ASAP7_75t_L``).

Commit ed17212 takes the views from F7's build, removes the clock-slew
and rebuilt rows from signoff/pending, lists clock_skew there, and adds
the ICGx8DC model to the scan flush. These files (signoff/pending,
views/, tb/scan/flush.sh and the model) were copied into F7's checkout,
which changes no stage input, and ``SIGNOFF_ARGS=--record bash
scripts/signoff.sh`` ran sign-off and our own checks again on F7's
build::

    PASS  rebuilt      4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS sounder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check had nothing to compare in that folder, and runs/signoff.csv
holds the figures that this run recorded. Our own checks then ended with
19 passed, 2 open and 0 failed, each bad input failing as it should. The
open ones are clock_skew and correlation, both listed in signoff/pending.
The scan flush passed on F7's final netlist (8 chains, 1,834 shift
cycles)::

    own checks: 19 passed, 2 open, 0 failed

The spread within clk is the one miss of our own left on F7. The tree
stage already read 76.6 ps at SS, because the clones after the trim split
nets of the gate tree and the trim's guard sent the SRAM moves back
(runs/clock_slew.rst, section F7). Commits 6940fd8 and e9ae400 keep the
clones and the guard to register and SRAM pins, which gave 63.8 ps at
the tree stage in G13 and have not been routed, so the flow on main no
longer rebuilds F7's layout.

F8: the fifth closure run
-------------------------

F8 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit 92159e9, whose tree stage judges the leaf
clones and the trim's slew guard on register and SRAM pins only (trial
G13 on F7's placement). Its placement is F7's, byte for byte, and its
tree is G13's. It shared the machine with a second clean checkout of the
same commit up to detailed routing (F9, stopped in detailed routing once
F8's extraction was read), and the two wrote the same placement, tree
and global-route databases. F8 took 2 h 53 min over the stages on
8 threads, 1 h 57 min of it in detailed routing (23.2 GB), which converged
to 0 violations.

===========================  ==================  ==================  ==========================
Figure                       F7                  F8                  Source
===========================  ==================  ==================  ==========================
Placement WNS                +125.7 ps           +125.7 ps           3_5_place_dp.json
Tree WNS, hold, hold cells   +88.4, +7.7, 2,752  +89.7, +6.9, 2,153  4_cts_summary.rpt
Tree spread SS, FF           76.6, 53.8 ps       63.8, 44.0 ps       4_cts_summary.rpt
make cts-slew at TT          35.6 ps, passed     36.0 ps, passed     make cts-slew
Global-route WNS             +45.1 ps            +60.3 ps            5_1_grt.json
Extracted WNS, hold before   +12.7, +1.0 ps      +5.0, -2.0 ps       5_4_eco.rpt
the ECO
ECO                          2 slew swaps        2 slew swaps,       5_4_eco.rpt
                                                 1 hold swap
Setup at SS (sign-off)       +32.2 ps            +16.5 ps            report.json
Hold at FF (sign-off)        +3.7 ps             +2.2 ps             report.json
Clock-pin slew at TT         45.3 ps, 0 over     44.2 ps, 0 over     report.json
Clock spread SS, FF          83.6, 57.4 ps       65.2, 51.4 ps       make clock-skew
SRAM hold at FF              +15.6 ps            +18.6 ps            make sram-hold
Correlation                  183 of 200, 55.8%   195 of 200, 54.5%   make check-rc
Placed cells, utilisation    56,324, 75.7%       55,556, 75.4%       report.json
Power, IR drop               58.9 mW, 1.10%      58.5 mW, 1.14%      report.json
===========================  ==================  ==================  ==========================

Sign-off failed only on the committed views, which were F7's::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 235 s
    SIGNOFF FAIL sounder (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Our own checks passed the clock spread for the first time, and failed the
stage margins::

    stage_margins: global_route     60.3       45.0          15.3   (5_1_grt.json globalroute__timing__setup__ws)
    stage_margins: FAIL global_route WNS 60.3 ps less its margin 45.0 ps exceeds the extracted WNS before the ECO 5.0 ps by 10.4 ps
    own checks: 19 passed, 1 open, 1 failed

The open one is correlation, listed in signoff/pending.

Global route to extraction lost 55.4 ps, against 44.4 ps in F3, from which
the 45 ps margin was set. The worst extracted endpoint,
``chain[3].u_despreader.write_data[1][111]``, read +61.5 ps at global
route and +5.0 ps extracted. Its clocks moved in its favour by 9 ps, and
its data path from ``chain[3].u_group_sum.sum_i[5]`` grew by 62 ps, most
of it at two weak drivers on long nets:

==========================  =============  =============  =============  =============
Driver                      Load, global   Load,          Delay, global  Delay,
                            route          extracted      route          extracted
==========================  =============  =============  =============  =============
``_49968_`` NAND2x1 (RVT)   12.9 fF        14.5 fF        162.0 ps       185.2 ps
``_56659_`` AO21x1 (RVT)    12.0 fF        15.2 fF        112.1 ps       131.5 ps
==========================  =============  =============  =============  =============

The paths from ``chain[1].u_group_sum.sum_q[1]`` lost 46 to 55 ps the same
way. The estimate's capacitance per length is the correlation item that
stays open, so the fix is in the margin: global route now repairs to 60 ps
(commit 0cce9a0), the largest loss seen rounded up to 5 ps, as the other
two margins were set. At 60 ps the stage found the same single endpoint
to repair and wrote the same database as F8.

Commit 1fa2c3d takes views/ and runs/signoff.csv from F8 and removes the
clock-spread row from signoff/pending. ``make check-views`` passed on F8
at SS, TT and FF (worst -1.18 ps on the output arc of ``scan_out[2]``).

F10: the closure run
--------------------

F10 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit 0cce9a0, the flow of F8 with the global-route
margin at 60 ps. The checkout was fast-forwarded to commit 1740507 during
detailed routing, before the sign-off step. The commits between change
only views/, signoff/pending, runs/signoff.csv, doc/, runs/ and the README,
none of them an input of a stage, and every stage had already run or ran
on unchanged inputs. Its placement, tree, global-route, routed and final
databases are F8's, byte for byte, so every layout figure of F8 above holds
for F10. It ran alone on 8 threads: 2 h 14 min over the stages, 1 h 33 min
of it in detailed routing (23.2 GB), about 2 h 58 min to the end of our
own checks.

Sign-off passed every check::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 103 s
    PASS  clocks       16 of 16 items passed, 301 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sounder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Our own checks passed the stage margins at 60 ps and left correlation
open, the one row of signoff/pending::

    stage_margins: global_route     60.3       60.0           0.3   (5_1_grt.json globalroute__timing__setup__ws)
    stage_margins: PASS
    own checks: 20 passed, 1 open, 0 failed

runs/signoff.csv was written again with the same figures as F8's. The
lock check had nothing to compare in that folder, and no ``--release``
run has been made on F10's build yet.
