Sounder integration notes
=========================

The chip has two sounder instances, one per 160 MHz radio. Each is the same
hardened flat block, about 375 x 63 um (first estimate, fixed at RTL
freeze), placed in the long strip between its radio's receive FFT to the
north and the MAC's trigger scheduler to the south. The ports, records and
reset behaviour are specified in *Sounder interface*, and the design and its
budgets in *Sounder plan*.

Placement and pins
------------------

The block is placed unrotated, with its north edge facing the FFT's output
stage and its south edge facing the trigger scheduler across a routing
channel.

======================================================  =================================
Pins                                                    Edge
======================================================  =================================
``tone_valid``, ``tone_first``, ``tone_config``         north, centre
``tone_data`` lane c (``tone_data[24c+23:24c]``)        north, over the slice of chain c
``rec_valid``, ``rec_data[31:0]``, ``rec_ready``        south, centre
``clk``, ``clk_mac``, ``rst_n``, ``mac_rst_n``          west
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``        west
======================================================  =================================

Every port has a buffer at the pin. Inside the block, signals use M2 to M7,
and M8 and M9 carry the power straps. The supply pins are the M9 straps.

Receive FFT
-----------

The FFT drives the tone bus on clk, one word per cycle, with no
backpressure. The sounder relies on the following from it.

* Each HE-LTF symbol is 2,048 tone words in tone order, tone word n being
  subcarrier n - 1,024 of the 160 MHz channel. Idle cycles may fall between
  words.
* The FFT's output stage removes the HE-LTF sequence from every tone and
  sets null and guard tones to zero. The sounder does neither.
* Configuration packets come on the same bus as words with ``tone_config``
  high, ahead of the symbols they describe.

The FFT's output flops abut the north edge, so the block is budgeted with
an input delay of 400 ps on every ``tone_`` pin. The FFT's clock-to-output
and the short wire to the pins must stay within that, measured from the
clock at the FFT's output flops. The block's clock insertion delay to its
pin registers is given in its Liberty view, and the chip's clock tree must
balance the FFT's output flops against it.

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

The trigger scheduler sits across a channel, so the block is budgeted with
an output delay of 1.1 ns on ``rec_valid`` and ``rec_data`` and an input
delay of 1.0 ns on ``rec_ready``, on the 2.5 ns clk_mac period. The wires
and repeaters across the channel must fit the rest of the period.

The last record of a sounding is transferred at most 2,200 clk cycles after
the last LTF tone, with ``rec_ready`` high. The MAC builds the next trigger
frame from these corrections, so the bound is fixed. If the MAC holds
``rec_ready`` low the sounder stays busy longer, and a packet or symbol that
arrives while it is busy is dropped and reported as overrun in the next
sounding's records.

Resets
------

``rst_n`` resets the clk domain and ``mac_rst_n`` the clk_mac domain. Both
are active low and may be asserted at any time. Both clocks must run while
either reset is low, for at least the minimum low time of *Sounder
interface*, section Resets. The two may be released in any order.

* At power-up, hold both resets low together for the minimum time with both
  clocks running.
* After rst_n rises, tone words at the first two clk edges that sample it
  high are dropped, and words from the third edge on are taken.
* Either reset alone voids a sounding whose records are in flight. The MAC
  sees this through the first bit of the next sounding.
* A record is sent only after both domains are out of reset and the record
  FIFO has been cleared.

Scan
----

The block has full scan in 8 chains, ``scan_in[i]`` to ``scan_out[i]``.
Chain 7 holds the clk_mac registers and chains 0 to 6 the clk registers.
Shift runs with ``scan_en`` high and both clocks at 100 MHz, with 4 ns
input and output delays on the scan pins. ``scan_en`` must be low in
functional mode. While it is high every clock gate is open and the internal
resets are held inactive.

The scan flops have only an inverted output, and each drives the scan input
of the next, so a chain inverts at every flop. A bit shifted through n flops
leaves ``scan_out`` inverted n times. The chain order and lengths come from
the hand-off netlist.

Power and IR drop
-----------------

The block holds its static IR drop to 2% per rail (14 mV at 0.70 V),
measured from its M9 supply pins, with the workload's power plus 1.8 mW per
SRAM (an estimate for the SRAM abstract). The drop in the chip's grid up to
those pins adds to this, so the chip's limit must be divided between the
levels, and the block's 2% is its own share only.

Hand-off views
--------------

==========  =======================================================================
View        Content
==========  =======================================================================
GDS         layout of the routed block
LEF         abstract with pins, obstructions and the M9 supply straps
Liberty     timing model of the routed block at the sign-off corners
netlist     final Verilog netlist with scan stitched
SPEF        parasitics extracted from the final layout
SDC         constraints of the ``func`` and ``shift`` modes
==========  =======================================================================

The views are to be built by the Makefile from a clean checkout, under
``build/``. Its flow ends at placement for now, so no view is built yet,
and the target and folder of each view will be given here when the clock
tree, routing and view steps are in.
