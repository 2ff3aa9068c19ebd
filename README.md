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

![Routed layout, cells coloured by unit](runs/routed.png)

The design is not signed off. It is routed to GDS at 1.0 GHz, and the full
sign-off run on it (run F2) ends SIGNOFF OPEN, with every miss listed in
signoff/pending: one setup endpoint 0.9 ps short, slew on the scan enables
of 51 cloned clock gates, clock-pin slew on six pins, and two of our own
checks (clock spread and the global-route correlation). The RTL is frozen.

## Targets and results

F2 is the routed run of commit c7a6b38's flow on the P3 placement (commit
cfca69a, rebuilt by CI from a clean clone). Its sign-off figures are from
`make signoff` on the F2 database in the commit that adds runs/signoff.csv
(runs/route.rst). The flow's stage files have not changed since c7a6b38;
later commits add checks, records and the fitted RC file, which no stage
reads yet.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS -0.9 ps at one endpoint, hold +2.0 ps, extracted, every mode and corner | runs/route.rst (F2) |
| clk_mac | 400 MHz, asynchronous | met in the same run | runs/route.rst (F2) |
| HE-LTF symbol | 2,048 tones in 2,048 cycles | 2,048 cycles (bench_symbol_cycles) | sign-off of F2 |
| Latency, last tone to last record | at most 2,200 clk cycles | 2,136 cycles (bench_latency_cycles) | sign-off of F2 |
| Placed standard cells | about 50,000 | 51,125 placed (P3), 55,772 routed, taps excluded | runs/route.rst (F2) |
| Outline | about 6:1, 52% starting utilization | core 405.2 x 67.5 um (6.0:1), 52.9% at the floorplan as defined (72.5% utilisation_pct), 58.8% routed (76.0%) | runs/route.rst (F2) |
| SLVT share | at most 28% of instances | 11.2% routed | runs/route.rst (F2) |
| Clock skew within clk | 80 ps | 89.2 ps at SS, 77.2 ps at FF, SRAMs included (open) | make clock-skew on F2 |
| SRAM hold at FF | met, SRAMs 25 ps early | worst +2.0 ps; SRAMs 32 to 48 ps early of their channel | make sram-hold on F2 |
| Power and IR drop | 2% static drop | 56.3 mW on the workload (38.2 mW in the SRAMs), static drop 0.98% (6.9 mV) | sign-off of F2 |
| Routing, DRC, LVS | clean | 0 violations, DRC and LVS passed | sign-off of F2 |
| Mutants | 26 of 30, 14 of 20 in control | passed (one control survivor) | sign-off of F2 |
| Coverage | 90% of lines and branches | passed | sign-off of F2 |
| Correlation at global route | 200 worst endpoints within 25 ps, 95% of nets within 10% | 176 of 200, 53.2% (open) | make check-rc on F2 |
| Stage margins | written, never above extracted WNS | placement 100, clock tree 30, global route 15 ps, met | make stage-margins on F2 |

## Frozen RTL and outline

The RTL in rtl/ is frozen as of commit be7aa54. No run since has called
for an RTL change: the bench, gate-level runs, equivalence and structure
checks pass on the routed netlist. The outline is frozen with it:

| Item | Value |
|---|---|
| Die | 409.536 x 71.82 um, 29,413 um2 |
| Core | 405.216 x 67.5 um, 27,352 um2 |
| Utilization as defined (scan-netlist cells over free rows) | 52.9% at the floorplan, 58.8% routed |
| utilisation_pct (sign-off, macros counted) | 72.5% at the floorplan, 76.0% routed |

## Status

Closed:

* Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), integration notes (doc/integration.rst).
* Reference model (model/) and its generated test cases (tests/cases/).
* Full RTL (rtl/) at STATIONS = 16, frozen, and the self-checking
  testbench (tb/sounder_tb.sv, eleven runs) with coverage and mutants in CI.
* Constraints by mode (constraints/), the flow from synthesis to GDS
  (flow/), scan swap, stitch and re-order, our own clock-tree trim.
* `make signoff`: sign-off in both modes at every corner, then our own
  checks (cell lists, floorplan, clock spread, SRAM hold, stage margins,
  correlation, scan shift on the final netlist, four-state run), each also
  shown failing on a bad input.

Open (each in signoff/pending):

* Setup: -0.9 ps at one endpoint. No ECO stage after routing yet.
* Slew on the SE pins of the squaring-array gate clones (up to 1.03 ns):
  the tree stage's repair does not buffer the scan-enable net that the
  clones share.
* Clock-pin slew of 65.4 ps at TT on six pins, against 60 ps.
* Clock spread within clk: 89.2 ps at SS against 80 ps.
* Correlation at global route: the estimate misses both bars, also with
  the fitted RC (flow/layer_rc.tcl).

Open, not in sign-off's terms:

* The fitted RC is committed but not yet used by the flow's estimates.
* The stage margins were set from the same run that they are checked on.
* The plan's own clock trunk to a centre root was not built; the stock
  tree with our trim stands in its place (doc/plan.rst, Clock tree).
* Hold repair never chooses the freed HB delay cells, and about 470 hold
  buffers sit behind the tone input ports.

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

Stages: `make tech synth floorplan place cts grt route final` (each stage
reruns only when the content of its inputs changes), `make signoff` for
the whole sign-off run and our own checks on the final layout (about 2 h
30 min to GDS on 8 threads, most of it in detailed routing, and about 20 min of
sign-off), `make cases` regenerates the test cases. `make rc-fit`
regenerates flow/layer_rc.tcl from an extraction of the routed database.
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
