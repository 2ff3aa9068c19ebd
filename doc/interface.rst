Sounder interface
=================

The sounder takes the HE-LTF tones of an uplink trigger-based PPDU from the
receive FFT, one tone across four receive chains per clk cycle, and returns
one 32-bit correction record per station to the MAC on clk_mac. This note
gives everything that is seen at the ports, fully enough to verify the block
from. Figures that the measurement uses are given once, in the tables below.

Ports
-----

=============  ====  =====  =======  ==============================================
Port           Dir   Width  Clock    Use
=============  ====  =====  =======  ==============================================
clk            in    1      --       1.0 GHz main clock
rst_n          in    1      async    clk domain reset, active low
clk_mac        in    1      --       400 MHz record clock, asynchronous to clk
mac_rst_n      in    1      async    clk_mac domain reset, active low
tone_valid     in    1      clk      a word is on the tone bus
tone_first     in    1      clk      first tone of a symbol, or first word of a packet
tone_config    in    1      clk      the word is a configuration word
tone_data      in    96     clk      four lanes of 24 bits, one per receive chain
rec_valid      out   1      clk_mac  rec_data holds a record
rec_data       out   32     clk_mac  correction record
rec_ready      in    1      clk_mac  the MAC takes the record
scan_en        in    1      --       scan shift enable (0 in functional mode)
scan_in        in    8      --       scan chain inputs
scan_out       out   8      --       scan chain outputs
=============  ====  =====  =======  ==============================================

Every input is sampled on the rising edge of its clock and every output
changes after the rising edge of its clock. The tone bus has no
backpressure. The sizing parameter ``STATIONS`` (station contexts, 14 in
this build, 12 to 20 accepted) bounds the station and RU counts below.

Tone bus
--------

Each word with ``tone_valid`` high is one of four kinds.

======  ===========  ==========  ===========================================
Kind    tone_config  tone_first  Meaning
======  ===========  ==========  ===========================================
P       1            1           first word of a configuration packet
C       1            0           next word of a configuration packet
F       0            1           tone 0 of an HE-LTF symbol
T       0            0           next tone of an HE-LTF symbol
======  ===========  ==========  ===========================================

Words may be separated by cycles with ``tone_valid`` low, inside a packet or
a symbol. A symbol is exactly 2,048 tone words (F and then 2,047 T). Tone
word n of a symbol (n = 0 to 2,047) is subcarrier n - 1,024 of the 160 MHz
channel. Lane c (chain c, 0 to 3) is ``tone_data[24c+23:24c]``, with I in
``[24c+11:24c]`` and Q in ``[24c+23:24c+12]``, each a 12-bit two's
complement number.

The FFT's output stage removes the HE-LTF sequence from each tone and sets
null and guard tones to zero before the tone bus. A tone therefore carries
the channel times the P-matrix sign of its stream, plus noise.

Configuration packet
--------------------

A configuration word carries 48 bits on the lanes of chains 1 and 2: bit b
of the word is ``tone_data[24+b]``. The other lanes are ignored. A packet
is, in order, one header word, K station words, R RU words, three
threshold words and one check word, so it has K + R + 5 words.

Header word

========  ====================================================================
Bits      Field
========  ====================================================================
[47:40]   packet code, 8'h5A
[39:38]   N_LTF code: 0 for 1 symbol, 1 for 2, 2 for 4 (3 is malformed)
[37:33]   K, station count, 1 to STATIONS
[32:27]   R, RU entry count, 1 to 2 x STATIONS
[26:0]    ignored
========  ====================================================================

Station word k (station k, k = 0 to K - 1)

========  ====================================================================
Bits      Field
========  ====================================================================
[47:40]   target RSSI, unsigned, 0.5 dB steps, in dB above one tone LSB squared
[39:37]   N_SS, stream count of the station, 1 to N_LTF
[36:0]    ignored
========  ====================================================================

RU word j (j = 0 to R - 1)

========  ====================================================================
Bits      Field
========  ====================================================================
[47:37]   first tone n of the RU
[36:26]   last tone n of the RU
[25:21]   station, 0 to K - 1
[20:0]    ignored
========  ====================================================================

RU entries are in increasing tone order and do not overlap: each entry
spans at least 26 tones, the smallest RU, and its first tone is above the
previous entry's last tone. A station may own several entries (a multiple RU), and a station with
no entry is allowed. Tones outside every entry belong to no station.

Threshold words T0, T1 and T2 hold the 8-bit SNR thresholds thr[m] of MCS
m = 1 to 13, in 0.5 dB steps. thr[m] is in word (m - 1) / 6, bits
``[8i+7:8i]`` with i = (m - 1) mod 6. Bits [47:8] of T2 are ignored.

The check word equals the XOR of all earlier words of the packet.

A packet is malformed when any of these holds:

* the packet code is wrong, or the N_LTF code is 3;
* K is 0 or above STATIONS, or R is 0 or above 2 x STATIONS;
* a station's N_SS is 0 or above N_LTF;
* an RU entry has fewer than 26 tones (last - first below 25), a station of
  K or more, or a first tone not above the previous entry's last tone;
* the check word differs from the XOR of the earlier words;
* the packet is cut short: a P, F or T word arrives before its check word.

A packet that passes every check arms the sounder. The first word after its
check word may be the F word of the first symbol.

Sounding
--------

A sounding is one accepted packet followed by N_LTF symbols. The sounder
writes a channel estimate for the four streams of every four-tone group of
every chain, then sweeps it for power per station and stream, and sends one
record per configured station, in station order from 0 to K - 1. The next
packet can start once the sounding's last record has entered the record
FIFO, at most 2,090 + 2 x K clk cycles after the last tone, with
``rec_ready`` high and the record FIFO empty. Under the same condition,
reject ends at most 5 clk cycles after the malformed packet's check word.

The record FIFO holds 16 records. A record is started only while at most 8
wait in it (the one on ``rec_data`` not counted), so with ``rec_ready`` low
busy and reject last until the MAC takes records.

States
~~~~~~

The sounder is in one of these states. "Overrun" sets a sticky flag that
the records of the next completed sounding report.

========  =============================================================
State     Meaning
========  =============================================================
idle      waiting for a packet
parse     taking a packet's words
armed     packet accepted, waiting for symbol 0
receive   taking the symbols
busy      sweep and records of the sounding, until its last record is in
          the record FIFO
reject    a malformed packet's record, until it is in the record FIFO
========  =============================================================

Each word kind in each state has this outcome.

=======  ===============================================================  ====================================================
State    P                                                                F or T
=======  ===============================================================  ====================================================
idle     parsed                                                           dropped; overrun unless quiet
parse    cut: the packet fails, and the new packet is dropped whole,      cut: the packet fails; the word is dropped, silently
         overrun
armed    the armed sounding is abandoned, overrun; the new packet is      F starts symbol 0; T is dropped, silently
         parsed
receive  the sounding is abandoned, overrun; the new packet is parsed     T is the next tone; F after 2,048 tones starts the
                                                                          next symbol; F before 2,048 tones abandons the
                                                                          sounding, overrun, and is dropped with its symbol;
                                                                          T after 2,048 tones is dropped, silently
busy     dropped whole, overrun                                           dropped with its symbol, overrun
reject   dropped whole, overrun                                           dropped, silently
=======  ===============================================================  ====================================================

C words outside a packet being parsed are ignored in every state. A packet
"dropped whole" ignores its C words. Idle is quiet after a reject, after
rst_n, after a sounding voided by mac_rst_n and after an abandoned
sounding, and not quiet after a completed sounding. Quiet idle drops tones
without overrun, so the symbols of a malformed packet leave no trace beyond
its own record.

The overrun flag is taken into the sounding when its last symbol ends, and
then cleared. The records of that sounding report overrun. An overrun that
happens while a sounding is busy goes to the next one.

Resets
~~~~~~

Both resets are asynchronous inputs. Each is synchronized into its own
domain, for assertion and release alike, because the scan flip-flops of the
library have no asynchronous reset. The minimum low time of each is 20 ns with both clocks running.
This covers three clk_mac periods of synchronizer, the clock-gate latch,
one reset cycle of every pipeline and the FIFO clear handshake below.

rst_n alone

* The clk domain returns to quiet idle. The sounding number restarts, so
  the next sounding carries 0, and the overrun flag is cleared.
* The sounding whose records are in flight is void. No further record of it
  is sent. Records in the record FIFO are discarded. Records can still pass
  from the FIFO to ``rec_data`` at the first five rising edges of clk_mac
  after rst_n falls. A record that is already on ``rec_data`` with
  ``rec_valid`` high stays there until it is taken.
* The write side of the record FIFO is held until the clk_mac side has
  cleared its read pointer and blocks reads, and has acknowledged this. No
  old record can be read after rst_n.
* Words from the fourth rising edge of clk after rst_n falls are dropped,
  and earlier words give no record. Let e1 be the first rising edge of clk
  at which rst_n is sampled high. Words at e1 and e2 are dropped, and words
  from e3 on are taken.

mac_rst_n alone

* ``rec_valid`` is low as sampled at the third rising edge of clk_mac
  after mac_rst_n falls, so a transfer can complete only at the first two,
  as a normal transfer. It stays low until records are sent again.
* Records in the record FIFO are discarded. The clk side sees mac_rst_n
  fall at most 12 clk cycles after it falls. A sounding that turns busy, or
  a record that enters the record FIFO, before then may be void or
  discarded.
* A sounding that is busy when the clk side sees the fall is void: the clk
  side stops its sweep, sends none of its remaining records and returns to
  quiet idle within 40 clk cycles after mac_rst_n falls. Otherwise the clk
  side goes on, and the sounding in progress is reported normally once the
  clk_mac side is out of reset, also when it turns busy while mac_rst_n is
  still low.
* The overrun flag is kept.
* ``rec_ready`` is ignored while the clk_mac domain is in reset.

Both together give the two lists at once. A record is sent only after both
domains are out of reset and the FIFO clear handshake has finished.

Records
-------

==========  =====================================================================
Bits        Field
==========  =====================================================================
[31]        last: the last record of the sounding
[30]        first: the first record of the sounding
[29:28]     sounding number, modulo 4
[27:26]     status: 0 ok, 1 no whole groups, 2 malformed configuration, 3 overrun
[25:21]     station
[20:17]     MCS, 0 to 13
[16:9]      SNR, unsigned, 0.5 dB steps
[8:0]       power correction, two's complement, 0.5 dB steps
==========  =====================================================================

A record is transferred at a rising edge of clk_mac with ``rec_valid`` and
``rec_ready`` both high. ``rec_valid`` stays high and ``rec_data`` stays
unchanged until the transfer.

A completed sounding with K stations gives K records, station 0 first
(first = 1) and station K - 1 last (last = 1). A malformed packet gives one
record with first = 1, last = 1, status malformed, and station, MCS, SNR and
correction zero. The sounding number counts soundings whose records were
started, malformed ones included, and a void sounding also moves it on.

Status is malformed for a malformed packet, else overrun when the flag was
taken, else no whole groups when the station has none, else ok. A station
with no whole groups has MCS, SNR and correction zero, whatever its status.

The MAC accepts a sounding when it has received every record from first to
last with one sounding number. A record with first = 1 discards any
sounding that has not reached its last record. This is how the MAC learns
that a reset voided a sounding.

Measurement
-----------

The records follow from the tones by the arithmetic below, exactly. The
reference model (model/) computes it the same way.

Groups and stations
~~~~~~~~~~~~~~~~~~~

Tone n belongs to station st(n) if an RU entry covers it, else to none.
Group g (g = 0 to 511) is tones 4g to 4g + 3. A group is whole, and belongs
to station k, when its four tones all belong to station k. Only whole
groups count. Because RU sizes of 26, 106 and 242 tones are 2 modulo 4,
most RUs have a part group at one edge, which is left out. G_k is the
number of whole groups of station k.

Per symbol s, chain c and whole group g with tones t0 to t3 (complex, I and
Q taken apart):

* group sum y = t0 + t1 + t2 + t3,
* alternating sum u = t0 - t1 + t2 - t3.

Despreading
~~~~~~~~~~~

The estimate of stream q (q = 0 to 3) of chain c in group g is

    E(c, q, g) = sum over s < N_LTF of P[q][s] y(s, c, g)

with the P matrix of IEEE Std 802.11ax-2021, subclause 27.3.11.10 (HE-LTF
field), which for up to four symbols is

=====  ===  ===  ===  ===
row    s=0  s=1  s=2  s=3
=====  ===  ===  ===  ===
q = 0  +1   -1   +1   +1
q = 1  +1   +1   -1   +1
q = 2  +1   +1   +1   -1
q = 3  -1   +1   +1   +1
=====  ===  ===  ===  ===

For 1 and 2 symbols only the first one or two columns are used. Every
E is held in 16 bits without overflow (from +32,756 to -32,764).

Sums per station
~~~~~~~~~~~~~~~~

Over the whole groups of station k:

* stream power P(k, q) = sum over g and c of E_I^2 + E_Q^2,
* signal S_k = sum over q < N_SS(k) of P(k, q),
* noise A_k = sum over g, c and s < N_LTF of abs(u_I) + abs(u_Q).

A_k is the absolute-sum measure of "A BIST Architecture for Sigma Delta ADC
Testing Based on Embedded NOEB Self-Test and CORDIC Algorithm", section IV
(Modified NOEB using absolute sum value), taken here over the alternating
sums, in which a channel that is flat across a group cancels. For Gaussian
noise of variance sigma^2 per tone, E(abs(u_I) + abs(u_Q)) is
4 sigma / sqrt(pi), and the tone SNR is then

    SNR = 4 S G / (pi N_SS A^2)

whatever N_LTF is.

Log domain
~~~~~~~~~~

For x >= 1, with e the position of the leading one and f the four bits
below it (zeros past bit 0):

    L(x) = 16 e + M[f]

M = 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15 for f = 0 to 15
(16 log2(1 + f/16), rounded). L is log2 in sixteenths. L(N_SS) is 0, 16, 25
and 32 for N_SS of 1 to 4.

For a station with G_k > 0:

* snr_l = L(S) + L(G) - 2 L(A) - L(N_SS) + 6
* SNR = (snr_l x 385) >> 10, arithmetic shift, limited to 0 to 255
* if S = 0, SNR = 0, else if A = 0, SNR = 255
* rssi_l = L(S) - L(N_SS) - L(G) - 2 L(N_LTF) - 96
* rssi = (rssi_l x 385) >> 10, arithmetic shift
* correction = target - rssi, limited to -256 to 255; if S = 0, 255
* MCS is the largest m of 1 to 13 with SNR >= thr[m], else 0

385 / 1024 converts sixteenths of log2 to 0.5 dB steps, and 6 is
16 log2(4 / pi), rounded. rssi_l divides out the 64 N_LTF^2 gain of the
group sum and despreading.

Timing figures
--------------

========================================================  ============  =========
Figure                                                    Target        Bench name
========================================================  ============  =========
clk cycles per HE-LTF symbol taken without overrun         2,048         symbol_cycles
clk cycles from the last tone to the last record's         at most       latency_cycles
transfer, ``rec_ready`` high                               2,200
========================================================  ============  =========

Where requests meet
-------------------

* Tone bus words against the state: the two tables above give every
  outcome.
* Estimate SRAMs: the despreader's read and write of one group never meet
  another access of the same SRAM (section Memories of the plan), and the
  sweep starts after the last write. No order is free.
* Station contexts: noise totals are added while symbols arrive, stream
  powers and group counts during the sweep, and the correction engine reads
  after the last update. The sequencer fixes this order.
* Configuration tables are written only in parse, and read only in armed,
  receive and busy. A packet that abandons a sounding writes its tables
  after the abandoned sounding's last tone has left the pipeline.
* Record FIFO: a write and a read in the same cycle both happen. A reset of
  either side during a transfer is covered under Resets.
