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

The design is not signed off. The closure run F4, started from an empty
build folder on a clean checkout of commit 1192577, routes to GDS with no
routing violations, meets setup (+50.2 ps at SS) and hold (+4.9 ps at FF)
in both modes at SS, TT and FF, and ends SIGNOFF OPEN: every sign-off
check passes except the clock-pin slew, 93.4 ps at TT on 10 of 11,492
clock pins against 60 ps. Our own checks pass except correlation at
global route. Both misses are listed in signoff/pending (runs/route.rst).

The next closure run F5 (commit 915a198) routed clean, stopped in its ECO,
and, with the ECO fixed, ended SIGNOFF FAIL on hold at one input port
path (-1.2 ps at FF), the clock-pin slew (79.6 ps at TT on 4 pins of one
decoder leaf net) and the hand-off views, which are F4's. The flow has
since learnt to clone slow leaf drivers against a tree-stage target fitted
on F5's routed pins, and stops before detailed routing when a pin is over
it (runs/clock_slew.rst). F6 was stopped there on one pin at 40.8 ps
against 40 ps. F7 (commit d19c7da, a tighter clone limit) passed that
check at 35.6 ps, with its tree spread to 76.6 ps at SS. Commits 6940fd8
and e9ae400 keep the clones and the trim's slew guard to register and SRAM
pins, which gave 63.8 ps in trial G13, and no routed run has them yet.

## Targets and results

F4 is the closure run: `make signoff SIGNOFF_ARGS=--record` from an empty
build folder on a clean checkout of commit 1192577, which runs every stage
from synthesis to GDS, the ECO, sign-off and our own checks. Before its
sign-off step the checkout was fast-forwarded to commit c72ed8f, which
removes pending rows and adds records and changes no stage that was still
to run (runs/route.rst). runs/signoff.csv holds its sign-off figures.
The F5b column is F5 taken on from its routed database with the ECO of
commit fcbc5db (runs/route.rst).

| Target | Specification | F4 (closure run) | F5b | Source |
|---|---|---|---|---|
| clk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +50.2 ps at SS, hold +4.9 ps at FF | setup +42.6 ps at SS, hold -1.2 ps at FF on tone_data[62] (open) | sign-off |
| clk_mac | 400 MHz, asynchronous | met | met | sign-off |
| HE-LTF symbol | 2,048 tones in 2,048 cycles | 2,048 cycles | 2,048 cycles | sign-off |
| Latency, last tone to last record | at most 2,200 clk cycles | 2,132 cycles | 2,132 cycles | sign-off |
| Placed standard cells | about 50,000 | 55,152 in sign-off's count (50,119 placed at STATIONS = 14, S14) | 55,119 | sign-off, runs/stations.rst |
| Die area | 29,413 um2 at most | 29,413 um2 | 29,413 um2 | sign-off |
| SLVT share | at most 28% of instances | 14.6% of 59,073 standard cells | 14.6% of 59,040 | check_cells |
| Clock skew within clk | 80 ps | 69.6 ps at SS, 59.3 ps at FF, SRAMs included | 69.0 ps at SS, 59.4 ps at FF | make clock-skew |
| Clock-pin slew | 60 ps at TT | 93.4 ps on 10 pins (open) | 79.6 ps on 4 pins (open) | sign-off |
| SRAM hold at FF | met | worst +12.0 ps | worst +12.1 ps | make sram-hold |
| Power and IR drop | 2% static drop | 57.7 mW (38.2 mW in the SRAMs), 1.65% | 57.7 mW, 0.96% | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed, no net without a wire | the same | sign-off, make check-wires |
| Mutants, coverage | 26 of 30, 14 of 20 in control; 90% | passed; 100% of lines and branches | passed | sign-off |
| Correlation at global route | 200 worst endpoints within 25 ps, 95% of nets within 10% | 192 of 200, 53.5% (open) | 182 of 200, 54.7% (open) | make check-rc |
| Stage margins | never above the extracted WNS before the ECO | met: -1.3, +1.7, +11.9 ps against +35.9 ps | met: -11.6, -1.6, +13.8 ps against +33.9 ps | make stage-margins |
| Hand-off views | within 5 ps of flat timing | passed at SS and FF | passed at SS and FF; rebuilt fails, views/ being F4's (open) | make check-views, sign-off |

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
| utilisation_pct (sign-off, macros counted) | 71.5% at the floorplan (S14), 75.1% routed (F4) |

## Status

Closed:

* Specification, plan, design review, integration and flow notes (doc/).
* Reference model, generated cases, RTL at STATIONS = 14 and the bench with
  coverage and mutants in CI.
* The flow from synthesis to GDS with stage margins set from F3 and met on
  F4 and F5b, the fitted per-layer RC, the clock-tree trim with its slew guard, the
  scan_en tree, hold repair with HB cells and extra hold at the SRAM
  inputs, and the ECO stage (Vt swaps for setup, slew and hold, applied to
  a fresh routed database and checked for lost wires).
* Sign-off in F4: setup, hold, electrical limits, routing, LVS,
  parasitics, DRC, IR drop, clock spread and port skew all pass.
* F3 repeats bit for bit through global route from a clean checkout.
* The synthesis warnings on the station table (two processes shared one
  loop index; fixed in the RTL, design review L7), and the trim's SRAM
  passes, which now end with a report of each SRAM against its window.

Open (each in signoff/pending):

* Clock-pin slew (79.6 ps at TT on 4 pins in F5b, 93.4 ps on 10 in F4).
  Attempts: the trim's slew guard (F4), leaf splitting (G4 to G6, off),
  sink moves to nearby leaf nets (G7, routed in F5), and leaf driver
  clones judged against a tree-stage target fitted on F5's routed pins,
  with ICGx8DC SRAM gates and a check that stops the flow before detailed
  routing (runs/clock_slew.rst). F6 was stopped by that check on one pin
  (40.8 ps against 40 ps). F7 passed it, and G13's rules for the clones
  and the trim's guard (commit e9ae400) have not been routed.
* Hold at FF in F5b, -1.2 ps on the input port path tone_data[62], which
  the ECO's Vt swaps cannot mend. The registers behind the functional
  inputs now take extra hold uncertainty in the flow (commit bdd3cac), not
  yet routed.
* Hand-off views: views/ holds F4's, so sign-off's rebuilt check fails on
  any later layout until make update-views takes them from it.
* Correlation at global route (192 of 200 and 53.5% in F4, 182 and 54.7%
  in F5b). Four attempts are recorded in runs/correlation.rst; the
  per-layer estimate cannot follow the density-dependent capacitance of
  the routed block.

## Release

Release 1.0 is not made, because no run has ended SIGNOFF PASS. views/
holds the LEF and the Liberty at SS, TT and FF from F4, and
signoff/sounder.toml compares them with a rebuild (`[[rebuilt]]`).
`signoff run signoff/sounder.toml --release` on F4's build at commit
e7aba5a ends SIGNOFF FAIL on the clock-pin slew alone: 29 checks pass,
the rebuilt views and the record of runs/signoff.csv among them
(runs/route.rst). No release commit is named and no second clean rebuild
has been run. The command that rebuilds any commit from a clean checkout
is `make signoff SIGNOFF_ARGS=--record`.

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
