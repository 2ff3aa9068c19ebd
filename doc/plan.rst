Sounder plan
============

The sounder analyzes the HE-LTF symbols of an uplink OFDMA trigger-based
PPDU for one 160 MHz radio. It takes one tone across four receive chains
per clk cycle from the receive FFT, despreads the P-matrix cover code into a
channel estimate per chain and stream, sweeps that estimate for received
power per station and stream, and sends the MAC one 32-bit correction record
per station. The block is hardened flat in ASAP7 at 1.0 GHz, with sixteen
256x64 SRAMs (``fakeram_256x64``) and about 50,000 placed standard cells.

The ports, the packet format, the states, the records and the arithmetic
are specified in *Sounder interface* and are not repeated here.

Units and data flow
-------------------

Tones enter at the north edge and go down through one slice per chain to
the SRAMs on the south edge. The sweep gathers read data from all four
slices at the centre column, where the records leave through the south
edge. Every module has its own file.

===================  =====================  ========  =======================================================
Unit                 Module                 Copies    Function
===================  =====================  ========  =======================================================
tone ingress         ``tone_ingress``       1         pin registers, word kinds, tone and symbol counters,
                                                      sounding state machine, control repeaters into each slice
RU map               ``ru_map``             1         RU table of 2 x STATIONS entries (first tone, last tone,
                                                      station) and two walkers that tag tones with their station
group summer         ``group_sum``          4         per chain, the four-tone group sum and the alternating
                                                      sum t0 - t1 + t2 - t3 of I and Q
noise accumulator    ``noise_accum``        1         abs(uI) + abs(uQ) over the four chains for each whole
                                                      group, summed over the range in progress
despreader           ``despreader``         4         per chain, P-matrix signs of the current symbol and the
                                                      read-modify-write of the group's two words
estimate memory      ``estimate_ram``       16        wrapper of ``fakeram_256x64`` with its clock gate
power sweep          ``power_sweep``        1         sweep sequencer, read gather, eight 16x16 squarers, sum
                                                      across chains, running sums per stream for the range
station table        ``station_table``      1         STATIONS contexts, spread over the four slices
correction engine    ``correction_engine``  1         log2, SNR, MCS, power correction, record and status
config decoder       ``config_decoder``     1         packet parsing and checks, table writes, thresholds
record FIFO          ``record_fifo``        1         16 x 32 asynchronous FIFO from clk to clk_mac
record port          ``record_port``        1         clk_mac valid/ready output register
wrappers             ``clock_gate``,        many      ICG with test enable, two-flop synchronizer, reset
                     ``sync_bits``,                   synchronizer
                     ``reset_sync``
===================  =====================  ========  =======================================================

A station context holds the station's target RSSI and stream count, its
whole-group count G, noise total A and four stream powers P0 to P3. Noise
totals are added while the symbols arrive, group counts and powers during
the sweep, and the correction engine reads each context once after the
sweep.

The noise measure sums absolute values rather than squares, following "A
BIST Architecture for Sigma Delta ADC Testing Based on Embedded NOEB
Self-Test and CORDIC Algorithm", section IV (Modified NOEB using absolute
sum value). The noise path therefore needs adders only, and the eight
squarers serve the sweep alone.

Sounding sequence
-----------------

The states and the outcome of every word kind in every state are tabled in
*Sounder interface*, section States. The state machine in ``tone_ingress``
follows that table. A normal sounding runs as follows.

#. A P word in idle starts parse. The station contexts are cleared, and
   the config decoder writes the RU table, the station configuration and
   the thresholds as the words arrive, checking them on the way.
#. After the check word the decoder reports pass or fail. A passed packet
   arms the sounder. A failed one goes to reject, where the correction
   engine writes its single malformed record, and then to quiet idle.
#. The F word of symbol 0 starts receive. The ingress walker of ``ru_map``
   tags each tone, ``group_sum`` forms the sums of each group,
   ``noise_accum`` adds the whole groups, and each despreader updates its
   chain's estimate.
#. After the last tone of the last symbol the sounder is busy, and the
   overrun flag is taken into the sounding. The sweep starts once the last
   read-modify-write has written.
#. After the sweep's last flush, the correction engine reads the contexts
   in station order and writes the records into the FIFO. When the last
   record is in the FIFO the sounder returns to idle, not quiet.

A P word in armed or receive abandons the sounding. The abandoned tones
still in the pipeline (pin register to despreader and noise accumulator)
must leave it before the new packet's table writes and context clear take
effect, and the noise accumulator drops its running sum. The abandoned
sounding gives no records, so none of its updates may reach a context of
the next one.

Memories
--------

Each chain owns four SRAMs, indexed by stream pair p (streams 0 and 1, or 2
and 3) and bank h (group parity). Group g of chain c is held at address
g[8:1] of SRAM (c, p, g[0]), instance ``chain[c].u_ram_p<p>_h<h>``. A word
is {Q(2p+1), I(2p+1), Q(2p), I(2p)}, four 16-bit two's complement
accumulators.

LTF symbols
~~~~~~~~~~~

A chain completes a group every four tone words. Its despreader reads both
words of the group (streams 0 to 3) from the two SRAMs of bank g[0], adds
or subtracts the group sum by the P-matrix sign of each stream for the
current symbol, and writes both words back.

=======  ==================================================================
Cycle    Access of chain c
=======  ==================================================================
t        read both SRAMs of bank g[0] at g[8:1]
t + 1    read data into the channel registers
t + 2    sums and differences into the write registers
t + 3    write both words
t + 4    next group, other bank
t + 8    next read of bank g[0]
=======  ==================================================================

Symbol 0 writes P[q][0] times the group sum without reading, so the memory
needs no clearing and words left by an earlier sounding are never read.

A read never meets a pending write. An SRAM is used by every other group of
its chain, so its next read comes at least 8 cycles after the last, while
the write lands 3 cycles after its own read. Cycles with ``tone_valid`` low
only widen this spacing. The same address returns in the next symbol, 2,048
tone words later. Each SRAM thus sees at most one read and one write in 8
cycles.

Sweep
~~~~~

The sweep starts only after the last read-modify-write of the last symbol
has written. In cycle 4g + q the squaring array takes stream q of group g
from all four chains, I and Q, which is eight squares. The word of pair 0
serves q = 0 and 1 and the word of pair 1 serves q = 2 and 3. Each chain
therefore reads one word every 2 cycles and each SRAM once in 8 cycles. The
512 groups of four streams take 2,048 cycles. The sweep walker of
``ru_map`` tags the groups again from the same table, and only whole groups
are added to a station.

Accumulator range
~~~~~~~~~~~~~~~~~

A group sum of four 12-bit tones lies between -8,192 and +8,188. Each row
of the P matrix for four symbols (IEEE Std 802.11ax-2021, subclause
27.3.11.10, HE-LTF field) has three +1 entries and one -1 entry. The
largest estimate is 3 x 8,188 + 8,192 = +32,756 and the smallest is
3 x (-8,192) - 8,188 = -32,764. Partial sums after fewer symbols, and
soundings of one or two symbols, stay inside these bounds, so 16 bits
hold every case.

Pipeline at 1 GHz
-----------------

Every unit is pipelined for clk at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 30 ps setup uncertainty. We budget about 12 to 14 levels of
simple logic between flops, for example an 11-bit compare, a 16-bit add, or
a 4:1 mux with a small function. The fixed points are:

* Tone pins arrive 400 ps into the cycle. Each goes through its pin buffer
  straight into a register beside the pin.
* SRAM clock-to-output is 218 ps in the macro's typical-only Liberty view,
  and we take 240 ps with a 10% derate (estimate). Read data goes into a
  register in the channel beside the macro before any logic. Address,
  write data and enables come from registers in the same channel.
* Sweep read data travels up to about 180 um from the end slices to the
  centre. It takes one register stage at each slice boundary, and the
  nearer chains get matching stages, so all four chains arrive in the
  same cycle.
* A 16x16 squarer takes three stages and the sum across chains two. The
  running sums of the range in progress stay inside the array, and the
  42-bit adds are split into two stages.
* At the end of a range the running sums go to the owning context over a
  pipelined context bus. A context takes at most one update in 20 cycles.
  Every RU entry spans at least 26 tones, and 26 tones hold at least five
  whole groups wherever they start (five when the RU starts at tone
  4k + 1, six otherwise). Five groups take 20 cycles in a symbol and in
  the sweep, so a context's add has time to finish and no 1 GHz loop
  crosses the strip.
* The correction engine reads the contexts in turn over the same bus and
  handles one station every 2 cycles, faster than the record port drains
  at one record per clk_mac cycle (2.5 clk cycles).

Clocks, resets and modes
------------------------

=========  =========  ==========================================================
Clock      Frequency  Drives
=========  =========  ==========================================================
clk        1.0 GHz    everything except the read side of the record FIFO and
                      the record port
clk_mac    400 MHz    FIFO read side and record port, asynchronous to clk
=========  =========  ==========================================================

In ``shift`` mode scan_en is 1 and both clocks run at 100 MHz. ``func`` is
the normal mode.

Both resets are asynchronous at the pins. rst_n passes through a
``reset_sync`` of three clk flops and mac_rst_n through one of two clk_mac
flops, and all logic uses the synchronous active-high reset from them,
because the ASAP7 scan flops have no asynchronous reset. Assertion
therefore also passes the synchronizer, which sets the edges given in
*Sounder interface*, section Resets. While scan_en is 1 the synchronizer
output is held inactive so that shift data is not disturbed.

Every ``clock_gate`` opens on its enable, on its domain's synchronized
reset and on scan_en (ENA = enable or rst, SE = scan_en). Reset thus
reaches registers behind a gate that would otherwise be closed. The gated
groups are each SRAM, each slice's channel registers, the squaring array,
each station context, the correction engine and the configuration tables.

The minimum low time of each reset is given in *Sounder interface*, section
Resets. It covers three clk_mac periods of synchronizer, the gate latch,
one reset cycle of every pipeline and the FIFO clear handshake below.

Record FIFO crossing
--------------------

The record FIFO is the only data crossing between the clocks. Its 16 x 32
storage is written on clk and read on clk_mac. The Gray-coded write and read
pointers cross through ``sync_bits`` (two flops per bit), and a word is read
only after the synchronized write pointer shows it, so the word has been
stable for at least two clk_mac edges.

The resets cross in two places:

* rst_n alone holds the write side and sends a clear request through
  ``sync_bits`` to clk_mac. The clk_mac side clears its read pointer,
  blocks reads and acknowledges through ``sync_bits``, and only then is the
  write side released. A record already in the record port stays there
  until it is taken.
* mac_rst_n clears the read side and the record port. Its synchronized copy
  in clk (``mac_in_reset_clk``) clears the write side, and the sounding
  that is busy when this copy rises is void in the correction engine.

With ``rec_ready`` high the correction engine writes one record every
2 cycles and the port takes one every 2.5. At STATIONS = 20 the write side
sees at most about 11 entries in use, so 16 entries never stall the
correction engine in normal operation.

Floorplan
---------

The sizes below are first estimates. They are recomputed from the first
synthesis of the scan netlist, and the outline is fixed at RTL freeze.

* The core is about 375 x 63 um, a 6:1 strip running east to west.
* From west to east it holds slice 0, slice 1, the centre column, slice 2
  and slice 3. Slice c serves chain c.
* A slice has its chain's four SRAMs in one row on the south edge. The two
  SRAMs of a bank face each other across a channel of about 8 um, one
  mirrored, since all macro pins are on one M4 edge. The channel rows run
  from macro edge to macro edge and hold that bank's address, write and
  read registers and its adders. Macro backs abut across a placement
  blockage. A slice is 4 x 16.72 + 2 x 8 = 82.9 um wide, so the four take
  331.5 um and leave a centre column of about 44 um.
* The north band, about 20 um deep above the SRAM row, holds each slice's
  input registers, group summer, despreader control and the station
  contexts k with k mod 4 = c. The RU map, config decoder, noise
  accumulator and tone control sit in the north bands of slices 1 and 2,
  next to the centre.
* The centre column holds the squaring array with its running sums, the
  sweep sequencer, the correction engine, the record FIFO and the record
  port.
* The stock ASAP7 tap script puts an endcap tap at both ends of every row
  segment, which meets the 30 um tap rule in the channels.
* Macros, pins and blockages are placed by a script that finds them by
  query.

============================================  ==============================================
Pins                                          Place
============================================  ==============================================
``tone_data`` lane c (chain c)                north edge, over slice c
``tone_data[71:24]`` (configuration lanes)    north edge, lanes 1 and 2 next to the centre
``tone_valid``, ``tone_first``,               north edge, centre
``tone_config``
``rec_valid``, ``rec_data``, ``rec_ready``    south edge, centre
``clk``, ``clk_mac``, ``rst_n``,              west edge
``mac_rst_n``, ``scan_*``
============================================  ==============================================

Starting utilization
~~~~~~~~~~~~~~~~~~~~

We define starting utilization as the standard-cell area of the scan
netlist over the row area left after macros, halos and blockages, and hold
it at 52% at the floorplan. The core and die are set by area (CORE_AREA,
DIE_AREA), not by CORE_UTILIZATION. The floorplan check prints this figure
beside sign-off's utilisation_pct, which counts cells, taps and macros over
the whole core. With the macros inside it, the sign-off figure reads about
73% at the floorplan and about 78% once placement and repair have added
their buffers (about 7,200 um2 of cells).

Region areas
~~~~~~~~~~~~

Each region is held to about 55% at the floorplan. The floorplan check sums
the placed cell area per region.

=========================  =========  ===========  ===========
Region                     Rows um2   Cells um2    Fill
=========================  =========  ===========  ===========
each channel (8)           336        160          48%
north band, slice 0 or 3   1,700      600          35%
north band, slice 1 or 2   1,700      880          52%
centre column              2,700      1,300        48%
=========================  =========  ===========  ===========

The cell figures are first estimates (a context is about 120 um2, a slice's
own logic about 120 um2, and the RU map, decoder, noise accumulator and
tone control together about 560 um2). They add up to about 5,500 um2
against the 6,100 um2 used for the outline, and the difference is the
error of the estimate plus pin buffers, clock gates and repeaters. The end
slices' north bands have the most room. If the first synthesis puts a
central region above 55%, contexts move to the end slices, since the
context bus reaches every slice.

Clock tree
----------

* clk enters at the west end. A buffered trunk on M6 and M7 takes it to a
  root at the centre of the strip, and branches are balanced east and west
  to each slice, so every leaf is within about 190 um of the root.
* Each SRAM's gated clock is a leaf net of its own. It is planned to
  arrive at least 25 ps before the clock of its channel registers at the
  fast corner. The SRAM inputs need 50 ps of hold and we add 8 ps of hold
  uncertainty, while an SDFHx1 gives about 43 ps clock-to-QN at the fast
  corner, so the early SRAM clock leaves about 10 ps of hold slack before
  wire delay (estimate, SRAM abstract). Hold buffers take the rest. At the
  slow corner the offset grows to about 40 ps, which only costs the short
  register-to-SRAM paths inside the channel.
* The whole spread within clk, SRAM offset included, stays within the
  80 ps skew limit. We split it at the slow corner as one budget: the
  registers within 15 ps of their median at the tree stage, every SRAM no
  earlier than the latest register less 66 ps, and 14 ps left for routing,
  which widened the spread by 12 ps between the tree and the extraction in
  run F3 and by 15 ps in F13. On the routed layout, the ECO slows the
  clock buffers above any SRAM that is still more than 75 ps ahead of the
  latest register (doc/flow.rst, ECO after detailed route). Hold cells take what the SRAM offset no longer gives, and the
  flow repairs the SRAM inputs to 15 ps more hold than the rest, the loss
  that F3 measured on them between global route and extraction.
* No move of the trim may leave a clock pin over 50 ps of slew at the tree
  stage's estimate, below sign-off's 60 ps. Leaf nets that the builder
  spreads over scattered registers can still exceed it (run G1).
* clk_mac has a small tree at the south centre, fed from its west pin.

The tree as built differs from this plan in who draws the trunk. The
stock builder buffers the west pin's net to a root at the centre (two
repeaters) and grows a balanced H-tree from there, every clock gate over 32
registers split into clones at the centre of their share. Our own trunk
with four taps (flow/cts_trunk.tcl, off by default) was tried and left the
gated branches unbalanced, because the builder balances only within the
nets that it is given (runs/cts_round3.rst). The tree buffers are SLVT, and
the flow puts an ICGx8DC_ASAP7_75t_L on every SRAM clock, so that the SRAM
branch scales with the rest of the tree between corners. Our stage then
moves each clock group more than 15 ps from the median onto a nearby tap of
the tree, moves each SRAM's gate onto a tap that clocks the SRAM about
20 ps ahead of its channel at the fast corner, and stitches the scan chains
again in an order that follows the tree (runs/cts_round2.rst,
runs/cts_round3.rst). Hold cells take the rest of the SRAM input hold.

Power grid
----------

* M1 and M2 rails along the rows, M5 and M6 straps over the standard
  cells, and over each SRAM a macro grid of M5 straps on its M4 supply
  stripes.
* M7, M8 and M9 straps above. The block's supply pins are the M9 straps.
* Signals route on M2 to M7. M8 and M9 carry power only.

Static drop is held to 2% per rail, 14 mV at 0.70 V. Sign-off adds 1.8 mW
to each SRAM on top of its Liberty power.

The SRAM clocks are gated because the macro's Liberty view charges
1.345 pJ on every clock edge, rise and fall, whether it is accessed or
not. Ungated, that is 2.69 mW at 1 GHz plus 129 uW of leakage, about
2.8 mW per SRAM and 74 mW for sixteen with the 1.8 mW added. Each SRAM
clock therefore goes through its own ``clock_gate``, enabled one cycle
ahead of ce_in, and idle SRAMs have ce_in low. An SRAM is then clocked in 2
cycles of 8 during symbols and 1 in 8 during the sweep, about 0.8 mW at
most, and the sixteen take at most about 42 mW with the 1.8 mW added
(estimate, typical-only SRAM views). The grid is checked on the workload's
activity by sign-off's power and IR checks.

Scan
----

* Full scan in 8 chains. Chain 7 holds the clk_mac registers (57 flops)
  and chains 0 to 6 share the clk registers evenly, 1,633 or 1,634 flops
  each at STATIONS = 14 (run S14). Chains never mix the two clocks, so no
  lockup latch is needed.
* Flops are mapped so that each has a scan twin, swapped to SDFH cells
  after the floorplan and stitched by placement after global placement by
  our own odb script. The scan ports stand in the RTL with ``scan_out``
  tied low.
* SDFH has only a QN output, and each flop's scan input is driven by the
  QN of the one before it, so a chain inverts at every flop. A bit that
  has passed n flops leaves ``scan_out`` inverted n times.
* The stitcher keeps the stages of a synchronizer in order, and no chain
  ends on a synchronizer's first stage, so that stage's output goes only
  to the next stage's cell.
* In ``shift`` mode scan_en opens every clock gate through its test enable
  and holds the reset synchronizer outputs inactive.

Sizes and margins
-----------------

The SRAM figures (size, clock-to-output, setup and hold, power) come from
the kit's abstract views of ``fakeram_256x64``, whose Liberty is
typical-only. Figures that rest on them are marked as estimates.

Latency
~~~~~~~

The limit is 2,200 clk cycles from the last tone to the last record's
transfer with ``rec_ready`` high (*Sounder interface*, section Timing
figures).

===========================  ==================  ==============================================
Term                         clk cycles          Reason
===========================  ==================  ==============================================
drain                        6                   last tone through the pin register, group summer
                                                 and the last read-modify-write
sweep                        2,048               512 groups x 4 streams, one per cycle
array                        11                  SRAM read, channel register, gather stages,
                                                 3 squarer and 2 sum stages, running sum
flush and context read       6                   last flush over the context bus, first read
correction                   10                  correction pipeline of one station
FIFO                         11                  write pointer register, pointer synchronizer
                                                 (up to three clk_mac periods), port register
records                      2.5 x STATIONS      one record per clk_mac cycle
total                        2,092 + 2.5 x       about 2,127 at 14 and 2,142 at 20
                             STATIONS
===========================  ==================  ==============================================

The margin is at least 58 cycles at STATIONS = 20. No term rests on the
SRAM timing beyond its fitting inside one cycle. At STATIONS = 14 the
``workload`` run of the bench measures 2,132 cycles
(``bench_latency_cycles``, *Verification*, section Results), 68 cycles
inside the limit.

Flops and cells
~~~~~~~~~~~~~~~

==========================================  ===========  ================================================
Unit                                        Flops at 16  Basis
==========================================  ===========  ================================================
channels (8)                                2,200        two 64-bit read and two 64-bit write registers,
                                                         address and enables per channel
station contexts (16)                       3,520        220 each (target 8, N_SS 3, G 10, A 27,
                                                         P0 to P3 4 x 42)
RU map                                      860          32 entries x 27 bits (first 11, last 11,
                                                         station 5)
power sweep                                 1,050        gather stages, squarer pipeline, sums
record FIFO and port                        560          16 x 32 storage, pointers, synchronizers, port
tone ingress and group sums                 430          pin registers, counters, four group summers
correction engine and config decoder        500          correction pipeline, thresholds 13 x 8,
                                                         packet registers
total                                       about 9,300  with synchronizers and small control
==========================================  ===========  ================================================

One station context is about 220 flops and 600 cells, with four 42-bit
adds, one 27-bit add and its clear. We estimated the synthesized netlist
at about 35,000 cells at STATIONS = 16 and about 38,000 at 20, and
placement, repair and hold buffers to bring the placed design near 50,000
cells. These first estimates at the planned value set the first outline
below. The measured figures and the value built are given under Station
contexts.

Area and outline
~~~~~~~~~~~~~~~~

The 9,300 scan flops at 0.36 um2 each (SDFHx1) give about 3,400 um2, and
the other 25,700 cells at about 0.105 um2 give about 2,700 um2, so the scan
netlist is about 6,100 um2. At 52% it needs about 11,700 um2 of rows. With
11,235 um2 of SRAM (estimate, abstract size) and about 660 um2 of halos and
blockages, the core is about 23,600 um2, which at 6:1 is near 375 x 63 um.
The height is the SRAM's 42 um plus a north band of about 20 um. The width
is four slices of 82.9 um and the centre column.

Port budgets
~~~~~~~~~~~~

==============================  ===========  ======  ===========================================
Ports                           Clock        Delay   What is left inside the block
==============================  ===========  ======  ===========================================
``tone_*`` in                   clk 1.0 ns   400 ps  pin buffer and register beside the pin
``rec_valid``, ``rec_data``     clk_mac      1.1 ns  port register clock-to-Q, pin buffer and
out                             2.5 ns               wire to the south centre
``rec_ready`` in                clk_mac      1.0 ns  port register load and FIFO read pointer step
                                2.5 ns
``scan_*`` in and out           100 MHz      4 ns    first and last flop of each chain
==============================  ===========  ======  ===========================================

The FFT's output flops abut the north edge, which sets the 400 ps. The MAC's
trigger scheduler sits across a channel to the south, which sets the
clk_mac budgets.

Stage setup margins
~~~~~~~~~~~~~~~~~~~

Each of placement, clock tree and global route keeps a written setup margin,
such that the stage's WNS minus its margin never exceeds the extracted WNS
before the ECO. The margins stand in flow/margins.txt, which the Makefile
passes to each stage's setup repair and ``make stage-margins`` reads. Each
is the largest loss from its stage to that extraction in the closure runs
(runs/route.rst), rounded up to 5 ps.

===============  ============  ====  ======
Stage            Largest loss  Run   Margin
===============  ============  ====  ======
placement        130.4 ps      F3    135 ps
clock tree       85.3 ps       F3    90 ps
global route     55.4 ps       F8    60 ps
===============  ============  ====  ======

The flow has built with these margins since run F10.

Station contexts
~~~~~~~~~~~~~~~~

STATIONS = 16 was the planned value, and 12 to 20 are accepted. The
latency holds at 20, so the choice rests on size: we take the value whose
placed design comes nearest 50,000 cells. The design is built at
STATIONS = 14.

The first synthesis at 16 (Yosys stat mapped to the slow-corner library)
gave 44,163 cells and 12,078 flops, and 45,956 cells and 13,186 flops at 20,
so a context costs about 450 cells and 280 flops.

The synthesized design is larger than the first estimate above: 8,486 um2
in the scan netlist against 6,100 um2, and about 12,050 flops against
9,300. The outline was therefore redrawn from the scan netlist at 16, at
the same 52% definition: the core is 405.2 x 67.5 um (6.0:1). The outline
is fixed at RTL freeze.

We then placed the design at 16 and at 14 with the placement settings of
the closure flow, on the frozen outline. The synthesis figures are from
the same flow's flattened synthesis, without macros and before the scan
swap. It maps to more cells than the per-module statistics of the first
synthesis. Utilization is as defined above, with sign-off's
utilisation_pct in parentheses.

=================================  ===============  ===============
Figure                             STATIONS = 16    STATIONS = 14
=================================  ===============  ===============
Run                                C1               S14
Cells at synthesis                 51,048           49,939
Flops at synthesis                 12,046           11,492
Clock gates at synthesis           125              115
Placed cells, taps excluded        51,285           50,119
Utilization, floorplan             52.9% (72.5%)    51.1% (71.5%)
Utilization, placed                54.4% (73.4%)    52.6% (72.4%)
=================================  ===============  ===============

A context costs about 583 placed cells, so 13 would place near 49,540
cells and 15 near 50,700. 14 is the nearest to 50,000, and STATIONS is 14
in every module. The outline was kept as frozen, and 51.1% at the
floorplan is the starting utilization at 14. An earlier reading of the
first placement at 16 (run P3, 51,125 cells) kept 16 by comparing steps of
four contexts. Counted per context, 14 is nearer.

RTL freeze
----------

The RTL was frozen at its state in commit be7aa54, and the outline with
it. The first routed run (F2 in runs/, STATIONS = 16) called for no RTL
change: the bench, the gate-level runs on both netlists, equivalence, the
RTL comparison and the structure and crossing checks all pass on its
netlist. Its misses are in the flow (see signoff/pending).

The freeze was reopened once, to set the default of STATIONS from 16 to 14
in ``sounder`` and in the four modules that take it, because 14 places
nearest the 50,000-cell target (Station contexts). No logic changed and
the outline stayed as frozen. The test cases were regenerated at 14, and
the bench, coverage, mutants and the four-state run were repeated on the
RTL at 14 (*Verification*, section Results). The routed figures below
are from F2 at 16, since no run at 14 has been routed yet.

It was reopened a second time for the station table alone, whose two
accumulate blocks shared one loop index. Two processes then write one
variable, and Yosys's check reported two drivers on it. The second block
now has its own index. The bench, coverage, mutants and the four-state run
passed on the change (*Sounder design review*, finding L7).

It was reopened a third time for two mends. A clk_mac reset now voids
only the sounding that is busy when the clk side sees the reset begin
(Record FIFO crossing), and three control registers of the power sweep
have a reset, so that the synthesized netlist keeps ``rec_valid`` known
(*Verification*, section Four-state runs). The outline stayed as frozen.

=========================================  ============================
Item                                       Frozen value
=========================================  ============================
Die                                        409.536 x 71.82 um, 29,413 um2
Core                                       405.216 x 67.5 um, 27,352 um2
Utilization as defined, floorplan (S14)    51.1%
Utilization as defined, routed (F2)        58.8%
utilisation_pct, floorplan (S14)           71.5%
utilisation_pct, routed (F2)               76.0%
=========================================  ============================
