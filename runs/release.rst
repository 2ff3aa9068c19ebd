Release 1.0
===========

Release 1.0 is commit 82f9c3e, tagged v1.0. Against F10's commits (0cce9a0,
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
