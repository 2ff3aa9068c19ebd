Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R12 come from that review and S1 to S4 from a second
reading of the fixed plan. L1 to L6 come from reading the closure run F3,
and L7 to L10 from the closure runs F5 and F6. The SRAM access schedule, the 16-bit accumulator
range, the 2,048-cycle sweep, the port budgets and the latency were
recomputed and found sound. The fixes are in *Sounder plan* and
*Sounder interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 16 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - RU edges fall inside four-tone groups, since 26, 106 and 242 are 2
       mod 4. With two adjacent 26-tone RUs on different flat channels,
       the mixed groups put signal into the noise total and the SNR reads
       about 16 dB low at a true 30 dB.
     - function
     - The RU table holds tones. A group counts only when its four tones
       carry one station, and each context counts its whole groups.
     - ``+test=allocations``
     - passed (bench, commit 23aceac)
   * - R2
     - With the HE-LTF sequence left in the tones, a flat channel gives a
       wrong group sum and a large alternating sum, and every SNR reads
       near 0 dB.
     - function
     - The FFT's output stage removes the sequence and zeroes the nulls.
       The interface and the integration notes state it.
     - ``+test=edges`` (flat channel, zero noise)
     - passed (bench, commit 23aceac)
   * - R3
     - With ``rec_ready`` low, a second sounding rewrites the station table
       under records that are still waiting, and its symbol 0 writes can
       meet the first sounding's sweep reads.
     - function, RTL
     - The sounder stays busy until the last record is in the FIFO. A
       packet or symbol that starts while busy is dropped whole and
       flagged overrun.
     - ``+test=stalls``, ``+test=mistimed``
     - passed (bench, commit 23aceac)
   * - R4
     - A register behind a closed clock gate never sees the synchronous
       reset, so an output-valid flop that starts at 1 pushes garbage
       records and SRAM enables keep random values.
     - sign-off
     - Every clock gate opens on its enable, the synchronized reset and
       scan_en. The minimum reset length counts the gate latch.
     - ``+test=resets``, gatesim from random and all-ones starts,
       four-state run, scan shift run followed by both resets
     - bench, four-state run, gatesim on the synthesized and final
       netlists, and the scan shift run on the final netlist passed (run
       F2); the scan shift run holds both resets off, so the resets that
       follow it are not run
   * - R5
     - A reset of one domain in mid-delivery hands the MAC the tail of a
       sounding, or leaves it waiting for records that never come.
     - interface, RTL
     - Records carry a last bit and a sounding number. A reset voids the
       sounding in flight and none of its remaining records is sent.
     - ``+test=rst``, ``+test=macrst``, ``+test=resets``,
       ``+test=crossing``, ``+test=first_cycle``
     - passed (bench, commit 23aceac)
   * - R6
     - A truncated or malformed packet, a station without an RU, or equal
       tones in every group give plausible but wrong records, and log2 of
       zero has no answer.
     - interface
     - Records carry a status. A zero detect precedes each log2 with a
       stated saturated SNR. The packet checks are specified and a failed
       packet gives a malformed record.
     - ``+test=malformed``, ``+test=mistimed``, ``+test=edges``
     - passed (bench, commit 23aceac)
   * - R7
     - A 30.5 um centre column carried about 18,000 cells, 72% at the
       floorplan and about 95% after scan and repair, while the end slices
       sat at 14%.
     - floorplan
     - Running sums stay at the array and flush to contexts spread over the
       slices. The RU map and decoder move to the north band next to the
       centre. Every region is held to about 55%.
     - floorplan check (area per region), global-route congestion on the
       first full run
     - placed P3: centre column 58.5%, above the 55% aim and under the check's 60%; other regions 48 to 57% (runs/placement.rst). Run F2: no global-route overflow (24.5% of resources used), routed to zero violations; the centre column reached 65.1% after the clock tree and repair. Run F3 (STATIONS = 14): the centre column is 63.5% routed, north bands 48.6 to 58.9%. The station contexts sit in the centre column, because every context hangs on the station table's one shared add and read port, which the sweep and noise sums of all four chains reach, so nothing pulls a context out to a slice
   * - R8
     - Stock macro row halos leave 4 um of rows in an 8 um channel, about
       158 um2 for 155 um2 of registers and adders. The planned tap script
       assumed a tap rule that ASAP7 does not have.
     - floorplan
     - Channel rows run from macro edge to macro edge. The stock endcap
       taps are used and no own tap script.
     - floorplan check (channel rows, taps), tap rule of
       ``signoff run --early``
     - placed P3: channel rows from macro edge to macro edge, 48 to 52% used; early tap rule passed
   * - R9
     - The 52% starting utilization was measured by no tool. Sign-off's
       utilisation_pct counts macros and read 77.6%, and
       CORE_UTILIZATION = 52 would have built a 439 x 73 um core.
     - floorplan
     - Utilization is scan-netlist cell area over the rows left after
       macros, halos and blockages. The core is set by area, and the check
       prints both figures.
     - floorplan check, seen to fail on a wrong outline
     - floorplan of P3: 52.9% as defined beside 72.5% utilisation_pct; the check fails on a damaged database
   * - R10
     - ``fakeram_256x64`` charges 1.345 pJ per clock edge plus 129 uW of
       leakage, about 2.8 mW per SRAM whether accessed or not. With 1.8 mW
       added, sixteen take 74 mW against the 29 mW the grid was sized on.
     - power, IR
     - Each SRAM clock is gated by its enable. The grid is sized for
       Liberty power plus 1.8 mW per SRAM.
     - ``signoff run signoff/sounder.toml --only power,ir`` on the
       workload, before and after gating
     - run F2, gated SRAM clocks only (no ungated run): macro_power_mw
       38.2 of 56.3 mW on the workload, ir_drop_pct 0.98 (6.9 mV) with
       ideal supplies at the M9 pins; ``power`` and ``ir`` passed
   * - R11
     - The station table was 500 cells per context in one row of the
       budget and 700 in the next, and the registers listed came to about
       8,700 flops against 7,900 stated.
     - budget
     - One per-context figure with its flops, register widths per unit,
       and the outline derived from the synthesized scan netlist.
     - yosys stat per module at the first synthesis, STATIONS = 16 and 20
     - yosys stat at the first synthesis: 12,078 flops and 44,163 cells at 16 against the plan's 9,300 and 35,000; the outline was redrawn from it. Placed with the closure flow, 16 contexts gave 51,285 cells (C1) and 14 gave 50,119 (S14), about 583 a context, so the design is built at 14 (runs/stations.rst)
   * - R12
     - An SRAM clock 40 ps early at the slow corner is about 23 ps early at
       the fast corner, which leaves +2 to +6 ps of hold at the SRAM inputs
       against 50 ps of hold and 8 ps of uncertainty.
     - hold
     - The offset is planned at the fast corner, at least 25 ps, and hold
       buffers take the rest.
     - first clock-tree run (hold to the SRAM pins at the fast corner)
     - run F2 after routing, fast corner, extracted: every SRAM input
       meets hold, worst +2.0 ps at ``chain[2].u_ram_p1_h1`` (make
       sram-hold). The SRAMs are clocked 32 to 48 ps ahead of their
       channel's mean at the fast corner, so the 25 ps is met, but at the
       slow corner the offset does not grow as planned, and the whole
       spread is 89.2 ps against 80 ps (runs/route.rst)
   * - S1
     - A PPDU that is missing or cut short leaves the sounder waiting in
       armed or receive, or lets the next PPDU's symbols finish the old
       sounding.
     - function
     - A packet in armed or receive abandons the old sounding, flagged
       overrun, and is parsed normally.
     - ``+test=mistimed``
     - passed (bench, commit 23aceac)
   * - S2
     - After rst_n alone the sounding number restarts at 0, so the MAC can
       join the records of a voided sounding to the next sounding that
       carries the same number.
     - interface
     - Records carry a first-of-sounding bit. A record with first = 1
       discards any sounding that has not reached its last record.
     - ``+test=rst``, ``+test=resets``
     - passed (bench, commit 23aceac)
   * - S3
     - A failed configuration packet may give no record at all, and its
       symbols mark the next good sounding as overrun.
     - function, interface
     - A failed packet gives exactly one malformed record with first and
       last set, from the reject state. Quiet idle then drops that
       packet's symbols without overrun.
     - ``+test=malformed``
     - passed (bench, commit 23aceac)
   * - S4
     - Clearing the FIFO by rst_n alone leaves the clk_mac read pointer as
       it was, so an old record can still reach the MAC.
     - interface, RTL
     - The write side is held until the clk_mac side has cleared its read
       pointer, blocks reads and acknowledges. A record already in the
       record port stays valid.
     - ``+test=rst``, ``+test=crossing``
     - passed (bench, commit 23aceac)
   * - L1
     - The ECO ended the incremental global router after its Vt swaps,
       which replaced the wires of the swapped cells' nets by guides: five
       open nets at routing, LVS and parasitics in F3.
     - layout
     - Swaps are chosen in a session that is thrown away and applied by
       ``swapMaster`` to a fresh routed database, which must keep a wire on
       every signal net. The ECO also mends slew and hold by Vt swaps.
     - ``make check-wires`` (fails on F3's ECO database), E1, F4
     - passed: F4 routes with 0 router violations, 0 of 55,831 nets open at LVS, parasitics pass; on F3 the new ECO took setup from -26.8 to +6.8 ps and hold from -6.6 to +0.3 ps with no lost wire (E1); F4 needed no ECO change
   * - L2
     - Routing took about 13 ps of hold off the SRAM write-data inputs
       between global route and extraction, and five missed by 3.2 ps at
       FF.
     - hold
     - The flow repairs the SRAM inputs with a hold uncertainty of 23 ps on
       their clock pins (8 ps of the clock and 15 ps more), in the flow's
       SDC only.
     - sign-off hold at FF, ``make sram-hold`` on sign-off's FF extraction
     - passed: F4 sign-off hold +4.9 ps at FF, SRAM inputs at least +12.0 ps (make sram-hold on sign-off's FF extraction)
   * - L3
     - Clock pins over the 60 ps slew limit (102.5 ps at TT on 15 pins in
       F3).
     - clocks
     - The trim moves a group back when its new net goes over 50 ps. The
       worst nets are the builder's, which clusters scattered registers
       onto one leaf net; splitting them chained buffers (G4 to G6), and
       moving their sinks to nearby leaf nets (G7) halved the pins over
       50 ps at the estimate.
     - sign-off clocks check, tree report (runs/cts_round4.rst)
     - passed: F7 sign-off 45.3 ps at TT, 0 of 11,492 pins over (F4 93.4 ps on 10, F5b 79.6 ps on 4), with leaf driver clones against a tree target fitted on F5 and make cts-slew before detailed routing (runs/clock_slew.rst)
   * - L4
     - The spread within clk was 83.2 ps at SS with the SRAMs, against
       80 ps.
     - clocks
     - One budget at SS: registers within 15 ps of their median, SRAMs no
       earlier than the latest register less 66 ps, 14 ps for routing
       (*Sounder plan*, Clock tree).
     - ``make clock-skew`` on sign-off's extraction
     - passed: F8 65.2 ps at SS and 51.4 ps at FF with the SRAMs, with the clones and the trim's guard judged on register and SRAM pins (F7 83.6 and 57.4 ps, F4 69.6 and 59.3 ps)
   * - L5
     - The stage-margin check compared each stage with the WNS after the
       ECO, so it passed global route in F3 although extraction before the
       ECO read 44 ps less than global route.
     - flow
     - The check reads the extracted WNS before the ECO from the ECO
       report and prints the ECO's gain. Margins are the largest loss seen
       in the closure runs (135 and 90 ps from F3, 60 ps for global route
       from F8's 55.4 ps).
     - ``make stage-margins``, ``make stage-margins-bad``
     - F8 failed at 45 ps (global route +15.3 ps against +5.0 ps extracted); passed at 60 ps on F10 (the same layout): -9.3, -0.3 and +0.3 ps against +5.0 ps; the bad cases fail
   * - L6
     - Correlation at global route: 171 of 200 endpoints and 52.3% of nets
       in F3 against 200 and 95%.
     - flow
     - Fourth attempt, on the layout side: a fanout limit of 24 in
       placement repair and the spaced rule on the trunk only. The split of
       F3 puts the worst endpoints' error in the data part
       (runs/correlation.rst).
     - ``make check-rc`` on sign-off's SS extraction
     - open: F4 192 of 200 endpoints and 53.5% of nets, F5b with the RC refitted on F3 182 and 54.7% (runs/correlation.rst)
   * - L7
     - The first synthesis check reports 32 lines of "multiple conflicting
       drivers" on ``q [0]`` to ``q [31]`` of the station table (F5). The
       integer ``q`` is the loop index of both accumulate blocks, which
       run on ``add_clk``. Yosys keeps the last loop value of each block
       as a 32-bit register with D = 4, so two ``$dff`` cells drive ``q``.
       Neither has a load, and OPT_CLEAN removes both before mapping.
     - lint
     - The second block now has its own loop index ``r``, and nothing else
       in the RTL changed. Two processes writing one variable leave the
       result to the order in which a simulator runs them, and Yosys's
       check reports the variable as having two drivers.
     - ``signoff run --only lock,design,bench,coverage,mutants``,
       ``make xcheck``, Yosys run of the station table alone to PROC and
       CHECK, ``make synth``
     - passed: bench 15 of 15, coverage 767 of 767 lines and 295 of 295
       branches, mutants 30 of 30 and control mutants 19 of 20, XCHECK
       PASS over 4,783 clk_mac cycles, 0 problems at the first CHECK.
       ``make synth`` gives 49,962 cells against 49,955 before the change,
       with the same 11,492 flip-flops and 115 clock gates
   * - L8
     - The SRAM passes of the trim stopped at their limit of five in every
       trial of the second round and in F5, and left no record of what
       they missed.
     - flow
     - The passes skip taps over the slew guard's limit, undo a move that
       brings its SRAM no nearer its window, and end on a stall or a
       repeat. 4_cts_sram_window.rpt lists each SRAM against its window.
     - trials S1 to S3 and G11, F6's tree stage (runs/clock_slew.rst)
     - passed: S3 ended at pass 5 with 4 of 16 SRAMs outside by 2.3 to 8.6 ps at FF, F6 at pass 6 with all 16 outside by up to 8.6 ps, each one reported
   * - L9
     - F5's ECO stopped with STA-2204 in its first hold pass, on a short
       path from an input port, which has no cell to slow.
     - flow
     - A path's data part ends at an input port, and a pin without a cell
       is skipped.
     - F5b, the ECO on F5's routed database
     - passed: the ECO ran and slowed two cells; hold at FF went from -5.2 to -2.4 ps on the flow's extraction
   * - L10
     - F5b missed hold by 1.2 ps at FF from tone_data[62] to
       u_ingress.data_pin[62], whose only cell, the port buffer, was
       already the slowest flavour. Routing took 12 ps of hold off the
       path after global route.
     - hold
     - The 141 registers behind the functional inputs take the SRAM
       inputs' 23 ps of hold uncertainty in the flow's SDC.
     - sign-off hold at FF
     - passed: F7 sign-off hold +3.7 ps at FF in both modes
