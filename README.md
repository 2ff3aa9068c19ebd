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

The design is not signed off. The closure run F3, started from an empty
build folder on a clean checkout of commit 1fb4fa8, routes to GDS with no
routing violations and ends SIGNOFF FAIL: the ECO left five nets open (the
nets of the two cells it swapped), five SRAM inputs miss hold by 3.2 ps at
FF and 15 clock pins are over the 60 ps slew limit. Setup is met (+20.5 ps
at SS after the ECO). Every miss is listed in signoff/pending
(runs/route.rst).

## Targets and results

F3 is the closure run: `make signoff SIGNOFF_ARGS=--record` from an empty
build folder on a clean checkout of commit 1fb4fa8, which runs every stage
from synthesis to GDS, the ECO, sign-off and our own checks
(runs/route.rst). runs/signoff.csv holds its sign-off figures. Later
commits add records and notes and change no stage.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +20.5 ps after the ECO (-26.8 ps before it), hold -3.2 ps at FF at 5 SRAM inputs (open) | F3 sign-off |
| clk_mac | 400 MHz, asynchronous | met | F3 sign-off |
| HE-LTF symbol | 2,048 tones in 2,048 cycles | 2,048 cycles | F3 sign-off |
| Latency, last tone to last record | at most 2,200 clk cycles | 2,132 cycles | F3 sign-off |
| Placed standard cells | about 50,000 | 50,119 placed at STATIONS = 14 (S14); 54,087 in sign-off's count of F3 | runs/stations.rst, F3 |
| Die area | 29,413 um2 at most | 29,413 um2 | F3 sign-off |
| SLVT share | at most 28% of instances | 12.1% placed | F3 check_cells |
| Clock skew within clk | 80 ps | 83.2 ps at SS, 60.8 ps at FF, SRAMs included (open) | make clock-skew on F3 |
| Clock-pin slew | 60 ps | 102.5 ps at TT on 15 pins (open) | F3 sign-off |
| SRAM hold at FF | met | worst -6.6 ps (open); SRAM offset 20 ps, planned 25 | make sram-hold on F3 |
| Power and IR drop | 2% static drop | 57.7 mW on the workload (38.2 mW in the SRAMs), 1.24% (8.7 mV) | F3 sign-off |
| Routing, DRC, LVS | clean | 0 router violations, DRC passed; 5 open nets from the ECO (open) | F3 sign-off |
| Mutants, coverage | 26 of 30, 14 of 20 in control; 90% | passed; 100% of lines and branches | F3 sign-off |
| Correlation at global route | 200 worst endpoints within 25 ps, 95% of nets within 10% | 171 of 200, 52.3% (open) | make check-rc on F3 |
| Stage margins | never above extracted WNS | placement and global route met, clock tree 8.0 ps over (open) | make stage-margins on F3 |

## Frozen outline and station count

The outline is fixed at RTL freeze and is sign-off's die-area goal. The
freeze was reopened once, for the STATIONS default only: 14 contexts place
50,119 cells against 51,285 at 16, and 14 is nearest the requirement's
50,000 (runs/stations.rst). The bench, coverage, mutants and the four-state
run passed again at 14.

| Item | Value |
|---|---|
| Die | 409.536 x 71.82 um, 29,413 um2 |
| Core | 405.216 x 67.5 um, 27,352 um2 |
| Utilization as defined (scan-netlist cells over free rows) | 51.1% at the floorplan (S14), 52.6% placed |
| utilisation_pct (sign-off, macros counted) | 71.5% at the floorplan (S14), 74.8% routed (F3) |

## Status

Closed:

* Specification, plan, design review, integration and flow notes (doc/).
* Reference model, generated cases, RTL at STATIONS = 14 and the bench with
  coverage and mutants in CI.
* The flow from synthesis to GDS with stage margins, the fitted per-layer
  RC, the clock-tree trim, the scan_en tree, hold repair with HB cells, the
  ECO stage (Vt swaps), `make views` and `make check-views` (passed on F3).
* F3 repeats bit for bit through global route from a clean checkout.

Open (each in signoff/pending):

* ECO: the swapped cells' nets lose their wires (5 opens, routing, lvs,
  parasitics).
* Hold at FF on SRAM write-data inputs (-3.2 ps at sign-off).
* Clock-pin slew (102.5 ps at TT on 15 pins) and clock spread (83.2 ps at
  SS).
* Electrical slew on 8 repair-buffer pins (7.5 ps over).
* Stage margin of the clock tree, correlation at global route.

## Release

Release 1.0 is not made. The views in views/ are not yet rebuilt from a
signed-off run, signoff/sounder.toml has no `[[rebuilt]]` entry yet, and
`signoff run --release` has not been run. The command that rebuilds any
commit from a clean checkout is `make signoff SIGNOFF_ARGS=--record`.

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
the final layout (about 2 h 15 min to GDS on 8 threads, most of it in
detailed routing, and about 30 min of sign-off and checks). Other targets:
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
