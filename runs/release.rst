Releases
========

Release 1.2
-----------

Release 1.2 is commit 517f28b, made from F15's layout. Its RTL is release
1.1's. Every stage up to detailed routing has release 1.1's inputs, so
F15's placement and wiring are F13's. The ECO stage now also slows the
clock buffers above each SRAM that routes more than 66 ps ahead of the
latest register at SS (doc/flow.rst, section *ECO after detailed route*),
because F13's spread within clk read 82.4 ps at SS against 80 ps.

The cause
~~~~~~~~~

F13's tree stage put every SRAM within 66 ps of the latest register at SS
on its estimate (67.3 ps of spread over all sinks). Routed and extracted,
the latest register came 12 ps earlier than the estimate and the SRAMs up
to 30 ps earlier, so the spread grew to 82.4 ps. The SRAM branches are
short (a tap net, one ICGx8DC, one pin), and the stage's estimate reads
them later against the long register branches than they route. The
offsets after the tree stage and after routing, at SS::

    chain[1].u_ram_p0_h1.u_mem   tree stage 380.8 ps   routed 351.6 ps
    chain[0].u_ram_p1_h1.u_mem   tree stage 385.4 ps   routed 355.4 ps
    latest register              tree stage 446.4 ps   routed 434.0 ps

E2: an RVT gate for each early SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E2 is commit 2686951, whose ECO swapped the ICGx8DC of each SRAM more than
66 ps ahead of the latest register from LVT to RVT (+12 ps at SS, +5 ps at
FF). It ran ``make eco``, ``make final`` and ``make signoff`` on a copy of
F13's build, so its stages up to detailed routing are F13's. Eight gates
were swapped, ``make clock-skew`` read 69.6 ps at SS and 54.2 ps at FF,
and sign-off ended SIGNOFF PASS with 30 checks. Our own scan flush and its
bad case failed::

    FAIL netlist: no model for ICGx8DC_ASAP7_75t_R (\chain[0].u_ram_p0_h0.u_gate.u_icg)
    SCAN FLUSH FAIL: no chains traced

The scan flush models only the LVT clock gates, so the gate stays LVT.
F14, the clean build of 2686951, was stopped in its tree stage.

E3: slower clock buffers above the gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E3 is commit 517f28b on a copy of F13's build, ``make eco``, ``make
final`` and ``make signoff`` with ``SIGNOFF_CORES=4``. The ECO tried the
clock buffers above each early SRAM's gate one flavour slower and kept 13
of 14, all SLVT to LVT, in three passes. From 5_4_eco.rpt::

    SRAM clocks at SS before: latest register 441.2 ps, earliest SRAM 358.4 ps, 82.8 ps apart
    SRAM clock chain[1].u_ram_p0_h1.u_mem at 358.4 ps, 82.8 ahead of the latest register: clkbuf_leaf_15_clk BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L, now 364.7 ps, SRAM hold 16.8 ps at FF
    SRAM clock chain[2].u_ram_p1_h1.u_mem at 373.5 ps: delaybuf_16_clk BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L left (gain 7.2 ps, latest register 441.4 ps, setup loss 0.0 ps, SRAM hold 15.1 ps)
    SRAM clocks at SS after: latest register 441.1 ps, earliest SRAM 374.2 ps, 67.0 ps apart
    after, extracted again: setup WNS 35.443 ps and TNS 0.000 ps at SS, hold WNS 2.294 ps at FF, 0 slew and 0 capacitance violations

(Excerpt.) The one swap that was left would have made a register
0.2 ps later than the latest one before.

==========================  ==============  ==============  ==============
Figure                      F13             E2              E3
==========================  ==============  ==============  ==============
spread within clk, SS       82.4 ps         69.6 ps         66.7 ps
spread within clk, FF       57.8 ps         54.2 ps         52.5 ps
spread without SRAMs, SS    48.2 ps         48.3 ps         45.7 ps
setup at SS                 +56.5 ps        +56.5 ps        +57.2 ps
hold at FF                  +3.4 ps         +3.4 ps         +5.3 ps
worst SRAM input hold, FF   +18.1 ps        +13.7 ps        +15.2 ps
cells swapped by the ECO    4               12              17
scan flush                  passed          failed          passed
==========================  ==============  ==============  ==============

E3's own sign-off, ``make signoff`` with F13's runs/signoff.csv, ended
SIGNOFF PASS with 30 checks (``record`` 17 of 17), and our own checks
passed, 22 with the ``-bad`` runs, except correlation, which is listed::

    correlation: FAIL endpoint slack: 189 of 200 within 25 ps
    correlation: FAIL net capacitance: 57.0% within 10%, at least 95% needed

F13 read 192 of 200 on the same global route. The 13 slower buffers move
the extracted slack of paths around the early SRAMs, which the global
route estimate, taken before the ECO, does not see.

R3 is ``signoff run signoff/sounder.toml -D run=flow --release --out
build/signoff/release -j 4`` on E3's build, started once E3's sign-off
step had ended. No stage reran, and it ended SIGNOFF PASS with 30 checks
(``record`` 17 of 17 against F13's figures) in 33 minutes.

F15: the clean build of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

F15 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
on a clean checkout of 517f28b, on 8 threads. A clean CI run of 517f28b
shared the machine for 29 minutes during detailed routing, and E3's and
R3's sign-off runs during its first 75 minutes. ``make stage-times``::

    Stage                       Time  CPU/wall   Peak memory
    synthesis             1 min 29 s       1.1        789 MB
    floorplan             1 min 11 s       1.1        987 MB
    placement             7 min 51 s       2.2      1,566 MB
    clock tree           18 min 53 s       1.8      2,166 MB
    global route          7 min 58 s       4.1      2,320 MB
    detailed route        1 h 47 min       7.3     23,234 MB
    ECO                   6 min 10 s       1.4      2,812 MB
    final                 4 min 22 s       1.3      2,610 MB
    total                 2 h 35 min
    threads: 8

The synthesized netlist and the databases after placement, the tree
stage, global route and the router's fill (5_3_fillcell.odb) are
byte-equal to F13's, and the ECO's and final databases to E3's, so every
figure of E3 above is F15's too. The ECO report equals E3's line for
line.

The sign-off step::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  crossings    6 of 6 items passed, 197 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 1071 s
    PASS  gatesim      24 of 24 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1172 s
            note: survivor 106 (control): rtl/despreader.v:43: chain[1].u_despreader.channel_active stuck at 1
    PASS  rtl          6 of 6 items passed, 1278 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=2048 bench_latency_cycles=2132 synth_cells=50283 die_area_um2=29413
      core_area_um2=27352 cell_area_um2=9269 wire_length_um=4.2082e+05 power_mw=57.932 period_ns=1
      setup_slack_ns=0.057211 hold_slack_ns=0.005294 timed_endpoints=49343 exceptions=11
      excepted_endpoints=376 max_delays_ns=1
    SIGNOFF PASS sounder: 29 passed; not applicable: frozen, antenna, levels, faults, record

(Excerpt; the 29 passed checks are each listed in the run's log.)
``rebuilt`` passed on the views that E3 wrote, so views/ in 517f28b equals
this rebuild. runs/signoff.csv now holds F15's figures.

Our own checks::

    own: PASS check_cells
    own: PASS check_floorplan
    own: PASS check_wires
    own: PASS cts_slew
    own: PASS clock_skew
    own: PASS sram_hold
    own: PASS stage_margins
    own: OPEN correlation (in signoff/pending)
    own: PASS scan_flush
    own: PASS xcheck
    own: PASS xcheck_netlist
    own: PASS check_views
    ...
    own checks: 22 passed, 1 open, 0 failed

The 22 passed include the ``-bad`` run of each check, which failed on its
bad input as it must, and ``make signoff`` exited 0. The clock spread
within clk and the SRAM hold::

    clock_skew: clk slow spread 66.7 ps, earliest chain[1].u_ram_p0_h1.u_mem/clk, latest u_sweep.gather_centre[106]$_DFF_P_/CLK
    clock_skew: clk fast spread 52.5 ps, earliest chain[0].u_ram_p1_h1.u_mem/clk, latest chain[1].u_group_sum.alt_partial_q[2]$_DFFE_PP_/CLK
    sram_hold: worst 15.2 ps at chain[1].u_ram_p1_h1.u_mem/wd_in[47]

Correlation read 189 of 200 endpoints and 57.0% of nets, as on E3, and
the stage margins held as on F13 (-25.4, 0.0 and +0.2 ps against +26.9 ps
extracted before the ECO). The views took 7 minutes, the sign-off step
21 and our own checks 29, 3 h 35 min in all.

What was not run
~~~~~~~~~~~~~~~~

No release bars were run on F15's own build. R3 ran them on E3's, whose
databases equal F15's. The correlation target stays open, and no new
attempt on it was made with this release.

Release 1.1
-----------

Release 1.1 is commit cfa7f57, made from F13's layout. Against 4db3b45,
on which F13 was signed off, it changes only runs/, signoff/own_misses and
the README. It mends two defects of 1.0's RTL. A sounding that turned busy
while the clk side still saw a clk_mac reset was voided, although none of
its records had reached the FIFO. The correction engine and the tone
ingress now take the rising edge of the clk side's copy of the reset, so
only a sounding that is busy at that edge is void. And final_pending,
window_phase and finish in the power sweep had no reset, so a four-state
run of the synthesized netlist saw ``rec_valid`` unknown from the first
sweep (2.156 us) on. The flow is 1.0's, with the drive limit off.

F13: the layout of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

F13 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
on a clean checkout of 1aef0ef, on 8 threads. A clean CI run of 78baed7
shared the machine for its first 35 minutes. ``make stage-times``::

    Stage                       Time  CPU/wall   Peak memory
    synthesis             2 min 17 s       1.1        789 MB
    floorplan             1 min 51 s       1.1        987 MB
    placement            11 min 57 s       2.0      1,567 MB
    clock tree           24 min 14 s       1.8      2,158 MB
    global route         10 min 19 s       3.9      2,318 MB
    detailed route        2 h 18 min       7.3     22,265 MB
    ECO                   6 min 21 s       1.4      2,812 MB
    final                 5 min 59 s       1.3      2,608 MB
    total                 3 h 21 min
    threads: 8

==========================  ==============  ==============
Stage                       F13 (1.1)       F10 (1.0)
==========================  ==============  ==============
placement WNS at SS         +109.6 ps       +125.7 ps
tree WNS, hold              +90.0, +6.0 ps  +89.7, +6.9 ps
tree hold cells             2,036           2,153
tree spread (SS, FF)        67.3, 46.5 ps   63.8 ps at SS
global route WNS, hold      +60.2, +10.0    +60.3, +6.5
global route overflow       0 (23.9%)       0
detailed route              0 violations    0 violations
extracted before the ECO    +26.9, -4.6 ps  +5.0, -2.0 ps
ECO                         4 Vt swaps      Vt swaps
==========================  ==============  ==============

The loss from global route to the extraction before the ECO was 33.3 ps,
against 55.4 ps in F8. The ECO swapped two flops of the station table's
noise write path from LVT to RVT for hold (-4.6 ps) and two drivers to
SLVT for slew, and left setup at +26.9 ps and hold at +1.9 ps on its own
extraction.

The first sign-off, on the checkout of 1aef0ef, was stopped once its views
were built: they differ from 1.0's in views/ (the LEF's obstruction and
the Liberty's areas, pin capacitances and arcs), so ``rebuilt`` could not
pass. views/ was taken from F13 (0658d91) and the checkout moved there.
The second sign-off failed ``crossings`` on one unlisted crossing::

    [[crossing]]
    scheme = "synchroniser"
    from = ["u_fifo.write_binary[4]"]

Synthesis of the mended RTL merges the top bit of the write pointer's
binary count with its equal Gray bit, as it already did for the read
pointer, so the crossing is the Gray pointer's. 4db3b45 names it in
signoff/sounder.toml. With the checkout moved to 4db3b45, the sign-off
step of ``make signoff SIGNOFF_ARGS=--record`` reran alone (every stage
reported its inputs unchanged)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 182 s
    PASS  slack        36 of 36 items passed, 179 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1118 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  mutants      2 of 2 items passed, 1222 s
            note: survivor 106 (control): rtl/despreader.v:43: chain[1].u_despreader.channel_active stuck at 1
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=2048 bench_latency_cycles=2132 synth_cells=50283 die_area_um2=29413
      core_area_um2=27352 cell_area_um2=9269 wire_length_um=4.2082e+05 power_mw=57.949 period_ns=1
      setup_slack_ns=0.056477 hold_slack_ns=0.003389 timed_endpoints=49343 exceptions=11
      excepted_endpoints=376 max_delays_ns=1
    SIGNOFF PASS sounder: 29 passed; not applicable: frozen, antenna, levels, faults, record

(Excerpt; the 29 passed checks are each listed in the run's log.) The
worst setup path is in the despreader of chain 1 (+56.5 ps at SS) and the
worst hold path a scan input in the same despreader (+3.4 ps at FF). The
mutant survivor is the one listed in the verification notes.

Our own checks::

    own: PASS check_cells
    own: PASS check_floorplan
    own: PASS check_wires
    own: PASS cts_slew
    own: FAIL clock_skew
    own: PASS sram_hold
    own: PASS stage_margins
    own: OPEN correlation (in signoff/own_misses)
    own: PASS scan_flush
    own: PASS xcheck
    own: PASS xcheck_netlist
    ...
    own checks: 21 passed, 1 open, 1 failed

The 21 passed include the ``-bad`` run of each check, which failed on its
bad input as it must. ``make signoff`` exited 2 on the failed check. The
clock spread within clk is over its target::

    clock_skew: clk slow insertion min 351.6 mean 407.3 max 434.0 ps over 11452 sinks (16 SRAMs)
    clock_skew: clk slow spread 82.4 ps, earliest chain[1].u_ram_p0_h1.u_mem/clk, latest u_sweep.gather_centre[106]$_DFF_P_/CLK
    clock_skew: clk slow spread without SRAMs 48.2 ps
    clock_skew: FAIL clk spread 82.4 ps at the slow corner exceeds 80 ps

The 16 SRAMs are clocked 20 to 39 ps ahead of the registers of their
chain at SS, so the spread is set by the SRAM branches against the
latest register. The tree stage read 67.3 ps on its estimate. The row was
not in signoff/own_misses when F13 ran, so the check failed there. It is
listed now with its figure, and no attempt on this layout has been made.
Correlation read 192 of 200 endpoints and 57.0% of nets (F10: 195 and
54.5%), and the stage margins held::

    stage_margins: placement       109.6      135.0         -25.4
    stage_margins: clock_tree       90.0       90.0           0.0
    stage_margins: global_route     60.2       60.0           0.2

R2: the release bars on F13's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R2 is ``signoff run signoff/sounder.toml -D run=flow --release --out
build/signoff/release -j 6`` on F13's build, started once F13's sign-off
step had ended, with the checkout at 4db3b45 and F13's runs/signoff.csv.
No stage reran. It took about 30 minutes beside F13's own checks::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 173 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  gatesim      24 of 24 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 1653 s
            note: survivor 106 (control): rtl/despreader.v:43: chain[1].u_despreader.channel_active stuck at 1
    PASS  rtl          6 of 6 items passed, 1787 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sounder: 30 passed; not applicable: frozen, antenna, levels, faults

(Excerpt.) The ``record`` check compared the figures with the file that
F13 wrote and passed. The release bars do not read our own checks, so
the two open rows above stand beside this verdict.

What was not run
~~~~~~~~~~~~~~~~

No clean rebuild of the release commit has been run, as F11 was for 1.0.
F13's checkout was moved before its sign-off step, as F10's was.

Release 1.0
-----------

Release 1.0 is commit 82f9c3e. Against F10's commits (0cce9a0,
with its checkout moved to 1740507 before the sign-off step) it changes
only the README, doc/ and runs/, none of them an input of a stage, so its
layout is F10's, which is F8's byte for byte (runs/route.rst).

R1: the release bars on F10's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R1 is ``signoff run signoff/sounder.toml -D run=flow --release --out
build/signoff/release -j 4`` on F10's build, with its checkout moved to
82f9c3e first. No stage reran. It took 21 min 49 s, beside the first
25 minutes of F11 on 8 threads. Every check that applied passed::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside that checkout: see below)
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  slack        36 of 36 items passed, 365 s
    PASS  gatesim      22 of 22 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 1229 s
    PASS  mutants      2 of 2 items passed, 1292 s
            note: survivor 105 (control): rtl/despreader.v:43: chain[1].u_despreader.channel_active stuck at 1
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbol_cycles=2048 bench_latency_cycles=2132 synth_cells=49946 die_area_um2=29413
      core_area_um2=27352 cell_area_um2=9268.7 wire_length_um=4.5554e+05 power_mw=58.461 period_ns=1
      setup_slack_ns=0.016494 hold_slack_ns=0.00224 timed_endpoints=49339 exceptions=11
      excepted_endpoints=376 max_delays_ns=1
    SIGNOFF PASS sounder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

(Excerpt; the 29 passed checks are each listed in the run's log.) The
``record`` check, not applicable in F10 because F10 wrote
runs/signoff.csv, compared F10's figures with that file and passed. The
mutant survivor is the one listed with its reasoning in the verification
notes (*Mutants*).

The lock check compares the project's limits with the locked ones kept
beside the main working copy, and F10's checkout stands elsewhere, so it
had nothing to compare. ``signoff lock`` in the main working copy at
82f9c3e compared them::

    pass files: 0 of 1 locked files are missing or changed
    LOCK PASS

What the release bars do not judge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The verdict covers sign-off's checks only. Our own checks on F10 passed
20 and left one open, correlation at global route: 195 of the 200 worst
setup endpoints within 25 ps and 54.5% of nets over 20 um within 10%,
against 200 and 95%. Its row in signoff/pending is the project's own, so
the release bars do not read it. It is a recorded miss after four
attempts (runs/correlation.rst), and 1.0 does not meet that requirement.

F11: a clean rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

F11 is ``make signoff`` from an empty build folder on a second clean
checkout of 82f9c3e (build/ a link to a new folder). It
ran on 8 threads, beside R1 in its first 25 minutes and beside a CI run
on a clean clone of 3ddcc04 (18 min 31 s, passed) from global route into
detailed routing. It took 2 h 55 min 09 s wall time to the end of our own checks,
at a peak of 23.8 GB (``/usr/bin/time -v``). ``make stage-times`` on its
logs::

    Stage                       Time  CPU/wall   Peak memory
    synthesis             1 min 14 s       1.0        788 MB
    floorplan             0 min 54 s       1.1        985 MB
    placement             6 min 12 s       1.9      1,559 MB
    clock tree           19 min 04 s       1.6      2,347 MB
    global route          5 min 33 s       4.6      2,358 MB
    detailed route        1 h 39 min       7.5     23,205 MB
    final                 3 min 07 s       1.3      2,631 MB
    total                 2 h 15 min
    threads: 8

Its floorplan, placement, tree, global-route, routed, fill and final
databases, the final netlist and the final DEF are F10's, byte for byte
(md5). The GDS has the same size, and its 1,284 differing bytes all lie
in the write dates of the library and structure headers (214 date records,
read with a short Python walk over the records). Sign-off::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  drc          3 of 3 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  gatesim      22 of 22 items passed, 776 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbol_cycles=2048 bench_latency_cycles=2132 synth_cells=49946 die_area_um2=29413
      core_area_um2=27352 cell_area_um2=9268.7 wire_length_um=4.5554e+05 power_mw=58.461 period_ns=1
      setup_slack_ns=0.016494 hold_slack_ns=0.00224 timed_endpoints=49339 exceptions=11
      excepted_endpoints=376 max_delays_ns=1
    SIGNOFF PASS sounder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

(Excerpt.) The ``record`` check compared the rebuild's figures with the
committed runs/signoff.csv and passed; the figures are F10's and R1's to
the last digit. The checkout was left unchanged (``git status`` clean).
Our own checks gave F10's result, correlation the one open row::

    correlation: net capacitance within 10%: 3512 of 6449 (54.5%), global route over extracted median 0.996, 5th to 95th percentile 0.816 to 1.343
    correlation: FAIL endpoint slack: 195 of 200 within 25 ps
    correlation: FAIL net capacitance: 54.5% within 10%, at least 95% needed
    own checks: 20 passed, 1 open, 0 failed

Like R1, F11's lock check was not applicable, its checkout standing
elsewhere; the lock comparison of 82f9c3e is the ``signoff lock`` above.
