Station count
=============

The plan set STATIONS from the first placement at 16 (P3, 51,125 cells)
and a context cost of about 450 cells, and kept 16. That cost put 14
nearer 50,000, so C1 and S14 placed 16 and 14 side by side with the
closure flow's placement settings: the fitted per-layer RC in the
technology set-up and setup repair to the placement margin of 100 ps.
Both ran on the frozen outline from the same working tree, before the
output drivers were moved to their pins and the RC was fitted again
(commit 1fb4fa8), S14 with ``VERILOG_TOP_PARAMS="STATIONS 14"``. Placed cells are counted as sign-off
counts them (taps, fill and decap left out), by ``signoff run --only
placement`` on each 3_place.odb.

========  ========  ============  ==========  ====================  ===================  =========
Run       STATIONS  Placed cells  Cell area   Utilization as        utilisation_pct,     Setup WNS
                                  (um2)       defined, floorplan /  floorplan / placed   placed
                                              placed
========  ========  ============  ==========  ====================  ===================  =========
C1        16        51,285        8,738.7     52.9% / 54.4%         72.5% / 73.4%        +100.5 ps
S14       14        50,119        8,449.4     51.1% / 52.6%         71.5% / 72.4%        +101.8 ps
========  ========  ============  ==========  ====================  ===================  =========

Two contexts cost 1,166 placed cells, about 583 a context, so 13 would
place near 49,540 and 15 near 50,700. Neither beats 14, which is 119 cells
over 50,000, and neither was run. The setup figures do not separate the
two values, since placement repairs to its margin in both.

STATIONS = 14 is now the RTL's default. The model, the generated cases, the
bench, coverage, mutants and the four-state run were run again at 14
(doc/verification.rst). Two mutants that the 16-station workload had caught
by chance survived at 14 and are caught by a new sounding in the ``edges``
case.
