Clock tree trim and scan order
==============================

C4 to C8 take the P3 placement through ORFS's ``do-cts`` with our clock-tree
stage. C4 is the stage as it stood: the C2 settings, ``repair_design`` ahead
of setup repair, and the HB delay cells freed for hold repair. C5 to C8 add
two steps to the hook flow/cts_repair.tcl, between the tree and the repair:
flow/cts_skew.tcl trims the tree and sets the SRAM offset, and
flow/scan_order.tcl stitches each scan chain again in an order that follows
the tree. Each run took 7 to 9 minutes on 4 threads. Figures are at the slow
corner for setup and at the fast corner for hold, with the stage's 10 ps
hold margin. Latencies are those of the sign-off SDC's ``clock_arrival``
(midway between early and late) over every clk register and SRAM clock pin.
The committed settings are those of C8.

What C4 showed
--------------

Hold repair inserted 9,568 buffers, and 8,007 of them sit on scan inputs
(5,775 SI pins). A hop between two flops on one leaf net needed none (2,745
hops, worst slack +12.4 ps). A hop between flops under different clock
gates needed buffers even where the capture flop was not later (0.3 to 0.8
a hop in C5, where they were counted). The clock path below the common net
is 80 to 160 ps at the fast corner there, and its early and late derates
take about 10 ps of the 20 ps that a hop on one leaf has. The serpentine
order of the stitcher leaves the leaf net at three hops in four.
Functional paths took 1,056 buffers, the SRAM inputs 324 and flop D pins
181.

The registers of one group (a clock gate, or a leaf buffer where no gate
is) arrive within 1 ps of each other (median, 28 ps at most). The spread
is between groups, whose means run from 509 to 588 ps at the slow corner.
The builder pads some branches of the macro tree with more delay buffers
than they need. The clone ``chain[1].u_despreader.u_channel_gate.u_icg_clone42``,
for example, sits behind five of them and arrives about 50 ps after the
median.

Each SRAM gate is an ICGx1 that drives the SRAM clock pin (25 fF) on its
own. It takes 64 ps at the fast corner and 142 ps at the slow corner, so
the SRAM branch scales by 2.2 between corners where the rest of the tree
scales by 1.66. In C4 the SRAMs were 4 to 18 ps ahead of their earliest
channel register at the fast corner, not 88 ps as in C2. The channel
registers are the start points of the SRAM inputs and the end points of
its outputs.

Changes
-------

* Trim (flow/cts_skew.tcl). A group whose mean at the slow corner lies more
  than 18 ps from the median moves its input pin onto another net of the
  ungated tree within 30 um, the one whose latency brings it closest to the
  median. Where no net is late enough, a BUFx4 goes in front of the pin. The
  wire to the new net is charged at 0.31 ps/um (slow) and 0.19 ps/um (fast),
  fitted to three trial moves. Buffers left without a load are removed. The
  latencies are read again after each of three passes.
* SRAM offset (same file). Each SRAM gate moves onto the net within 100 um
  that puts the SRAM 30 ps before its earliest channel register at the fast
  corner, but not more than 72 ps below the latest register at the slow
  corner. That leaves 8 ps of the 80 ps budget for repair and legalisation.
  Five passes.
* Scan order (flow/scan_order.tcl). Each chain is followed from its
  ``scan_in`` port through buffers to ``scan_out``. Its first and last flops
  stay, and the rest are ordered greedily: the next flop is the cheapest
  from the last one. The cost of a hop is its length plus 1.5 um for each ps
  of estimated hold excess. The excess is the capture latency less the
  launch latency, plus 0.1 of the clock path below the common net, less
  6 ps. Both factors are fitted to the hold buffers of C5 (about one buffer
  for 10 ps of excess). The SI pins are then reconnected, idle scan buffers
  removed, and each chain is read back and compared with the order.
  Membership, chain 7 (the clk_mac registers) and the last flop are as
  stitched, so no chain ends on a synchronizer's first stage.
* Reports (flow/cts_report.tcl). The summary gains the spread at each
  corner and the smallest and largest SRAM offset at the fast corner.

Runs
----

==========  =============================================================
Run         Settings
==========  =============================================================
C4          stage as it stood
C5          trim at 18 ps, SRAM 28 ps early and no lower than the latest
            register less 75 ps, 30 um reach, no wire charge. Scan excess
            with 0.05 of the unshared path less 8 ps, 6 um per ps
C6          trim at 18 ps early and 12 ps late, SRAM 27 ps (less 77 ps,
            80 um reach). Scan with the fitted 0.1 and 6 ps, 1.5 um per ps
C7          trim at 18 ps, SRAM 34 ps (less 77 ps, 80 um reach), four SRAM
            passes. Scan as C6
C8 (kept)   SRAM 30 ps (less 72 ps, 100 um reach), wire charge, five SRAM
            passes. Scan as C6
==========  =============================================================

===============================  =================  =================  =================  =================  =================
Figure                           C4                 C5                 C6                 C7                 C8 (kept)
===============================  =================  =================  =================  =================  =================
Latency SS, min/mean/max (ps)    508.0/537/588.4    497.5/539/570.9    499.5/542/574.1    495.1/542/577.5    490.8/543/570.9
Spread SS (ps)                   80.4               73.4               74.6               82.4               80.0
Latency FF, min/mean/max (ps)    292.9/324/353.3    283.0/326/346.4    285.0/327/349.1    281.4/327/351.6    280.0/327/347.9
Spread FF (ps)                   60.4               63.4               64.2               70.2               67.9
SRAM offset FF, min/max (ps)     3.6/17.9           8.9/33.8           16.2/31.6          4.0/31.2           23.7/38.8
Hold buffers                     9,568              4,897              1,813              2,297              1,747
Hold buffers on scan inputs      8,007              3,673              740                not read           746
Setup WNS/TNS, SS (ps)           +38.8/0            +38.7/0            +7.5/0             +24.2/0            +9.4/0
Worst hold, FF (ps)              +6.3               +8.7               +9.8               +9.5               +8.4
Scan wire (um)                   30,374             27,752             38,042             37,987             37,834
Cells without taps               63,442             58,775             55,659             56,179             55,625
===============================  =================  =================  =================  =================  =================

C4's SRAM offset was read from its database afterwards, with the same
definition. Scan wire is the sum of the hops between flop centres, and C4's
is the stitched order as C5's hook found it. Every hold buffer of C4 to C6
and C8 is a BUFx2_ASAP7_75t_R, so the freed HB cells were never chosen. C8 has 59,530 standard cells with taps, 11.3% of them SLVT,
and passes the cell check.

What the tool printed
---------------------

C8::

    cts_skew: pass 1, centre 536.3 ps at slow, 44 groups moved, 0 delayed
    cts_skew: pass 3, centre 538.0 ps at slow, 2 groups moved, 1 delayed
    cts_skew: SRAM pass 5, 5 SRAM clocks moved, 0 delayed
    scan_order: chain 2, 1713 flops, wire 2979 to 6377 um, hops over the hold estimate 1458 to 325
    scan_order: chain 5, 1713 flops, wire 5512 to 5511 um, hops over the hold estimate 1150 to 281
    [INFO RSZ-0046] Found 1263 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1747 hold buffers.
    cts: clock_spread_ps_slow 80.0
    cts: sram_offset_fast_ps min 23.7 max 38.8

C5 moved the register groups in three passes (44, 14 and 2) and met the
spread at both corners. Four SRAMs at the ends of the strip stayed 9 to
14 ps ahead of their channel, because no net within 30 um was early
enough. Its scan model was too lenient, and 5,158 hops
still crossed clock gates. With the fitted model (C6) the scan buffers fell
to 740, and the chains grew by a quarter. Holding the late side of the trim
at 12 ps (C6) only churned: 112, 82 and 50 groups moved, and the spread did
not shrink. C7 asked for 34 ps of SRAM offset without the wire charge, and
its SRAM moves swung back and forth (16, 13, 13 and 16 a pass). With the
charge (C8) the moves fell to 4 or 5 a pass, and 14 SRAMs reached 25 ps.

The setup WNS fell from +38.7 ps (C5) to +7.5 ps (C6) and +9.4 ps (C8).
The worst end points are the despreader's ``write_data`` registers, which
setup repair took from -14.1 ps to +9.4 ps in C8. Why they got worse has
not been analysed.

Open
----

* The slow-corner spread of C8 is 80.0 ps, at the limit rather than inside
  it. ``chain[2].u_ram_p1_h1`` ends 8 ps below its floor (498.8 ps) after
  repair and legalisation, so the 8 ps allowance is too small.
* Two SRAMs of chain 3 (``u_ram_p0_h1`` and ``u_ram_p1_h1``) are 23.9 and
  23.7 ps ahead of their channel at the fast corner, short of 25 ps. The
  SRAM moves of the last pass are not measured again. Keeping the best
  state of each SRAM and a larger allowance have not been run.
* Against the plan, the offset shrinks at the slow corner (26.5 ps for
  ``chain[0].u_ram_p0_h0`` against 30.6 ps fast), because the ICGx1 into
  the SRAM pin scales more than the tree does.
* Scan wire is 25% longer than stitched (30,374 to 37,834 um). Chains 2
  and 3 doubled, chain 0 got shorter. C5's order was 9% shorter than
  stitched but left 3,673 scan buffers. No improvement pass on the greedy order was tried.
* Of C8's 1,747 hold buffers, about 470 are behind the input ports. The
  tone ports have a minimum input delay of 0 at the mean clock arrival, and
  the worst of these paths, into ``u_ingress.data_pin``, was at -92 ps
  before repair in C6. Clocking those registers early has not been tried.
  Another 455 are on functional paths between flops and 28 at the SRAM
  inputs.
* The chains were only read back. No flush simulation, equivalence check or
  sign-off crossings check was run on the new order.
* ``report_clock_skew`` still prints 263 ps of setup skew. Its target is
  the clock pin of ``chain[0].u_ram_p0_h1.u_gate.u_icg``, so it is the
  clock gating check into an SRAM gate, which the earlier SRAM clock makes
  tighter, and not a spread between registers.
* The clock slew limit, the routed tree and the stage's setup margin are
  not checked.
