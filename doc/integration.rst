Sounder integration notes
=========================

The chip has two sounder instances, one per 160 MHz radio. Each is the same
hardened flat block, a die of 409.536 x 71.82 um with a core inset by
2.16 um on every side, placed unrotated in the strip between its radio's
receive FFT to the north and the MAC's trigger scheduler to the south. The
ports, records and reset behaviour are specified in *Sounder interface*,
and the design and its budgets in *Sounder plan*.

The block is not signed off, and the open items stand in signoff/pending.
Three runs give the figures in this note, and each figure names its run.

* F4 is the second closure run (commit 1192577) at STATIONS = 14, which
  ended SIGNOFF OPEN with the clock-pin slew open. It gives the clock,
  hold, power and drop figures.
* F3 is the first closure run (commit 1fb4fa8), whose views passed
  check-views.
* F2 (runs/route.rst) is the routed run of the earlier flow at
  STATIONS = 16, with the older clock tree. Some port and pin figures below
  are still F2's, as marked.

Pins
----

The FFT's tone lanes enter on the north edge, each over the slice of its
receive chain, with ``tone_valid``, ``tone_first`` and ``tone_config``
above the centre column. The record port leaves on the south edge at the
centre. Clocks, resets and scan are on the west edge, above the SRAM row.
The east edge has no pins.

North and south pins are on M5 and west pins on M4, each a single shape at
the die edge, to be reached by the chip from outside the die. Every port
has a buffer at the pin. From F3 on, the driver of each output port is
also placed at the core edge next to its pin (flow/port_buffers.tcl), so
that little wire is left between the block's last cell and the chip.

The pin table at the end of this note gives every pin with its edge,
layer and position.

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
block's pin to the register and SRAM clock pins, taken midway between the
early and late arrival.

=======  ======  ========  ========  ========  =========================================
Clock    Corner  Earliest  Mean      Latest    Run and source
=======  ======  ========  ========  ========  =========================================
clk      SS      376.7 ps  415.5 ps  446.3 ps  F4, sign-off's extraction, ``make clock-skew``
clk      TT      not read  320.4 ps  not read  F4, sign-off
clk      FF      234.5 ps  268.8 ps  293.9 ps  F4, sign-off's extraction, ``make clock-skew``
clk_mac  SS      176.9 ps  179.5 ps  186.5 ps  F4, sign-off's extraction, ``make clock-skew``
clk_mac  TT      not read  139.8 ps  not read  F4, sign-off
clk_mac  FF      116.6 ps  118.7 ps  123.8 ps  F4, sign-off's extraction, ``make clock-skew``
=======  ======  ========  ========  ========  =========================================

F4's tree has SLVT buffers and an ICGx3 on each SRAM clock. The clk rows
count every register and SRAM clock pin (11,451 sinks, 16 of them SRAMs),
and the spread within clk is 69.6 ps at SS and 59.3 ps at FF. The routed
figures are the ones to balance the chip against; F4's tree stage read a
mean of 428 ps at SS at the placement estimate, 12 ps more than routed.

The port budgets in constraints/func.sdc count from the mean clock arrival
at the block's registers. At each corner the SDC refers every port delay to
the register whose clock arrives nearest that mean (``at_mean_arrival``).
The chip must therefore clock the FFT's output flops and the scheduler's
flops at the time that clk or clk_mac reaches the block's pin plus the mean
of the table, at every corner. The registers on port paths sit within
23.9 ps of the mean in F2 (sign-off's port_skew_ns, a check that passed).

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
room. In F2 hold repair at the tree stage had put about 470 buffers behind
the input ports (run C8, whose tree F2 kept), six of them on the worst
tone path, from ``tone_data[68]``. ``make hold-buffers`` counts the hold
cells of a final database by the port or logic that they serve, and has
not been run on F3.

Hold margin for flat timing
---------------------------

Hold in the block is closed at FF with 8 ps of hold uncertainty, 5% early
and late derates and clock reconvergence pessimism removed. The flow
repairs hold with 10 ps more than that at the tree stage and at global
route (15 ps more again at the SRAM inputs), and F4 ended them at +6.7 and
+9.8 ps. F4's sign-off read +4.9 ps at FF, and the SRAM inputs kept at
least +12.0 ps. Detailed route and
extraction eat into this. In F2 sign-off gave a worst hold slack of
+2.0 ps, which ``make sram-hold`` places at an SRAM data input
(``chain[2].u_ram_p1_h1``, ``wd_in[25]``, an estimate because the SRAM has
a typical view only).

When the chip times the block flat with its SPEF, it should use the same
8 ps on paths inside the block. A larger chip-wide hold margin will show
hold misses inside the block that its own sign-off did not see, because
F2 leaves only 2.0 ps above the 8 ps. On the port paths the chip can count
on the hold slacks of the table above, over the same 8 ps.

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

F2 had 16 station contexts and LVT tree buffers. F4's sign-off gives
57.7 mW on the workload (38.2 mW in the SRAMs) and a worst static drop of
1.65% (11.5 mV on VSS, 1.40% on VDD).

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
``macrst``, ``resets`` and ``crossing``). These runs passed on the RTL at
STATIONS = 14 and on both netlists of F2 at 16.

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
  K is at most 14, the value of STATIONS that the block is built with.
* The MAC accepts a sounding when it has every record from first to last
  with one sounding number. A record with first = 1 discards any sounding
  that has not reached its last record. This is how the MAC learns that a
  reset voided a sounding.
* A malformed packet gives one record with first and last set and status
  malformed.

The last record of a sounding is transferred at most 2,200 clk cycles after
the last LTF tone with ``rec_ready`` high. The bench's workload run
measures 2,132 cycles on the RTL at STATIONS = 14 (*Verification*, section
Results), and F2's sign-off measured 2,136 at 16. If the MAC holds
``rec_ready`` low the sounder stays busy longer, and a packet or symbol
that arrives while it is busy is dropped and reported as overrun in the
next sounding's records.

Scan
----

The block has full scan in 8 chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the clk registers and chain 7 the clk_mac registers, so
no chain mixes clocks. The lengths are those that the stitcher wrote in
F3, which the re-order after the tree keeps.

=====  =======  =====  =====================
Chain  Clock    Flops  Data at ``scan_out``
=====  =======  =====  =====================
0      clk      1,633  inverted
1      clk      1,634  as shifted in
2      clk      1,633  inverted
3      clk      1,634  as shifted in
4      clk      1,633  inverted
5      clk      1,634  as shifted in
6      clk      1,634  as shifted in
7      clk_mac  57     inverted
=====  =======  =====  =====================

The scan flops have only an inverted output, and each drives the scan input
of the next, so a chain inverts once per flop and a chain of odd length
delivers its data inverted. ``make scan-flush`` traces and shifts every
chain of a netlist. It confirmed the lengths and polarities of F2 at 16
and has not been run on F3.

Shift runs as follows.

#. Set ``scan_en`` high. It opens every clock gate through the gate's test
   enable and holds the outputs of both reset synchronizers inactive.
#. Run clk and clk_mac at 100 MHz. The scan pins are timed with 4 ns
   input and output delays against the mean arrival of their chain's clock
   (constraints/shift.sdc).
#. Shift 1,634 cycles to load or unload every chain.
#. Set ``scan_en`` low, then hold both resets low for at least 20 ns with
   both clocks running before functional use, because every register then
   holds scan data.

The reset pins have no effect while ``scan_en`` is high, because the
reset synchronizers' own flops are in the chains and shift scan data.
``scan_en`` must be low in functional mode. In F2 the shift mode has
+221.2 ps of setup slack at SS and +2.0 ps of hold at FF.

In F2 the scan enables of the squaring array's clock gate clones had a
slew of 1.03 ns against 0.32 ns (signoff/pending), and the shift-mode
slacks above were read with it in place. The tree stage now builds the
scan_en tree again over every SE pin, clones included, and F4's sign-off
found no pin over its slew limit at SS (worst 291 ps against 320 ps).

What was not checked:

* Capture mode, that is a capture cycle with ``scan_en`` low between a
  load and an unload. Verilator or Icarus Verilog with the cell models of
  tb/scan could simulate it on the layout netlist. It was not tried.
* Stuck-at coverage. No ATPG or fault simulator is installed on this
  machine, and the distribution's package archive offers none. It was not
  measured.
* The resets after a shift, which no simulation has covered.

Hand-off views
--------------

``make final`` writes the GDS, DEF, netlist and SPEF into
build/flow/results/asap7/sounder/base/. ``make views`` then builds the
hand-off views from the final database into build/views, and
``make signoff`` runs it first. Every view follows the database named by
``VIEWS_DB`` (by default 6_final.odb of the run), so pointing it at
another run rebuilds them all. Each written view carries a line that names
the command and the database it came from.

==========  ====================================  =================================================
View        File in build/views                   Made by
==========  ====================================  =================================================
LEF         sounder.lef                           ``write_abstract_lef -bloat_occupied_layers``
Liberty     sounder_SS.lib, sounder_TT.lib,       ``write_timing_model`` on the database and its
            sounder_FF.lib                        SPEF, one corner a session
SPEF        sounder_SS.spef, sounder_TT.spef,     copies of the final stage's extraction, since
            sounder_FF.spef                       ASAP7 has one set of extraction rules
SDC         sounder_func.sdc, sounder_shift.sdc   each mode's SDC as read at SS, written out again
netlist     sounder.v                             copy of 6_final.v, with scan stitched
DEF         sounder.def                           copy of 6_final.def
GDS         sounder.gds                           copy of 6_final.gds
==========  ====================================  =================================================

views/ holds the committed copies of the LEF and the three Liberty files
for the chip. ``make update-views`` copies them from build/views. It is
run by hand only, once the views are built from the final run, so that a
later build can be compared with what was handed off.

The Liberty models are written with constraints/views.sdc, which reads
constraints/func.sdc without its ``set_driving_cell``. ``write_timing_model``
counts the clock port's driving cell into every arc, and the chip drives
that port from its own tree, so the driver would be counted twice there.
The chip must therefore apply its own drivers and loads to the model. Note
also the following about the models.

* They carry no OCV derate. With the SDC's 5% derates, flat timing of F2
  gives setup figures up to 34.5 ps larger and output figures up to
  45.2 ps larger at SS, so the chip must derate the model itself.
* Each output has the latest clock-to-output only. The earliest arrival at
  the record outputs is up to 213.5 ps earlier at SS in F2 (``rec_valid``),
  so hold at the chip's receiving flops must be timed flat, with the
  block's netlist and SPEF.

``make check-views`` compares each committed model with flat timing of the
block on its SPEF, arc by arc, at SS and FF, and fails on any arc more
than 5 ps apart. ``make check-views-bad`` moves one setup arc of
``tone_data[40]`` by 10 ps and must see it fail. scripts/signoff.sh runs
both on the views in build/views.

On F2's database every setup, hold and insertion arc agreed within
0.01 ps at both corners (220 setup, 216 hold and 4 insertion arcs), and
check-views failed on the output arcs of ``scan_out[0]``, ``[1]``, ``[4]``
and ``[7]``, which the model put 6.9 to 16.6 ps early. The model leaves
out the wire from each output's driver to its pin, and in F2 those
drivers sat far from their pins. F3 is the first run with the drivers
placed at their pins (flow/port_buffers.tcl), and check-views passed on
F3 and on F4 at SS and FF within 5 ps (F4: worst -1.19 ps on the output
arc of ``scan_out[2]`` at FF). The views in views/ are not yet rebuilt
from a signed-off run.

Pin table
---------

The table below is generated by scripts/pin_table.tcl from F2's final
database. The floorplan script places the pins by query on the frozen
outline, and the table has not been regenerated from a run of the
current flow.

.. include:: pins.inc
