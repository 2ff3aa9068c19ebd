Clock tree, third round
=======================

F2 ended with a clk spread of 89.2 ps at SS (66.5 ps without the SRAMs)
against 80 ps, 65.4 ps of clock-pin slew at TT on six pins, and 456 to
546 ps of insertion delay at SS. The plan draws an own buffered trunk from
the west pin to a root at the centre of the strip, balanced east and west.
This round tried that trunk, then looked for where the insertion delay
comes from.

Tree experiments
----------------

Each experiment builds the tree on the P3 placement (STATIONS = 16) with
the fitted per-layer RC, the gate clones of flow/cts_gates.tcl and
``clock_tree_synthesis`` alone (no trim, no repair, placement parasitics),
and reads the latency of every clk register and SRAM clock pin midway
between early and late, as sign-off's ``clock_arrival`` does. 12,005
sinks.

=====================================  ======================  ======================  ===========
Tree                                   SS min / median / max   FF min / median / max   Spread SS,
                                       (ps)                    (ps)                    FF (ps)
=====================================  ======================  ======================  ===========
F2's settings (LVT BUFx12, BUFx8)      495 / 520 / 571         284 / 315 / 343         76, 59
own trunk, four taps, builder's        387 / 487 / 571         243 / 294 / 348         184, 106
trees under the taps
SLVT BUFx12, BUFx8                     457 / 477 / 513         270 / 307 / 338         56, 68
LVT BUFx16f, BUFx12, clusters of       443 / 479 / 525         268 / 300 / 341         82, 73
30 sinks and 60 um
SLVT, gates clustered by 24 and 40 um  405 / 491 / 538         237 / 313 / 350         133, 113
SLVT, SRAM gates ICGx3 (swapped        378 / 477 / 513         235 / 307 / 338         135, 103
after the tree)
=====================================  ======================  ======================  ===========

The own trunk (flow/cts_trunk.tcl, buffers every 110 um on the middle of
the logic band, a root at 204.8 um and taps at 52.8, 154.1, 255.4 and
356.7 um) gives each tap its own tree. The builder only grows trees under
the nets that it is given, so every gated net goes on its list too, and it
then balances the gated branches against nothing: the spread rose to 184
ps at SS. The median fell by 33 ps only, because the builder already
buffers the west pin's net to a root at the centre (two repeaters, 113 ps
at SS) and grows a balanced H-tree from there. Two full stage runs with the
trunk (steps of 55 and 110 um, runs T1 and T2) trimmed to medians of 513
and 490 ps at SS and were stopped in the hook after 25 minutes, in the scan
re-order.

The insertion delay is mostly padding. The path to a free register
starts with six or seven delay buffers (150 to 180 ps) that match the free
registers to the gated ones, whose path holds the gate and the tree below
it. With ICGx1 the SRAM gates are the latest gated branches: an ICGx1 that
drives an SRAM clock pin alone takes 142 ps at SS against 64 ps at FF, so
the builder pads everything else to them, and the SRAM offset set at FF
shrinks at SS. An ICGx3 there takes 81 ps less at SS and 36 ps less at FF.

Changes
-------

* Tree buffers are SLVT (BUFx12, BUFx8), which takes 43 ps off the median
  at SS and 20 ps off the spread.
* Each SRAM gate is swapped to ICGx3 before the tree (flow/cts_gates.tcl),
  so that the builder sees it as it will be.
* The trim window is 15 ps either side of the median and the SRAMs are set
  20 ps before their channel at FF, which leaves the SRAM inputs to hold
  cells for the rest.
* The own trunk stays in flow/cts_trunk.tcl behind CTS_TRUNK_STEP and is
  off (0).

The stage
---------

C5 and C7 run the whole clock-tree stage with these changes on the first
placement at STATIONS = 14 (the closure flow's placement, 3_place.odb of
C5). The trim also learnt not to move a group onto a net below itself:
two leaf buffers picked in one pass each took the other's net, which
closed a loop in the tree, and the scan re-order then never ended (T1, T2
and the first runs of this round). Figures from 4_cts_summary.rpt, setup
at SS and hold at FF with the stage's 10 ps hold margin:

=========================  ====  ===========  =========  =====  ==================  ==============  ============
Run                        Tap   Setup WNS    Hold       Hold   Insertion SS min /  Spread SS, FF   SRAM offset
                           (um)  (ps)         (ps)       cells  mean / max (ps)     (ps)            FF (ps)
=========================  ====  ===========  =========  =====  ==================  ==============  ============
C8 (F2's tree, P3, 16)     30    +9.4         +8.4       1,747  491 / 543 / 571     80.0, 67.9      23.7 to 38.8
C5                         30    +50.1        +9.5       1,300  381 / 419 / 473     91.6, 71.5      4.9 to 23.5
C7                         60    +38.3        +9.0       1,082  376 / 420 / 448     71.5, 58.0      16.2 to 27.3
=========================  ====  ===========  =========  =====  ==================  ==============  ============

In C5 the latest sinks were three leaf groups of free registers at the
west end (x below 40 um), 45 to 54 ps after the median, with no earlier
tap within 30 um. The SRAM offset then ran into its floor, 72 ps below
the latest register at SS. With taps up to 60 um away (C7) those groups
moved and the SRAMs reached their offset. The stage's setup margin of 30
ps holds in both. C7's settings are committed.
