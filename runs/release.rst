Releases
========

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
