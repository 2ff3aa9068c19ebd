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

![Placed layout](runs/placed.png)

The design is not signed off. It is placed at 1.0 GHz; clock tree,
routing, GDS and the full sign-off run are the next work (see Status).

## Targets and results

Figures come from the run named in the last column: P3 is the placement of
commit cfca69a, rebuilt by CI from a clean clone, and the bench and mutant figures are from `signoff run
--only lock,design,bench,coverage,mutants` on commit 23aceac.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS +84.5 ps, TNS 0 at placement (ideal clocks), no slew or capacitance violations | runs/placement.rst (P3) |
| clk_mac | 400 MHz, asynchronous | timed in the same run | runs/placement.rst (P3) |
| HE-LTF symbol | 2,048 tones in 2,048 cycles | 2,048 cycles (bench_symbol_cycles) | signoff --only bench |
| Latency, last tone to last record | at most 2,200 clk cycles | 2,136 cycles (bench_latency_cycles) | signoff --only bench |
| Placed standard cells | about 50,000 | 51,125 at STATIONS = 16 (no taps) | runs/placement.rst (P3) |
| Outline | about 6:1, 52% starting utilization | core 405.2 x 67.5 um (6.0:1), 52.9% at the floorplan as defined, 54.4% placed, utilisation_pct 73.4% placed | runs/placement.rst (P3) |
| SLVT share | at most 28% of instances | 11.9% | runs/placement.rst (P3) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (seed 1) | signoff --only mutants |
| Coverage | 90% of lines and branches | passed | signoff --only coverage |
| Clock skew, IR drop, correlation, stage margins | see doc/plan.rst | not run yet | |

## Status

Closed:

* Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), integration notes (doc/integration.rst).
* Reference model (model/) and its generated test cases (tests/cases/).
* Full RTL (rtl/) at STATIONS = 16, and the self-checking testbench
  (tb/sounder_tb.sv, eleven runs), which passes with coverage and mutants.
* Constraints by mode (constraints/), the flow through detailed placement
  (flow/) with scan swap and stitch, and the CI checks on the placed design.

Open:

* Clock tree: flow/cts.mk and flow/cts*.tcl hold a first clock-tree stage
  (runs/cts_trunk.rst, run C2: 271 ps of clk skew against 80 ps, setup
  -14.2 ps, hold +6.5 ps), not yet wired into make; the planned trunk from
  the west pin to a centre root is still to build.
* Routing, fill, GDS and `make signoff` (the full sign-off run).
* Our own post-route scripts: skew, correlation at global route, stage
  margins, per-layer RC fitted to an extraction, scan shift simulation on the
  final netlist.
* Review findings R10 (SRAM clock power and IR drop) and R12 (SRAM hold at
  the fast corner) need the clock tree and the routed design.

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
placed design (each also shown failing on a bad input) and `signoff run
--early` on the placed database, and ends on one count line.

Stages: `make tech synth floorplan place` (each stage reruns only when the
content of its inputs changes), `make cases` regenerates the test cases.
build/ holds every output and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench, the four-state check and simulation models of the ICG cell and the SRAM |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test cases and the bad inputs of our own checks |
| constraints/ | SDC by mode (func, shift) |
| flow/ | ORFS configuration and our Tcl hooks: technology set-up, cell lists, floorplan, power grid, scan |
| scripts/ | our own checks and CI |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, plan, review, integration and verification notes |
| runs/ | run table, run records and the layout picture |
