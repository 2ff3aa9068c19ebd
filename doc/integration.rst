Sounder integration notes
=========================

The chip has two sounder instances, one per 160 MHz radio. Each is the same
hardened flat block, a die of 409.536 x 71.82 um with a core inset by
2.16 um on every side, placed unrotated in the strip between its radio's
receive FFT to the north and the MAC's trigger scheduler to the south. The
ports, records and reset behaviour are specified in *Sounder interface*,
and the design and its budgets in *Sounder plan*.

The figures in this note come from run F8 unless marked otherwise. F8 is
``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on a
clean checkout of commit 92159e9 at STATIONS = 14 (runs/route.rst). Its
sign-off passed every check but the comparison with the committed views,
which were F7's; views/ now holds F8's. F10, the clean build of the
current flow (commit 0cce9a0), wrote the same layout and ended SIGNOFF
PASS, so every F8 figure here is also F10's. Older figures name their run
(F2 is the routed run of the earlier flow at STATIONS = 16).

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
M1     standard-cell rails (no signal wire in F8)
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
block's pin to the register and SRAM clock pins. The mean is the figure
that the chip balances against.

=======  ======  ========  ========  ========  ======================================
Clock    Corner  Earliest  Mean      Latest    Source (F8)
=======  ======  ========  ========  ========  ======================================
clk      SS      372.0 ps  412.8 ps  437.3 ps  sign-off's extraction, make clock-skew
clk      TT      not read  319.0 ps  not read  sign-off
clk      FF      239.3 ps  268.6 ps  290.7 ps  sign-off's extraction, make clock-skew
clk_mac  SS      178.9 ps  181.2 ps  187.4 ps  sign-off's extraction, make clock-skew
clk_mac  TT      not read  141.1 ps  not read  sign-off
clk_mac  FF      117.7 ps  119.6 ps  124.5 ps  sign-off's extraction, make clock-skew
=======  ======  ========  ========  ========  ======================================

The clk rows count every register and SRAM clock pin (11,451 sinks, 16 of
them SRAMs). The spread within clk is 65.2 ps at SS and 51.4 ps at FF
(44.6 and 36.3 ps without the SRAMs), against 80 ps. Each SRAM is clocked
early of its channel registers on purpose (13.6 to 32.9 ps at FF), and its
hold is met with 18.6 ps to spare at FF (``make sram-hold``). The tree
stage read a mean of 435 ps at SS at the placement estimate, 22 ps more
than routed.

The port budgets in constraints/func.sdc count from the mean clock arrival
at the block's registers. At each corner the SDC refers every port delay to
the register whose clock arrives nearest that mean (``at_mean_arrival``).
The chip must therefore clock the FFT's output flops and the scheduler's
flops at the time that clk or clk_mac reaches the block's pin plus the mean
of the table, at every corner. The registers on port paths sit within
21.0 ps of the mean (sign-off's port_skew_ns).

=================================  =======  =========  =========  ===========  ===========
Ports                              Clock    Max delay  Min delay  Setup slack  Hold slack
                                                                  (SS)         (FF)
=================================  =======  =========  =========  ===========  ===========
``tone_*`` in                      clk      400 ps     0          +251.2 ps    +30.4 ps
``rec_ready`` in                   clk_mac  1.0 ns     0          +901.0 ps    +38.9 ps
``rec_valid``, ``rec_data`` out    clk_mac  1.1 ns     0          +1,054.2 ps  +49.4 ps
``scan_in`` in (shift)             clk,     4 ns       0          +5,716.0 ps  +56.3 ps
                                   clk_mac
``scan_out`` out (shift)           clk,     4 ns       0          +5,433.6 ps  +286.9 ps
                                   clk_mac
=================================  =======  =========  =========  ===========  ===========

``make port-slack`` reads these from the final database and sign-off's
extraction, with constraints/func.sdc or constraints/shift.sdc, at SS and
FF. They are the time that the chip can spend beyond the budgets. The
setup side is wide, while the hold side of the tone bus is 30.4 ps at FF.
The flow repairs hold behind the functional inputs with 23 ps more than
sign-off's uncertainty, so that a chip tree which lets the FFT's output
flops run a little early at FF does not break hold at the block's input
registers. The balance should still be set at FF with any error put on the
late side, where setup has room.

Hold margin for flat timing
---------------------------

Hold in the block is closed at FF with 8 ps of hold uncertainty, 5% early
and late derates and clock reconvergence pessimism removed. The flow
repairs hold with 10 ps more than that at the tree stage and at global
route, and with 15 ps more again at the SRAM inputs. F8 ended the tree
stage at +6.9 ps and global route at +6.5 ps, and detailed routing and
extraction took the rest. Sign-off read +2.2 ps at FF (the ECO repaired
the one miss left, -2.0 ps on a scan input), +13.1 ps at TT and +27.0 ps at
SS, and the SRAM inputs kept at least +18.6 ps.

When the chip times the block flat with its SPEF, it should use the same
8 ps on paths inside the block. A larger chip-wide hold margin will show
hold misses inside the block that its own sign-off did not see, because
F8 leaves only 2.2 ps above the 8 ps. On the port paths the chip can count
on the hold slacks of the table above, over the same 8 ps.

Power and IR drop
-----------------

The block's static IR drop limit is 2% per rail (14 mV at 0.70 V). It is
the block's own share, and the drop in the chip's grid up to the block's
pins adds to it, so the chip-level limit must be divided between the
levels. On the bench's workload, with 1.8 mW added to each SRAM (an
estimate for the SRAM abstract), sign-off gives 58.5 mW (38.2 mW in the
SRAMs, 10.6 mW in the clock tree) and a worst static drop of 1.14%
(8.0 mV) at TT.

That figure assumes ideal supplies over every one of the 21 VDD and 21 VSS
M9 straps, along their whole length. For it to hold, the chip's grid must
connect to every strap and keep each one at the supply voltage within the
chip's own share, at the block's current (about 84 mA at 0.70 V on the
workload). A grid that feeds the block through only some straps, or only
at their ends, raises the block's drop above the figure, by an amount that
has not been analysed.

The flow's own final report reads more, because it takes the slow corner,
divides by 0.63 V and uses the timer's default switching activity instead
of the workload. In F2 it gave 2.62% on VDD at 132 mW, which scales to
about 7.0 mV at the workload's 56.3 mW, close to sign-off's 6.9 mV on
that run. The difference lies in the power basis and not in the grid.
Note that a chip whose real activity is nearer the flow's default than the
workload would see the block above its 2% share.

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
no chain mixes clocks. The lengths below are those of F8, which the
re-order after the tree keeps from the stitcher.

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
chain of a netlist. It confirmed the lengths and polarities on F8's final
netlist (8 chains, 1,834 shift cycles).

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
``scan_en`` must be low in functional mode. In F8 the shift mode has
+276.1 ps of setup slack at SS and +2.2 ps of hold at FF (sign-off). The
tree stage builds the scan_en tree over every SE pin, clock gate clones
included, and sign-off finds no pin over its slew limit.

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

* They carry no OCV derate. With the SDC's 5% derates, flat timing of F8
  gives setup figures up to 32.4 ps larger and output figures up to
  45.7 ps larger at SS, so the chip must derate the model itself.
* Each output has the latest clock-to-output only. The earliest arrival at
  the record outputs is up to 129.1 ps earlier at SS in F8 (``rec_valid``),
  so hold at the chip's receiving flops must be timed flat, with the
  block's netlist and SPEF.

``make check-views`` compares each committed model with flat timing of the
block on its SPEF, arc by arc, at SS, TT and FF, and fails on any arc more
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
arc of ``scan_out[2]`` at FF). views/ holds F8's views, and check-views
passed on them at SS, TT and FF on F8's database, with every arc within
0.01 ps except the output arcs (worst -1.18 ps on ``scan_out[2]`` at SS).

Pin table
---------

The table below is generated by scripts/pin_table.tcl from F8's final
database. The floorplan script places the pins by query on the frozen
outline, and the table is the same as F2's.

.. include:: pins.inc
