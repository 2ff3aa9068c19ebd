Closure, second round: tree and ECO trials
==========================================

F3 routed clean and met setup after its ECO, and ended SIGNOFF FAIL on
five nets that the ECO left without wires, hold at five SRAM write-data
inputs (-3.2 ps at FF), clock-pin slew (102.5 ps at TT on 15 pins against
60 ps) and the spread within clk (83.2 ps at SS). This round fixed the ECO
on F3's own routed database and tried the tree changes at the clock tree
and global route stages, side by side, before the closure run F4.

ECO on F3's routed database (E1)
--------------------------------

F3's ECO swapped two cells inside ``global_route -start_incremental`` and
``-end_incremental``. Ending the incremental router replaced the detailed
wires of every net that it had touched by guides. The new wire check
(flow/check_wires.tcl) fails on F3's ECO database, as it should::

  check_wires: _18123_ (2 pins) has no wire
  check_wires: _18124_ (3 pins) has no wire
  check_wires: _18125_ (6 pins) has no wire
  check_wires: net4417 (49 pins) has no wire
  check_wires: net4412 (52 pins) has no wire
  check_wires: 5 signal nets without wires

The ECO now runs in three sessions. The first extracts the routed
database. The second chooses the swaps, in a session whose database is
thrown away: setup by ``repair_timing -sequence vt_swap``, each pin over its
slew limit by a faster driver, and each hold miss at FF by one slower cell
on its path whose output keeps 30 ps of setup slack. The third reads the
routed database again, swaps the masters with ``swapMaster`` (same
footprint and pin names are checked), fails on a dirty detailed route or a
net without a wire, and extracts again. On F3's database (E1):

===========================  ==============  ==============
Figure (flow extraction)     Before the ECO  After the ECO
===========================  ==============  ==============
Setup WNS at SS              -26.8 ps        +6.8 ps
Setup TNS at SS              -51.3 ps        0
Hold WNS at FF               -6.6 ps         +0.3 ps
Max slew violations at SS    17              0
Signal nets without wires    0               0
===========================  ==============  ==============

Ten cells were swapped: two for setup (``_49969_`` OA21x2 R to SL,
``place4421`` BUFx5 L to SL), one flop driver for slew (SDFHx1 L to SL) and
seven for hold (five launching SDFHx1 and two BUFx2, L to R). The first
version printed a setup WNS of -996 ps after the hold swaps and crashed
once on a path object that a swap had freed. Path data is now taken by name
before any swap, and each swap is undone if setup falls below the lower of
zero and its value before. E1 was not taken through sign-off; F4 is.

Tree trials (G1 to G6, P4)
--------------------------

Each trial starts from F3's placement (G1, G2, G4 to G6) or global
placement (G3, P4), with flow/margins.txt at placement 135, clock tree 90
and global route 45 ps, four threads, and the placement estimate at the
tree stage. Clock-pin slew is the worst over every clk sink at the
estimate, which read 158 ps where F3's routed block read 111 ps at SS.

=====  ============================  ======  =====  ======  ===========  ==========  ====================  ========
Run    Change                        Tree    Hold   Hold    Spread SS,   Worst clk   SRAM offset FF        Global
                                     WNS     (ps)   cells   FF (ps)      pin slew    min, max (ps)         route
                                     (ps)                                (ps)                              WNS (ps)
=====  ============================  ======  =====  ======  ===========  ==========  ====================  ========
G1     slew guard on the trim,       +91.2   +8.8   1,498   76.4, 65.5   158.5 (97   +5.1, +27.6           +56.9
       SRAM floor 66 ps                                                  over 50)
G2     G1, trunk-only NDR            +91.2   +8.8   1,498   76.4, 65.5   158.5       +5.1, +27.6           +47.6
G3     G1 from global placement,     +95.4   +5.9   1,436   85.1, 76.7   181.1 (135  -0.3, +33.6           +49.5
       placement margin 135                                              over 50)
G4     G1, leaf splitting (no        +90.1   +4.9   3,114   219.8,       129.5 (26   -59.9, -31.9          +48.5
       span limit), ICGx5 SRAM gate                         139.4        over 50)
G5     G4 with an 80 um span limit   +90.9   +7.8   3,018   218.8,       129.5 (43   -69.4, +9.4           +54.0
                                                            139.0        over 50)
G6     G5 on leaf nets only          +89.6   +1.4   2,931   139.9, 87.8  129.5 (43   -47.3, +1.0           stopped
                                                                         over 50)
F4     closure flow (G2 with the     +91.7   +6.7   1,841   74.0, 74.0   173.3 (117  -3.5, +27.1           +56.9
       fanout limit and 23 ps SRAM                                       over 50)
       hold uncertainty)
G7     F4's placement, sinks of      +95.3   +8.6   1,707   80.0, 63.6   130.2 (50   +4.3, +24.7           +64.8
       long leaf nets moved to                                           over 50)
       nearby leaf nets
=====  ============================  ======  =====  ======  ===========  ==========  ====================  ========

P4 (global placement of F3, placement margin 135 ps and a fanout limit of
24) placed with +133.7 ps, 968 buffers in 282 nets, 54,107 cells, 71.7%
utilization and 12.3% SLVT.

The slew guard moves a group back when its new net has a pin over 50 ps
(23 groups moved and 2 moved back in G1's first pass). It cannot touch the
worst pins, because those nets are the builder's: ``clknet_leaf_76_clk_regs``
clocks 19 registers over a half perimeter of 220 um (``u_group_sum``
registers of four chains and a reset synchroniser), and
``clknet_1_1_0_u_decoder.header_clk`` 12 decoder registers over 143 um.
Splitting such nets chained buffers on the scattered registers, one per
pass, and the late registers (``u_decoder.thresholds_end[5]`` at 619 ps
against a median of 416 ps in G5) spread the tree to 219 ps. The SRAM
clocks also arrived after their channel with the ICGx5 gate in G4 to G6,
so the gate stays an ICGx3 and splitting stays off (CTS_SPLIT_SPAN = 0).
The SRAM passes of the trim did not settle within five passes in any trial:
the guard rejects the long taps that the SRAM gates used in F3.

G2 lost 9 ps of global-route WNS against G1, since the leaf nets then take
the default rule. The closure run keeps it, because the spaced rule on the
leaf nets made their extraction 23% below the estimate (runs/correlation.rst),
and correlation is measured there.

G7 (flow/cts_sinks.tcl) moves each sink of a leaf net over 50 ps that
spans more than 60 um, farthest first, to the nearest leaf net of the same
gate within 40 um whose driver's latency is within 20 ps of its own
driver's; a move that takes the other net over 50 ps goes back. Of 1,146
leaf nets, 8 were long, 30 sinks moved and 24 went back. The pins over
50 ps fell from 117 to 50 and the worst from 173.3 to 130.2 ps
(``u_fifo.u_mac_reset_sync.stages[1]``, which has no leaf net near it).
Global route read +64.8 ps with 138 hold cells and no overflow. G7 came
after F4 had started, so the closure flow gets it in the next run.

What was not run: no trial was routed in detail, so the routed slew,
spread and correlation of these trees are F4's alone. G1 used a pin hold
uncertainty of 15 ps on the SRAM clock pins, which replaces the clock's
8 ps rather than adding to it; the closure flow sets 23 ps.
