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

![Routed layout of F7, cells coloured by unit](runs/routed.png)

Sign-off passes on the layout of F7, and one of our own checks does not,
so the design is not yet signed off as a whole. F7 is `make signoff
SIGNOFF_ARGS=--record` from an empty build folder on a clean checkout of
commit d19c7da. It routes to GDS with no routing violations and passes the
clock-pin slew for the first time (45.3 ps at TT against 60 ps), with the
flow's leaf driver clones and the tree-stage slew check (runs/clock_slew.rst).
Its own sign-off step failed only on views/, which still held F4's, and on
a pending row that its pass had made stale. With the views, pending list
and scan-flush model of commit ed17212 copied into its checkout, sign-off
on F7's build ends SIGNOFF PASS (28 passed). Our own checks pass except
the clock spread within clk (83.6 ps at SS against 80 ps) and correlation
at global route, both in signoff/pending (runs/route.rst).

Commits 6940fd8 and e9ae400 change the tree stage to remove the spread
miss (63.8 ps at the tree stage in trial G13), so main no longer rebuilds
F7's layout, and no routed run has those changes yet.

## Targets and results

F7 is the closure run described above; runs/signoff.csv holds the
figures that its passing sign-off recorded. F4 is the previous closure run
(clean checkout of 1192577, SIGNOFF OPEN on the clock-pin slew).

| Target | Specification | F7 | F4 | Source |
|---|---|---|---|---|
| clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +32.2 ps at SS, hold +3.7 ps at FF | setup +50.2 ps, hold +4.9 ps | sign-off |
| clk_mac | 400 MHz, asynchronous | met | met | sign-off |
| HE-LTF symbol | 2,048 tones in 2,048 cycles | 2,048 cycles | 2,048 cycles | sign-off |
| Latency, last tone to last record | at most 2,200 clk cycles | 2,132 cycles | 2,132 cycles | sign-off |
| Placed standard cells | about 50,000 | 56,324 in sign-off's count (50,119 placed at STATIONS = 14, S14) | 55,152 | sign-off, runs/stations.rst |
| Die area | 29,413 um2 at most | 29,413 um2 | 29,413 um2 | sign-off |
| SLVT share | at most 28% of instances | 12.7% | 14.6% | check_cells |
| Clock-pin slew | 60 ps at TT | 45.3 ps, 0 pins over | 93.4 ps, 10 pins over | sign-off |
| Clock skew within clk | 80 ps | 83.6 ps at SS (open), 57.4 ps at FF, SRAMs included | 69.6 ps, 59.3 ps | make clock-skew |
| SRAM hold at FF | met | worst +15.6 ps | worst +12.0 ps | make sram-hold |
| Power and IR drop | 2% static drop | 58.9 mW on the workload, 1.10% | 57.7 mW, 1.65% | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed, no net without a wire | the same | sign-off, make check-wires |
| Mutants, coverage | 26 of 30, 14 of 20 in control; 90% | passed; 100% of lines and branches | passed | sign-off |
| Correlation at global route | 200 worst endpoints within 25 ps, 95% of nets within 10% | 183 of 200, 55.8% (open) | 192 of 200, 53.5% (open) | make check-rc |
| Stage margins | never above the extracted WNS before the ECO | met: -9.3, -1.6, +0.1 ps against +12.7 ps | met: -1.3, +1.7, +11.9 ps against +35.9 ps | make stage-margins |
| Hand-off views | within 5 ps of flat timing; equal to a rebuild | passed; views/ from F7, rebuilt passed | passed at SS and FF | make check-views, sign-off |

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
* The flow from synthesis to GDS with stage margins set from F3 and met on
  F4, F5b and F7, the fitted per-layer RC, the clock-tree trim, leaf
  driver clones against a tree-stage slew target checked before detailed
  routing, the scan_en tree, hold repair with HB cells and extra hold at the SRAM
  inputs, and the ECO stage (Vt swaps for setup, slew and hold, applied to
  a fresh routed database and checked for lost wires).
* Sign-off on F7's layout: SIGNOFF PASS, every check in both modes at SS,
  TT and FF (runs/route.rst, section F7).
* F3 repeats bit for bit through global route from a clean checkout.
* The synthesis warnings on the station table (two processes shared one
  loop index; fixed in the RTL, design review L7), and the trim's SRAM
  passes, which now end with a report of each SRAM against its window.

Open (each in signoff/pending):

* Clock spread within clk, 83.6 ps at SS in F7 against 80 ps. The clones
  after the trim split nets of the gate tree, and the trim's slew guard
  sent the SRAM moves back. Commits 6940fd8 and e9ae400 keep both to
  register and SRAM pins (G13: 63.8 ps at SS and 44.0 ps at FF at the
  tree stage); the next closure run must route them.
* Correlation at global route (183 of 200 and 55.8% in F7, 192 and 53.5%
  in F4). Four attempts are recorded in runs/correlation.rst; the
  per-layer estimate cannot follow the density-dependent capacitance of
  the routed block.

Closed since F4: the clock-pin slew (F7 sign-off), hold at FF on the input
port paths (F7 +3.7 ps), the ECO's hold pass on input-port paths, the scan
flush of the ICGx8DC SRAM gates, and the hand-off views taken from F7.

## Release

Release 1.0 is not made. Sign-off passes on F7's layout, but our own
clock-spread check does not, and main's tree stage has moved on from F7's
flow. views/ holds the LEF and the Liberty at SS, TT and FF from F7, and
signoff/sounder.toml compares them with a rebuild (`[[rebuilt]]`). No
`signoff run --release` has been run on F7 and no second clean rebuild has
been made. The command that rebuilds any commit from a clean checkout is
`make signoff SIGNOFF_ARGS=--record`.

## Use

The tools come with the machine: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-test and case check, `signoff run
signoff/sounder.toml --only lock,design,bench,coverage,mutants`, the
four-state Icarus run, the flow through placement, the checks on the
placed design (each also shown failing on a bad input), `signoff run
--early` on the placed database and the scan shift simulation on the
placed netlist, and ends on one count line.

Stages: `make tech synth floorplan place cts grt route eco final` (each
stage reruns only when the content of its inputs changes). `make signoff`
builds the hand-off views and runs the whole sign-off and our own checks on
the final layout (about 2 h 16 min to GDS on 8 threads in F4, most of it in
detailed routing, and about 45 min of sign-off and checks). Other targets:
`make views` and `make update-views` (hand-off views, copied into views/ by
the second), `make check-views`, `make rc-fit` (regenerates
flow/layer_rc.tcl from an extraction of the routed database), `make
rc-split` (the correlation error split by layer, length, fanout and
density), `make hold-buffers` (where the hold cells sit) and `make cases`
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
