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

![Routed layout of F16, cells coloured by unit](runs/routed.png)

Release 1.2 (commit 517f28b) is made from F15's layout, a clean build of
that commit that ends SIGNOFF PASS with every one of our own checks
passing except correlation at global route, a listed miss. The RTL and
its two mends are release 1.1's (commit cfa7f57), and release 1.0 is
commit 82f9c3e.

The tree now builds a new layout, F16: `make signoff
SIGNOFF_ARGS=--record` from an empty build folder on a clean checkout of
4b9a1c7. That commit makes every extraction in the flow take the kit's
via resistances, as sign-off's does, refits the per-layer RC on that
extraction, and lets the ECO slow only the SRAM clock buffers that the
80 ps spread needs. F16 passes every sign-off check except the rebuilt
views, since views/ then held F15's, and every one of our own checks
except correlation, which reads 195 of 200 endpoints and 55.4% of nets
(F15: 189 and 57.0%). views/ and runs/signoff.csv now hold F16's. The
clean build of the commit that holds them, which would make F16 release
1.3, has not been run.

The drive limit (doc/flow.rst, section *Drive limit*) is in the tree but
off (`DRIVE_WIRE_LIMIT` empty in flow/place.mk). It has been run to
global route in trials only (runs/drive.rst).

## Targets and results

F16 is the layout that the tree builds, and F15 release 1.2's.
runs/signoff.csv holds F16's figures.

| Target | Specification | F16 (4b9a1c7, clean checkout) | 1.2: F15 (517f28b, clean checkout) | Source |
|---|---|---|---|---|
| clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +60.3 ps at SS, hold +0.4 ps at FF | setup +57.2 ps, hold +5.3 ps | sign-off |
| clk_mac | 400 MHz, asynchronous | met | met | sign-off |
| HE-LTF symbol | 2,048 tones in 2,048 cycles | 2,048 cycles | 2,048 cycles | sign-off |
| Latency, last tone to last record | at most 2,200 clk cycles | 2,132 cycles | 2,132 cycles | sign-off |
| Placed standard cells | about 50,000 | 54,451 placed with taps (50,530 without), 55,764 routed without taps and fill; 47,253 in sign-off's size count, buffers and ties aside | 54,459 placed with taps (50,538 without), 55,719 routed; 47,253 | flow, sign-off |
| Die area | 29,413 um2 at most | 29,413 um2 | 29,413 um2 | sign-off |
| SLVT share | at most 28% of instances | 12.5% | 12.5% | check_cells |
| Clock-pin slew | 60 ps at TT | 32.0 ps, 0 pins over | 40.6 ps, 0 pins over | sign-off |
| Clock skew within clk | 80 ps | 72.4 ps at SS, 59.3 ps at FF, SRAMs included | 66.7 ps at SS, 52.5 ps at FF | make clock-skew |
| SRAM hold at FF | met | worst +16.6 ps | worst +15.2 ps | make sram-hold |
| Power and IR drop | 2% static drop | 58.1 mW on the workload, 1.25% | 57.9 mW, 1.13% | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed, no net without a wire | the same | sign-off, make check-wires |
| Mutants, coverage | 26 of 30, 14 of 20 in control; 90% | 30 of 30, 19 of 20 in control; 100% of lines and branches | the same | sign-off |
| Correlation at global route | 200 worst endpoints within 25 ps, 95% of nets within 10% | 195 of 200, 55.4% (open) | 189 of 200, 57.0% (open) | make check-rc |
| Stage margins | never above the extracted WNS before the ECO | met: -4.6, -1.2, +0.5 ps against +60.3 ps | met: -25.4, 0.0, +0.2 ps against +26.9 ps, on the extraction with the fitted via values | make stage-margins |
| Four-state run | no control output unknown after reset | passed on the RTL and on the synthesized netlist (record data unknown on the netlist, listed) | the same | make xcheck, make xcheck-netlist |
| Hand-off views | within 5 ps of flat timing; equal to a rebuild | views/ from F16; check-views passed at SS, TT and FF; the rebuilt check failed in F16 against F15's views | views/ from E3, equal to F15's rebuild | make check-views, sign-off |

## Frozen outline and station count

The outline is fixed at RTL freeze and is sign-off's die-area goal. The
freeze was reopened once, for the STATIONS default only: 14 contexts place
50,119 cells against 51,285 at 16, and 14 is nearest the requirement's
50,000 (runs/stations.rst). The bench, coverage, mutants and the four-state
run passed again at 14. It was reopened a second time to give the second
accumulate block of the station table its own loop index, after the
synthesis log showed two drivers on the shared one (design review L7).
The bench, coverage, mutants and the four-state run passed on that change.
It was reopened a third time for release 1.1's two mends, and the outline
stayed as frozen.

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
  coverage and mutants in CI. The bench holds the clk_mac reset to the
  interface: a pulse that falls while the sounder is in receive and lasts
  past the last tone leaves the sounding whole (run receive_reset).
* The four-state runs on the RTL and on the synthesized netlist, the
  latter in CI after placement and in `make signoff`.
* The flow from synthesis to GDS: the fitted per-layer RC, the clock-tree
  trim, leaf driver clones against a tree-stage slew target checked before
  detailed routing, the scan_en tree, hold repair with HB cells and extra
  hold at the SRAM and input-port registers, and the ECO stage (Vt swaps
  for setup, slew, SRAM clock spread and hold, applied to a fresh routed
  database and checked for lost wires).
* The flow's extractions (ECO, final stage, RC fit) take the kit's via
  resistances, as sign-off's does: on F16 the ECO's setup and hold
  figures equal sign-off's (+60.3 and +0.4 ps).
* Clock spread within clk (F16 72.4 ps at SS, 59.3 ps at FF; F15 66.7 and
  52.5 ps) and clock-pin slew (F16 32.0 ps at TT).
* Sign-off: F15, SIGNOFF PASS from an empty build folder on a clean
  checkout of the release commit, views/ equal to its rebuild.
* Stage margins (F16 passes with +60.3 ps extracted before the ECO).
* Releases 1.0 (82f9c3e), 1.1 (cfa7f57) and 1.2 (517f28b),
  runs/release.rst.

Open:

* Release of F16's layout: a clean build of the commit that holds its
  views, ending SIGNOFF PASS with the rebuilt views equal, has not been
  run. F16's own sign-off failed only the rebuilt check, because views/
  held F15's when it started.
* Correlation at global route (195 of 200 and 55.4% in F16, in
  signoff/pending; F15 189 and 57.0%). The per-layer estimate reads
  paths of many short nets slow and a few long, crowded nets light
  (runs/correlation.rst); with its five attempts recorded there, it is a
  recorded miss of the 200 and 95% bars.
* The tree stage's estimate of the SRAM branches. It still reads them
  later against the registers than they route (F13: 67.3 ps at the stage,
  82.4 ps routed; F16: 78.6 ps routed before the ECO), and the ECO slows
  the clock buffers of the SRAMs over 75 ps (2 in F16). A tree-stage limit
  of 56 ps (F17) left all 16 SRAMs outside their window and was not
  kept.
* Record data in the four-state run of the synthesized netlist is unknown
  in every record, from registers without a reset that the RTL masks and
  from SRAM words read before they are written (doc/verification.rst,
  section Four-state runs). The run judges the control outputs only.
* The drive limit: off in the flow, run to global route in trials
  (runs/drive.rst). The same limit after global route's repairs stopped
  with EST-0104 in trial D3. A limit on the wire delay of long
  high-fanout nets is still to be written: the analysis of 1.0's worst
  extracted paths (runs/drive_f12.rst) puts most of their growth from
  global route to the extraction on fanout buffers with long wires.

## Release

Release 1.2 is commit 517f28b, made from F15's layout (runs/release.rst).

| Run | What | Verdict |
|---|---|---|
| F15 | clean checkout of 517f28b, empty build folder, `make signoff SIGNOFF_ARGS=--record` on 8 threads (2 h 35 min over the stages) | SIGNOFF PASS, 29 passed (lock and rebuilt included); own checks: 22 passed with the -bad runs, correlation open; `make signoff` exited 0 |
| E3 | the ECO stage of 517f28b and everything after it on a copy of F13's build, `make signoff` | SIGNOFF PASS, 30 passed; own checks: 22 passed with the -bad runs, correlation open |
| R3 | `signoff run signoff/sounder.toml --release` on E3's build, with F13's runs/signoff.csv | SIGNOFF PASS, 30 passed (record 17 of 17) |

The layout after it, F16, is not released yet:

| Run | What | Verdict |
|---|---|---|
| F16 | clean checkout of 4b9a1c7, empty build folder, `make signoff SIGNOFF_ARGS=--record` on 8 threads (3 h 27 min over the stages, F17 beside it until detailed routing) | SIGNOFF FAIL, 28 passed, failed: rebuilt (views/ held F15's); own checks: 22 passed with the -bad runs, correlation open; `make signoff` exited 2 on the sign-off verdict (4 h 29 min in all) |

On F16's build, with its checkout moved to 8b0054c (which holds F16's
views), `signoff run signoff/sounder.toml --only rebuilt` passed 4 of 4.
That is not the clean build of the commit that a release needs.

Open rows, with their figures:

| Row | Figure | Bar |
|---|---|---|
| correlation (own check, signoff/pending) | 195 of 200 endpoints within 25 ps, 55.4% of nets within 10% (F16; F15 189 and 57.0%; best so far 195 of 200 in F8, F10 and F16, and 57.0% in F13 and F15) | 200 and 95% |

Release 1.1 is commit cfa7f57, made from F13's layout, whose clock spread
within clk (82.4 ps at SS) missed its target. Release 1.0 is commit
82f9c3e, made from F10's layout: SIGNOFF PASS on a clean build (F10), the
release bars on its build (R1) and a clean rebuild of the commit with the
recorded figures (F11).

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
four-state Icarus run on the RTL, the stage-time check on a bad log, the
flow through placement, the four-state run on the synthesized netlist,
the checks on the placed design (each also shown failing on a bad input),
`signoff run --early` on the placed database and the scan shift
simulation on the placed netlist, and ends on one count line.

Stages: `make tech synth floorplan place cts grt route eco final` (each
stage reruns only when the content of its inputs changes). `make signoff`
builds the hand-off views and runs the whole sign-off and our own checks on
the final layout (F15 on 8 threads: 2 h 35 min over the stages, 1 h 47 min
of it in detailed routing at 23.2 GB, then 21 min of sign-off and
29 min of our own checks; F16 took 3 h 27 min over the stages, 2 h 16 min
of it in detailed routing at 24.1 GB, with a second run and a CI run
beside it for the first hour and a half). Two detailed routes at once do
not fit in 47 GB. Other targets:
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
| signoff/ | the sign-off configuration, the locked limits and the listed misses of our own checks (pending) |
| doc/ | specification, plan, review, integration, flow and verification notes |
| runs/ | run table, run records and the layout picture |
