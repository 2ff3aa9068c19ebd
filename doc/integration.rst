Sounder integration notes
=========================

The chip has two sounder instances, one per 160 MHz radio. Each is the same
hardened flat block, a die of 409.536 x 71.82 um with a core inset by
2.16 um on every side, placed unrotated in the strip between its radio's
receive FFT to the north and the MAC's trigger scheduler to the south. The
ports, records and reset behaviour are specified in *Sounder interface*,
and the design and its budgets in *Sounder plan*.

Figures in this note come from run F2 (runs/route.rst), the routed build
that sign-off ends SIGNOFF OPEN on, unless another run is named. The block
is not signed off, and the open items stand in signoff/pending.

Pins
----

The FFT's tone lanes enter on the north edge, each over the slice of its
receive chain, with ``tone_valid``, ``tone_first`` and ``tone_config``
above the centre column. The record port leaves on the south edge at the
centre. Clocks, resets and scan are on the west edge, above the SRAM row.
The east edge has no pins.

North and south pins are on M5 and west pins on M4, each a single shape at
the die edge, to be reached by the chip from outside the die.
Every port has a buffer at the pin. The pin table at the end of this note
gives every pin with its edge, layer and position.

Keep-outs and routing over the block
------------------------------------

The block uses every layer up to M7 over its whole die, so the chip must
not place cells or route on M1 to M7 inside it.

=====  =======================================================================
Layer  Use inside the block
=====  =======================================================================
M1     standard-cell rails (no signal wire in F2)
M2-M7  signals, with the clock trees on M4 to M7
M8     power straps east to west, 1.6 um wide, VDD and VSS alternating every
       9.6 um
M9     power straps north to south, 1.6 um wide, VDD and VSS alternating
       every 9.6 um, which are the block's supply pins
=====  =======================================================================

The M8 and M9 straps leave gaps of 8.0 um between them that hold none of
the block's shapes. The chip may route its own wires over the block in
those gaps, on M8 east to west and on M9 north to south. Such wires were
not in the block's extraction, so the chip's flat extraction must include
them with the block's wires below.

Clocks and port timing
----------------------

Both clocks enter at the west edge. The insertion delay below runs from the
block's pin to the register clock pins, taken midway between the early and
late arrival. For clk the earliest pins are SRAM clock pins.

==========  ======  ========  ========  ========  ====================
Clock       Corner  Mean      Earliest  Latest    Source
==========  ======  ========  ========  ========  ====================
clk         SS      510.8 ps  456.2 ps  545.4 ps  sign-off, clock-skew
clk         TT      382.4 ps  not read  not read  sign-off
clk         FF      310.1 ps  258.9 ps  336.2 ps  sign-off, clock-skew
clk_mac     SS      177.0 ps  171.4 ps  197.4 ps  sign-off, clock-skew
clk_mac     TT      138.7 ps  not read  not read  sign-off
clk_mac     FF      116.8 ps  112.0 ps  133.6 ps  sign-off, clock-skew
==========  ======  ========  ========  ========  ====================

The means are sign-off's clock_arrival figures and the earliest and latest
arrivals come from ``make clock-skew``, both on F2.

The port budgets in constraints/func.sdc count from the mean clock arrival
at the block's registers. At each corner the SDC refers every port delay to
the register whose clock arrives nearest that mean (``at_mean_arrival``).
The chip must therefore clock the FFT's output flops and the scheduler's
flops at the time that clk or clk_mac reaches the block's pin plus the mean
of the table, at every corner. The registers on port paths sit within
23.9 ps of the mean (sign-off's port_skew_ns, a check that passed).

=================================  =======  ===========  ===========  =============  ============
Ports                              Clock    Max delay    Min delay    Setup slack    Hold slack
                                                                      (SS)           (FF)
=================================  =======  ===========  ===========  =============  ============
``tone_*`` in                      clk      400 ps       0            +280.6 ps      +7.6 ps
``rec_ready`` in                   clk_mac  1.0 ns       0            +955.4 ps      +16.1 ps
``rec_valid``, ``rec_data`` out    clk_mac  1.1 ns       0            +943.0 ps      +50.6 ps
=================================  =======  ===========  ===========  =============  ============

We read these slacks from the F2 database and its SPEF with
constraints/func.sdc through scripts/load_corner.tcl, at the slow and fast
corners. They are the time that the chip can spend beyond the budgets. The
setup side is wide, while the hold side of the tone bus is only 7.6 ps at
FF. A chip tree that balances the FFT at the slow corner and lets its
output flops run early at the fast corner can use this up, so the balance
should be set at FF and any error put on the late side, where setup has
room. Hold repair at the tree stage had already put about 470 buffers
behind the input ports (run C8, whose tree F2 kept), six of them on the
worst tone path, from ``tone_data[68]``.

Hold margin for flat timing
---------------------------

Hold in the block was closed at FF with 8 ps of hold uncertainty, 5% early
and late derates and clock reconvergence pessimism removed. Sign-off gives
a worst hold slack of +2.0 ps, which ``make sram-hold`` places at an SRAM
data input (``chain[2].u_ram_p1_h1``, ``wd_in[25]``, an estimate because
the SRAM has a typical view only). When the chip times the block flat with
its SPEF, it should use the same 8 ps on paths inside the block. A larger chip-wide hold margin will show hold
misses inside the block that its own sign-off did not see, because the
block leaves only 2.0 ps above the 8 ps. On the port paths the chip can
count on the hold slacks of the table above, over the same 8 ps.

Power and IR drop
-----------------

The block's static IR drop limit is 2% per rail (14 mV at 0.70 V). It is
the block's own share, and the drop in the chip's grid up to the block's
pins adds to it, so the chip-level limit must be divided between the
levels. On the bench's workload, with 1.8 mW added to each SRAM (an
estimate for the SRAM abstract), sign-off gives 56.3 mW and a static drop
of 0.98% (6.9 mV) in F2.

That figure assumes ideal supplies over every one of the 21 VDD and 21 VSS
M9 straps, along their whole length. For it to hold, the chip's grid must
connect to every strap and keep each one at the supply voltage within the
chip's own share, at the block's current (about 80 mA at 0.70 V on the
workload). A grid that feeds the block through only some straps, or only
at their ends, raises the block's drop above the figure, by an amount that
has not been analysed.

The flow's own report (final report of F2) reads more:

.. code-block:: text

   Net              : VDD
   Corner           : slow
   Total power      : 1.32e-01 W
   Worstcase IR drop: 1.65e-02 V
   Percentage drop  : 2.62 %

VSS reads 1.92% (12.1 mV) in the same report. The reading is taken at the
slow corner and divided by 0.63 V, where sign-off divides by 0.70 V, and
its 132 mW comes from the timer's default switching activity, not from the
workload. We take its sources to be the same M9 pin shapes, because a rerun
of the analysis on the F2 database gave the same 16.5 mV with each of
PDNSim's source types (bumps, full and straps). Scaled to the workload's
56.3 mW, 16.5 mV becomes about 7.0 mV, close to sign-off's 6.9 mV, so the
difference lies in the power basis and not in the grid. Note that a chip
whose real activity is nearer the flow's default than the workload would
see the block above its 2% share.

Resets
------

``rst_n`` resets the clk domain and ``mac_rst_n`` the clk_mac domain. Both
are active low, may be asserted at any time and are synchronized in their
own domain for assertion and release alike. Each must stay low for at least
20 ns with both clocks running, which covers three clk_mac periods of
synchronizer, the clock-gate latch, one reset cycle of every pipeline and
the record FIFO's clear handshake (*Sounder interface*, section Resets).
The two may be released in any order.

* At power-up, hold both resets low together for at least 20 ns with both
  clocks running.
* After rst_n rises, tone words at the first two clk edges that sample it
  high are dropped, and words from the third edge on are taken.
* Either reset alone voids a sounding whose records are in flight. The MAC
  sees this through the first bit of the next sounding.
* A record is sent only after both domains are out of reset and the record
  FIFO has been cleared.

The bench drives both resets at exactly 20 ns, alone and together, in
every phase of a record transfer (*Verification*, runs ``rst``,
``macrst``, ``resets`` and ``crossing``), on the RTL and on both netlists.

Receive FFT
-----------

The FFT drives the tone bus on clk, one word per cycle, with no
backpressure. The sounder relies on the following from it.

* Each HE-LTF symbol is 2,048 tone words in tone order, tone word n being
  subcarrier n - 1,024 of the 160 MHz channel. Idle cycles may fall between
  words.
* The FFT's output stage removes the HE-LTF sequence from every tone and
  sets null and guard tones to zero. The sounder does neither, and a tone
  that keeps its sequence sign reads as noise (every SNR near 0 dB).
* Configuration packets come on the same bus as words with ``tone_config``
  high, ahead of the symbols they describe, with their 48 bits on the lanes
  of chains 1 and 2 (``tone_data[71:24]``).

Note that the packet checks let an RU cover guard tones, which the sounder
then measures like any other tone. The zeroing of guard tones is the FFT's
part of the contract.

MAC
---

Records leave on clk_mac (400 MHz) through a valid/ready port. A record is
taken at a rising edge of clk_mac with ``rec_valid`` and ``rec_ready`` both
high, and ``rec_valid`` and ``rec_data`` hold until then. The record layout
is in *Sounder interface*, section Records.

* A sounding with K stations gives K records in station order, the first
  with first = 1 and the last with last = 1, all with one sounding number.
* The MAC accepts a sounding when it has every record from first to last
  with one sounding number. A record with first = 1 discards any sounding
  that has not reached its last record. This is how the MAC learns that a
  reset voided a sounding.
* A malformed packet gives one record with first and last set and status
  malformed.

The last record of a sounding is transferred at most 2,200 clk cycles after
the last LTF tone with ``rec_ready`` high (2,136 in the bench's workload
run of F2's sign-off). If the MAC
holds ``rec_ready`` low the sounder stays busy longer, and a packet or
symbol that arrives while it is busy is dropped and reported as overrun in
the next sounding's records.

Scan
----

The block has full scan in 8 chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the clk registers and chain 7 the clk_mac registers, so
no chain mixes clocks. The lengths come from ``make scan-flush`` on the F2
netlist.

=====  =======  =====  =====================
Chain  Clock    Flops  Data at ``scan_out``
=====  =======  =====  =====================
0      clk      1,712  as shifted in
1      clk      1,713  inverted
2      clk      1,713  inverted
3      clk      1,712  as shifted in
4      clk      1,713  inverted
5      clk      1,713  inverted
6      clk      1,713  inverted
7      clk_mac  57     inverted
=====  =======  =====  =====================

The scan flops have only an inverted output, and each drives the scan input
of the next, so a chain inverts once per flop.

Shift runs as follows.

#. Set ``scan_en`` high. It opens every clock gate through the gate's test
   enable and holds the outputs of both reset synchronizers inactive.
#. Run clk and clk_mac at 100 MHz. The scan pins are timed with 4 ns
   input and output delays against the mean arrival of their chain's clock
   (constraints/shift.sdc).
#. Shift 1,713 cycles to load or unload every chain.
#. Set ``scan_en`` low, then hold both resets low for at least 20 ns with
   both clocks running before functional use, because every register then
   holds scan data.

The reset pins have no effect while ``scan_en`` is high, because the
reset synchronizers' own flops are in the chains and shift scan data.
``scan_en`` must be low in functional mode. In F2 the shift mode has
+221.2 ps of setup slack at SS and +2.0 ps of hold at FF.

What was not checked:

* Capture mode, that is a capture cycle with ``scan_en`` low between a
  load and an unload. Verilator or Icarus Verilog with the cell models of
  tb/scan could simulate it on the layout netlist. It was not tried.
* Stuck-at coverage. No ATPG or fault simulator is installed on this
  machine, and the distribution's package archive offers none. It was not
  measured.
* The resets after a shift, which no simulation has covered.

Slew on the scan enables of the squaring array's clock gate clones is open
at 1.03 ns against 0.32 ns (signoff/pending). The shift-mode slacks above
were read with it in place.

Hand-off views
--------------

``make final`` writes the views into build/flow/results/asap7/sounder/base/
(F2's are in build/f2, which is not committed).

==========  ===================================  ======================================
View        File                                 State in F2
==========  ===================================  ======================================
GDS         6_final.gds                          written, LVS passed, DRC passed on the
                                                 66 of 328 windows that sign-off drew
netlist     6_final.v                            written, with scan stitched
SPEF        6_final.spef                         written by the flow's extraction
SDC         constraints/func.sdc, shift.sdc      committed, one per mode
LEF         none                                 not built yet
Liberty     none                                 not built yet
==========  ===================================  ======================================

Without a LEF and a Liberty view the chip can take the block only flat, from
its netlist and SPEF with the committed SDC.

Pin table
---------

.. include:: pins.inc
