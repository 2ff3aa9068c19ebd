Clock-pin slew: cause, calibration and leaf clones
==================================================

Sign-off holds every register clock pin to 60 ps at TT on its own
extraction. F4 missed it on 10 pins (93.4 ps), and the tree stage's
attempts so far worked from the tree stage's own figure, which read
173 ps where the routed block read 93 ps. This record reads the cause on
the routed database of F5, fits the tree stage's estimate to it, and
describes the fix that the closure run F6 carries.

F5 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit 915a198 (the G7 sink moves and the per-layer RC
refitted on F3). Its ECO stage stopped in the first hold pass (STA-2204,
fixed in commit fcbc5db), so the F5 figures below come from its routed
database 5_route.odb and the flow's own extraction 5_4_eco_routed.spef,
timed at TT with ``make clock-slew-table`` (scripts/clock_slew.tcl and
scripts/clock_slew.py). F5 was then taken through the fixed ECO and
sign-off from its routed database (runs/route.rst).

Cause on F5's routed block
--------------------------

Eight of 11,508 clk and clk_mac pins were over 60 ps at TT, on two kinds
of net. Sign-off counts 11,492 register pins without the 16 SRAM clock
pins, and read the decoder pins alone (79.6 ps on its extraction).

===================================  ==========  =====  ======================  ===========  =============  ==============
Leaf net                             Driver      Sinks  Routed um (layer)       R, C         TT driver to   Tree stage SS
                                                                                             far pin (ps)   far pin (ps)
===================================  ==========  =====  ======================  ===========  =============  ==============
clknet_1_1_0_u_decoder.header_clk    BUFx8 SL    10     M2 17.5, M3 13.9,       4,665 ohm,   33.3 to 85.0   127.2
                                                        M4 120.1                24.4 fF
chain[3].u_ram_p1_h0.ram_clk         ICGx3 L     1      M4 11.5 and stubs       489 ohm,     81.3 to 65.9   95.6
(worst of the 16 SRAM gates)                                                    2.4 fF
clknet_leaf_6_clk_regs               BUFx12 SL   18     M2 27.5, M3 14.8,       4,403 ohm,   22.9 to 55.7   49.8
(worst register net under 60 ps)                        M6 49.1                 16.9 fF
===================================  ==========  =====  ======================  ===========  =============  ==============

* The decoder's header gate has 28 registers, four of them 130 um west of
  the rest in the north band. The builder hung those four and six others
  on one BUFx8 beside the east group, so the west group sits at the end of
  95 um of wire. Its slew rises from 33 ps at the driver to 85 ps, which is
  wire resistance. A dummy load (``clkload455``) sits at the driver.
* Each SRAM clock pin (25 fF) hangs alone on its ICGx3 under 13 um of
  wire. The gate's own edge is 70 to 81 ps, so these pins are bound by the
  driver, and all 16 read 54 to 66 ps.
* Leaf nets do not keep to M4 to M7. They carry 81% of their routed length
  on M2 and M3, and only 80 of 1,027 reach M5 or above.

The full table of the 43 pins over 50 ps is the output of ``make
clock-slew-table`` and is not committed.

What the tree stage estimates
-----------------------------

The placement estimate times leaf clock nets with the signal wire of
set_wire_rc, whatever the clock wire says. On F5's tree at TT,
``u_decoder.units_end[4]`` read 119.8 ps with the flow's values, 120.0 ps
with the clock wire raised to 0.1 kohm/um, and 265.0 ps with the signal
wire raised to 0.1 kohm/um. The 43 ohm/um clock value in the per-layer
file has therefore never reached a leaf net.

A second trap met on the way: after new wire values alone, slews read pin
by pin in the same session kept the previous estimate unless the delays
were invalidated and found again (``sta::delays_invalid``,
``sta::find_delays``). The new helper ``wire_estimate`` in
flow/cts_split.tcl does both.

The clock wire was fitted on F5's tree and routed pins at TT
(scripts/fit_clock_wire.py). Over the 463 pins that routed at 30 ps or
more:

==============  ===========  ==========  ========
R (kohm/um)     C (fF/um)    Mean error  RMS
==============  ===========  ==========  ========
0.020           0.174        -10.8 ps    11.9 ps
0.030           0.174        -8.0 ps     9.6 ps
0.0406 (flow)   0.174        -4.9 ps     9.0 ps
0.050           0.174        -2.0 ps     10.4 ps
0.025           0.210        -7.2 ps     9.0 ps
0.030           0.210        -5.6 ps     8.4 ps
==============  ===========  ==========  ========

The estimate cannot follow both kinds of error. It is 35 ps pessimistic on
the long decoder net, which routed on M4, and up to 28 ps optimistic on
short nets that routed on M2 and M3 with many vias (the worst,
``u_ru_map.entry[17]``, read 20 ps and routed at 46 ps). The target is
therefore taken from the envelope rather than from the mean. With 0.030
kohm/um and 0.210 fF/um, every F5 pin that the estimate put at or under
40.4 ps routed at 55 ps or less, 5 ps inside sign-off's limit for the
spread between runs. The tree stage's target is 40 ps at TT
(CTS_CLOCK_SLEW_TYPICAL), checked at SS, TT and FF by ``make cts-slew``,
which fails at TT and stops the flow before detailed routing.

Fix: clones of slow leaf drivers
--------------------------------

flow/cts_clone.tcl runs after the sink moves and before the trim. A leaf
net of either clock whose worst pin is over CTS_CLONE_SLEW (46 ps at SS,
the TT target times the SS to TT ratio of 1.15 that wire-bound nets show)
is cut along the longer side of its sinks where the larger half is
shortest, which falls into the widest gap. The half away from the driver
moves to a copy of the driver at its centre, fed from the driver's own
input net, so both halves stay at the same level of the tree and the trim
balances them. Dummy loads stay with the driver. SRAM clock pins cannot be
split, so the SRAM gates become ICGx8DC, whose pins read 22 to 33 ps at TT
on F5's tree against 52 to 61 ps with the ICGx3, and arrive 16 ps earlier
at TT.

Each trial starts from F5's placement at 4 threads and runs the tree stage
and global route. Pin slews are the tree stage's clock-wire estimate.

=====  ==============================  ====  =====  ======  ===========  ==============  ==========  ===========
Trial  Change                          Tree  Hold   Hold    Spread SS,   Worst pin TT    SRAM        Global
                                       WNS   (ps)   cells   FF (ps)      (estimate)      offset FF   route WNS,
                                       (ps)                                              (ps)        hold (ps)
=====  ==============================  ====  =====  ======  ===========  ==============  ==========  ===========
F5     G7 sink moves, no clones        88.4  +8.6   1,806   65.0, 55.1   119.8 (signal   11.4, 27.9  +58.8, +10.0
                                                                         wire)
G8     clones by the median, 0.020     90.4  +8.6   1,820   65.0, 52.0   not read        13.9, 28.6  +62.4, +10.0
       kohm/um, 57 ps at SS
G9     clones by the widest gap        90.4  +8.6   1,800   65.0, 52.0   60.7 (SRAM)     13.9, 27.4  +57.9, +10.0
G10    G9, ICGx5 SRAM gates, 0.025     89.6  +8.8   1,773   67.0, 46.7   46.1 at 50 ps   11.6, 24.6  +51.9, +9.9
       kohm/um                                                           target (pass)
G11    G10 with the SRAM pass stop     89.3  +8.5   1,757   64.8, 50.3   not read        15.7, 27.3  +51.0, +10.0
       (flow/cts_skew.tcl)
=====  ==============================  ====  =====  ======  ===========  ==============  ==========  ===========

G8 split six nets and, through stale slews, two of them needlessly. From
G9 on, one clone split the decoder net at its gap. G10 and G11 lost 6 to
8 ps at global route against G9, which follows the faster SRAM gates
rather than the clones. Global route stayed above its 45 ps margin with no
overflow in every trial.

The settings that F6 took (0.030 kohm/um, 0.210 fF/um, 40 ps at TT, 46 ps
at SS, ICGx8DC SRAM gates) came from the fit after G11 and went untried
into F6. Against 40 ps, ``make cts-slew`` on G10's tree lists 50 pins at TT: 5
SRAM pins on ICGx5 gates and 45 register pins up to 57 ps
(u_decoder.n_ltf, u_decoder.thresholds_end, u_sweep.flush), which the
46 ps clone limit is expected to split.

SRAM passes of the trim
-----------------------

The SRAM passes of flow/cts_skew.tcl never settled within their five
passes in the second round, and F5 ended the same way. F5's log shows
why::

    cts_skew: SRAM pass 1, 8 SRAM clocks moved, 8 moved back, 0 delayed

* The slew guard sent every move onto an already slow tap back, and the
  rejected tap was ruled out alone, so the next pass picked the next slow
  tap. ``chain[3].u_ram_p1_h0`` tried four taps this way.
* A tap's latency was read before the move, without the load that the
  move adds, so moves overshot and some SRAMs flipped between two taps.
* The window itself moved each pass (the floor read 397.8 to 402.2 ps),
  partly because SRAM gates hung on register nets made those registers
  later.

The passes now skip taps already over the guard's limit, time each kept
move again and undo it when it brings its SRAM no nearer its window,
takes it further below its floor or makes the latest register later, and
end when every SRAM is inside, when a pass keeps nothing, or when the
SRAM nets repeat an earlier pass (CTS_SRAM_PASSES = 8). The window and
the guard are unchanged. Three trials on F5's placement (S1 to S3, tree
stage only, S3 also global route) added these rules one by one.

=====  ===========================  =============  ===========  ==========  =============
Trial  Rules                        SRAMs outside  Spread SS,   SRAM        Global route
                                    the window     FF (ps)      offset FF   WNS (ps)
                                                                (ps)
=====  ===========================  =============  ===========  ==========  =============
F5     limit of five passes         not reported   65.0, 55.1   11.4, 27.9  +58.8
S1     gain check only              8 of 16        69.0, not    not read    not run
                                                   read
S2     with the latest register     4 of 16        70.3, 58.4   not read    not run
S3     with the floor               4 of 16        62.7, 53.9   11.4, 27.4  +53.2
=====  ===========================  =============  ===========  ==========  =============

S3 ended at pass 5 because no further move kept a gain. Its four SRAMs
outside the window are all late at FF, by 2.3 to 8.6 ps, with offsets of
11.4 to 17.7 ps where 20 ps is the aim, and 19 ps or more above the floor
at SS. 4_cts_sram_window.rpt lists each SRAM and the stage log prints a
``cts_skew: SRAM outside window`` line for each. G11 carries the same
rules with the clones and ICGx5 gates and ended at pass 7 with 4 of 16
outside. S3 was run at 4 threads and F5 at 8, so its 5.6 ps less at
global route is not read as a loss of the rules.

F6: the closure run stopped by the tree check
---------------------------------------------

F6 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit d5cdcea, the settings above with the SRAM pass
stop and the separate loop index of the station table. Placement ended at
+125.7 ps. The tree stage split ten leaf nets in two passes::

    cts_clone: pass 1, clknet_1_1_0_u_decoder.header_clk (11 sinks, 100.1 ps) split
    cts_clone: pass 1, clknet_leaf_74_clk_regs (4 sinks, 79.6 ps) split
    cts_clone: 10 leaf drivers cloned, 0 leaf nets still over 46 ps

and ended at +89.2 ps of setup and +8.1 ps of hold with 1,846 hold cells,
a spread of 69.5 ps at SS and 46.5 ps at FF, and SRAM offsets of 11.2 to
19.7 ps at FF. All 16 SRAMs ended up to 8.6 ps late against their target
at FF and inside their floor at SS, which the passes reported::

    sram_outside_window 16 of 16, passes ended at pass 6, which kept no change

Global route ended at +45.6 ps and +10.0 ps of hold with 214 hold cells
and no overflow. ``make cts-slew`` then stopped the flow before detailed
routing, as it should::

    cts_slew: typical (TT), 11451 clk and 57 clk_mac pins, worst 40.8 ps at u_decoder.ru_wr_last[7]$_DFF_P_/CLK, 1 over 40.0 ps
    cts_slew: FAIL 1 clock pins over 40 ps at the typical corner
    cts_slew: slow (SS), ... worst 46.1 ps at chain[1].u_ram_p0_h1.u_mem/clk, 33 over 40.0 ps
    cts_slew: fast (FF), ... worst 39.2 ps at u_decoder.ru_wr_last[7]$_DFF_P_/CLK, 0 over 40.0 ps

The pin sits on a wire-bound net that read 39.2 ps at FF and 40.8 ps at
TT, so its slow-corner figure was under the 46 ps clone limit, which had
assumed an SS to TT ratio of 1.15. No pin is faster at SS than at TT, so
commit d19c7da splits at 38 ps at SS, the target less 2 ps for the
legalisation after hold repair, and runs the clone step a second time
after the trim, whose slew guard reads the signal wire. On F5's tree that
rule made 41 clones in three passes, and left no leaf net over 38 ps at
SS. A split also lengthens the parent net, which the next pass then
splits (``clknet_1_0_1_clk_regs`` went to 88.4 ps after pass 1 there).
The closure run F7 carries it.

F7: the closure run with the 38 ps limit
----------------------------------------

F7 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
a clean checkout of commit d19c7da. Its placement is F6's. The first clone
round split 26 nets and the round after the trim 27 more, and
``make cts-slew`` passed at every corner::

    cts_slew: typical (TT), 11451 clk and 57 clk_mac pins, worst 35.6 ps at chain[1].u_ram_p0_h1.u_mem/clk, 0 over 40.0 ps
    cts_slew: slow (SS), ... worst 45.7 ps at chain[1].u_ram_p0_h1.u_mem/clk, 3 over 40.0 ps
    cts_slew: fast (FF), ... worst 30.8 ps at chain[1].u_ram_p0_h1.u_mem/clk, 0 over 40.0 ps

The balance of the tree suffered. The stage ended at +88.4 ps of setup and
+7.7 ps of hold with 2,752 hold cells (1,846 in F6), a spread of 76.6 ps at
SS and 53.8 ps at FF, and SRAM offsets from -43.9 to +18.7 ps at FF, with
all 16 SRAMs outside their window. Global route ended at +45.1 ps and
+10.0 ps with no overflow.

* The round after the trim split 27 nets of the gate tree, whose slow
  pins were clock-gate inputs. Neither sign-off nor ``make cts-slew``
  reads those pins, and a split there shifts whole gated branches after
  the trim has balanced them.
* The trim's slew guard reads every pin in the signal-wire estimate
  against 50 ps at SS. The ICGx8DC's clock input is larger than the
  ICGx3's, so moving an SRAM gate onto a tap now takes the tap over the
  guard, and 12 to 15 SRAM moves a pass went back. The floor then held the
  SRAMs at the latest register less 66 ps, and the latest register had
  moved out to 483 ps.

G12 (branch clone-register-pins, F7's placement, 4 threads) judges clones
on register and SRAM pins only. It made 18 clones before the trim and
none after, and passed ``make cts-slew`` (35.7 ps at TT), but its spread
rose to 93.2 ps at SS and 65.8 ps at FF, with SRAM offsets of -35.8 to
+2.6 ps and 2,945 hold cells. Global route read +49.3 ps. Its SRAM pass
moved none of the 16 SRAMs (15 moved back for slew), which points at the
slew guard rather than at the clones. G13 reads the guard, like the
clones, on register and SRAM pins in the clock-wire estimate against the
clone limit, and searches the clock arrivals again after each such
estimate (its first try stopped on a missing arrival).

=====  ==========================  ======  =====  ======  ===========  ==============  ==========  ==========
Run    Change                      Clones  Hold   Hold    Spread SS,   make cts-slew   SRAM        Global
                                           (ps)   cells   FF (ps)      at TT           offset FF   route WNS,
                                                                                       (ps)        hold (ps)
=====  ==========================  ======  =====  ======  ===========  ==============  ==========  ==========
F6     46 ps at SS                 10      +8.1   1,846   69.5, 46.5   40.8 ps (fail)  +11.2,      +45.6,
                                                                                       +19.7       +10.0
F7     38 ps, every sink, twice    53      +7.7   2,752   76.6, 53.8   35.6 ps         -43.9,      +45.1,
                                                                                       +18.7       +10.0
G12    38 ps, register pins        18      +7.7   2,945   93.2, 65.8   35.7 ps         -35.8,      +49.3,
                                                                                       +2.6        +10.0
G13    G12 with the guard on       18      +6.9   2,153   63.8, 44.0   36.0 ps         +11.5,      +60.3,
       register pins                                                                   +21.7       +6.5
=====  ==========================  ======  =====  ======  ===========  ==============  ==========  ==========

G13's rules are in commits 6940fd8 and e9ae400 and have not been routed.
Its global route left hold at +6.5 ps, under the stage's 10 ps margin,
after 186 hold cells, which was not read further.

Before and after
----------------

Slew at TT of the pins that failed before, on F5's routed block (the
flow's extraction) and on F7's (sign-off's TT extraction), from ``make
clock-slew-table``:

===========================================  ============  ============  ===============================
Pin                                          F5            F7            Net in F7
===========================================  ============  ============  ===============================
u_decoder.units_end[4]                       85.0 ps       14.8 ps       clknet_1_0_0_u_decoder.header_clk
u_decoder.stations[0]                        84.9 ps       11.9 ps       cts_clone_net_25
u_decoder.stations[1]                        84.5 ps       12.8 ps       cts_clone_net_24
u_decoder.stations[3]                        84.4 ps       11.9 ps       cts_clone_net_25
chain[1].u_group_sum.sum_i[0] (F4's worst)   35.0 ps       12.7 ps       cts_clone_net_8
chain[3].u_ram_p1_h0.u_mem/clk (SRAM)        65.9 ps       26.2 ps       its ICGx8DC gate
===========================================  ============  ============  ===============================

F7's worst pin is ``u_ru_map.entry[7].last[2]`` at 45.3 ps (27.3 ps in
F5), one of the short nets that route on M2 and M3 and that the estimate
reads low. Sign-off read the same 45.3 ps and passed the clocks check at
every corner and mode. In the signal-wire estimate, F7's tree-stage
database read 41.2 ps at TT and 50.3 ps at SS at worst, on
``chain[1].u_ram_p0_h1.u_mem/clk``.

Not run
-------

* No trial was routed in detail. F7 is the first routed run with clones,
  and G13's rules have not been routed.
* Sign-off's own extraction of F5 read 79.6 ps where the flow's read
  85.0 ps on the worst pin. The fit uses the flow's extraction.
* The SS to TT ratio of 1.15 was read on the decoder net only. Nets bound
  by their driver scale more, so the SS limit is conservative for them.
