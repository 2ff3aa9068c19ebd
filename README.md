# Sounder

The sounder is the uplink OFDMA trigger-based sounding analyzer of one
160 MHz radio of a Wi-Fi 7 access-point chip. It takes the HE-LTF tones of a
trigger-based PPDU from the receive FFT, one tone across four receive chains
per cycle, despreads the P-matrix cover code into a channel estimate per
chain and stream, sweeps the estimate for received power per station and
stream, and sends the MAC one 32-bit correction record (MCS, SNR, power
correction, status) per station. It is hardened flat in ASAP7 at 1.0 GHz,
with sixteen 256x64 SRAMs and about 50,000 placed standard cells, in a long
strip between the receive FFT (north) and the MAC's trigger scheduler
(south).

![Routed layout of F8, cells coloured by unit](runs/routed.png)

Release 1.0 (commit 82f9c3e) is made from F10's layout. It
passes sign-off, the release bars included: `signoff run --release` on its
build ends SIGNOFF PASS (R1), and a clean rebuild of the commit (F11)
ends SIGNOFF PASS with the recorded figures (runs/release.rst). It is **not signed off as
a whole**, because one requirement that sign-off does not judge is unmet:
correlation at global route, one of our own checks, is open at 195 of 200
endpoints and 54.5% of nets (F10), against 200 and 95%.

Main has moved on from 1.0 and **does not rebuild F10's layout**. Its flow
adds the drive limit (doc/flow.rst, section *Drive limit*): every driver
keeps at most the wire capacitance that its size class may drive on the
estimate, by upsizing or buffering at placement and after the tree. It is
meant to remove the loss of setup from global route to the extraction
that set the 60 ps global-route margin. The limit has been run to global
route in trials (runs/drive.rst), not yet through detailed routing, and
the same limit after global route's own repairs is not in the flow yet
(it stopped on an estimate error in trial D3). No figure of the table
below comes from main's flow,
and a clean `make signoff` of main is not expected to pass `record`
against runs/signoff.csv, which holds F10's figures. Release 1.1 will be
made from a clean build of main once a routed run has shown the limit.

## Targets and results

F10 and F8 have the same layout, so one column serves both; F8's sign-off
differed only in the views it was compared with, and its stage margins
were read at the old 45 ps. runs/signoff.csv holds the figures that both
recorded. F7 is the previous closure run (clean checkout of d19c7da).

| Target | Specification | F10 (= F8) | F7 | Source |
|---|---|---|---|---|
| clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +16.5 ps at SS, hold +2.2 ps at FF | setup +32.2 ps, hold +3.7 ps | sign-off |
| clk_mac | 400 MHz, asynchronous | met | met | sign-off |
| HE-LTF symbol | 2,048 tones in 2,048 cycles | 2,048 cycles | 2,048 cycles | sign-off |
| Latency, last tone to last record | at most 2,200 clk cycles | 2,132 cycles | 2,132 cycles | sign-off |
| Placed standard cells | about 50,000 | 55,556 in sign-off's count (50,119 placed at STATIONS = 14, S14) | 56,324 | sign-off, runs/stations.rst |
| Die area | 29,413 um2 at most | 29,413 um2 | 29,413 um2 | sign-off |
| SLVT share | at most 28% of instances | 12.8% | 12.7% | check_cells |
| Clock-pin slew | 60 ps at TT | 44.2 ps, 0 pins over | 45.3 ps, 0 pins over | sign-off |
| Clock skew within clk | 80 ps | 65.2 ps at SS, 51.4 ps at FF, SRAMs included | 83.6 ps (open), 57.4 ps | make clock-skew |
| SRAM hold at FF | met | worst +18.6 ps | worst +15.6 ps | make sram-hold |
| Power and IR drop | 2% static drop | 58.5 mW on the workload, 1.14% | 58.9 mW, 1.10% | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed, no net without a wire | the same | sign-off, make check-wires |
| Mutants, coverage | 26 of 30, 14 of 20 in control; 90% | passed; 100% of lines and branches | passed | sign-off |
| Correlation at global route | 200 worst endpoints within 25 ps, 95% of nets within 10% | 195 of 200, 54.5% (open) | 183 of 200, 55.8% (open) | make check-rc |
| Stage margins | never above the extracted WNS before the ECO | met: -9.3, -0.3, +0.3 ps against +5.0 ps (F10; F8 failed at the old 45 ps) | met: -9.3, -1.6, +0.1 ps against +12.7 ps | make stage-margins |
| Hand-off views | within 5 ps of flat timing; equal to a rebuild | check-views passed at SS, TT and FF; views/ from F8 | passed | make check-views, sign-off |

## Frozen outline and station count

The outline is fixed at RTL freeze and is sign-off's die-area goal. The
freeze was reopened once, for the STATIONS default only: 14 contexts place
50,119 cells against 51,285 at 16, and 14 is nearest the requirement's
50,000 (runs/stations.rst). The bench, coverage, mutants and the four-state
run passed again at 14. It was reopened a second time to give the second
accumulate block of the station table its own loop index, after the
synthesis log showed two drivers on the shared one (design review L7).
The bench, coverage, mutants and the four-state run passed on that change.

| Item | Value |
|---|---|
| Die | 409.536 x 71.82 um, 29,413 um2 |
| Core | 405.216 x 67.5 um, 27,352 um2 |
| Utilization as defined (scan-netlist cells over free rows) | 51.1% at the floorplan (S14), 52.6% placed |
| utilisation_pct (sign-off, macros counted) | 71.5% at the floorplan (S14), 75.7% routed (F7) |

## Status

Closed:

* Specification, plan, design review, integration and flow notes (doc/).
* Reference model, generated cases, RTL at STATIONS = 14 and the bench with
  coverage and mutants in CI.
* The flow from synthesis to GDS: the fitted per-layer RC, the clock-tree
  trim, leaf driver clones against a tree-stage slew target checked before
  detailed routing, the scan_en tree, hold repair with HB cells and extra
  hold at the SRAM and input-port registers, and the ECO stage (Vt swaps
  for setup, slew and hold, applied to a fresh routed database and checked
  for lost wires).
* Clock-pin slew (F7 45.3 ps, F8 44.2 ps at TT) and the clock spread
  within clk (F8 65.2 ps at SS, design review L4).
* Sign-off on a clean build: F10, SIGNOFF PASS, and views/ taken from
  its layout (F8's), which check-views passes at SS, TT and FF.
* Stage margins, with global route at 60 ps after F8 lost 55.4 ps there
  (F10 passes).
* Runs repeat exactly at 8 threads: F8, F9 and F10 wrote the same
  databases through global route, and F8, F10 and F11 the same final
  database.
* Release 1.0 (commit 82f9c3e): the release bars pass on its build (R1),
  and a clean rebuild of it (F11) passes sign-off with the recorded
  figures (runs/release.rst).

Open:

* The drive limit after global route's repairs (the hook stopped with
  EST-0104 in trial D3) and in a routed run. Trials to global route are
  recorded in runs/drive.rst. Still to run: a routed trial with `make check-rc` and
  `make stage-margins` on it, the stage margins re-derived from the routed
  runs of this flow, the closure run of release 1.1 (`make signoff
  SIGNOFF_ARGS=--record` from an empty build folder) and its `--release`
  run.
* A limit on the wire delay of long high-fanout nets. The analysis of
  1.0's worst extracted paths (runs/drive_f12.rst, on F12, a rebuild of 1.0
  that reproduced F10's figures through the extraction) puts 10% of their
  growth from global route to the extraction in x1 stages and most of it
  on fanout buffers with long wires, which the drive limit leaves alone
  (runs/drive.rst).
* Correlation at global route (195 of 200 and 54.5% in F10, in
  signoff/pending). Four attempts are recorded in runs/correlation.rst;
  the per-layer estimate cannot follow the density-dependent capacitance
  of the routed block. It is a recorded miss, so the design is not signed
  off as a whole.

## Release

Release 1.0 is commit 82f9c3e. It changes no stage input
against F10's commits (0cce9a0 and 1740507), so its build is F10's layout:
views/ holds that layout's LEF and Liberty at SS, TT and FF, and
runs/signoff.csv the figures that F8 and F10 recorded.

| Run | What | Verdict |
|---|---|---|
| R1 | `signoff run signoff/sounder.toml --release` on F10's build, checkout at 82f9c3e | SIGNOFF PASS, 29 passed (record included); lock compared by `signoff lock` at 82f9c3e: LOCK PASS |
| F11 | second clean checkout of 82f9c3e, empty build folder, `make signoff` (2 h 55 min on 8 threads) | SIGNOFF PASS, 29 passed; `record` passed 17 of 17 against runs/signoff.csv; databases F10's byte for byte; own checks 20 passed, 1 open (correlation), 0 failed |

1.0 is not signed off as a whole. Open row, with its figure:

| Row | Figure | Bar |
|---|---|---|
| correlation (own check, signoff/pending; the release bars do not read it) | 195 of 200 endpoints within 25 ps, 54.5% of nets within 10% (F10) | 200 and 95% |

The command that rebuilds any commit from a clean checkout is `make
signoff` (`SIGNOFF_ARGS=--record` writes runs/signoff.csv anew instead of
comparing with it).

## Use

The tools come with the machine: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test and case check, `signoff run
signoff/sounder.toml --only lock,design,bench,coverage,mutants`, the
four-state Icarus run, the stage-time check on a bad log, the flow
through placement (with the drive limit), the checks on the
placed design (each also shown failing on a bad input), `signoff run
--early` on the placed database and the scan shift simulation on the
placed netlist, and ends on one count line.

Stages: `make tech synth floorplan place cts grt route eco final` (each
stage reruns only when the content of its inputs changes). `make signoff`
builds the hand-off views and runs the whole sign-off and our own checks on
the final layout (F10, alone on 8 threads: 2 h 14 min over the stages,
1 h 33 min of it in detailed routing at 23.2 GB, and about 2 h 58 min to
the end of our own checks). Other targets:
`make views` and `make update-views` (hand-off views, copied into views/ by
the second), `make check-views`, `make rc-fit` (regenerates
flow/layer_rc.tcl from an extraction of the routed database), `make
rc-split` (the correlation error split by layer, length, fanout and
density), `make hold-buffers` (where the hold cells sit), `make port-slack`
(worst slack per port group), `make stage-times` (time and memory per
stage, the ECO included), `make drive-rule` (regenerates the drive-limit
table of doc/flow.rst from the Liberty), `make drive-report` (the worst
extracted paths stage by stage against global route, nets by length and
drive, and the cells of each repair step) and `make cases`
(regenerates the test cases). build/ holds every output and is not
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench, the four-state check, the scan shift simulation and simulation models of the clock gates and the SRAM |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test cases and the bad inputs of our own checks |
| constraints/ | SDC by mode (func, shift) and for the timing views |
| flow/ | ORFS configuration and our Tcl hooks: technology set-up, cell lists, floorplan, power grid, scan, clock tree, ECO |
| scripts/ | our own checks, reports and CI |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, plan, review, integration, flow and verification notes |
| runs/ | run table, run records and the layout picture |
