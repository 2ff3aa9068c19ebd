Release 1.0
===========

Release 1.0 is commit 82f9c3e. Against F10's commits (0cce9a0,
with its checkout moved to 1740507 before the sign-off step) it changes
only the README, doc/ and runs/, none of them an input of a stage, so its
layout is F10's, which is F8's byte for byte (runs/route.rst).

R1: the release bars on F10's build
-----------------------------------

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
----------------------------------

The verdict covers sign-off's checks only. Our own checks on F10 passed
20 and left one open, correlation at global route: 195 of the 200 worst
setup endpoints within 25 ps and 54.5% of nets over 20 um within 10%,
against 200 and 95%. Its row in signoff/pending is the project's own, so
the release bars do not read it. It is a recorded miss after four
attempts (runs/correlation.rst), and 1.0 does not meet that requirement.

F11: a clean rebuild of the release commit
------------------------------------------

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
