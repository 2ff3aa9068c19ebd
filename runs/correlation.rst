Correlation at global route
===========================

The requirement compares the global-route estimate with extracted timing
on the same layout: the 200 worst setup endpoints at SS within 25 ps of
their extracted slack, and 95% of the nets over 20 um within 10% of their
extracted wire capacitance. ``make check-rc`` measures both on a routed
run. It times the global-route database (5_1_grt.odb) with
``estimate_parasitics -global_routing`` and the per-layer RC, and the
routed database with the OpenRCX extraction of it. All figures here are
from run F2 (runs/route.rst) and its extraction. F2 gave::

    correlation: endpoint slack within 25 ps: 176 of 200, mean difference +4.7 ps
                 (global route minus extracted), largest -47.5 ps at chain[1].u_despreader.write_data[1][15]$_DFF_P_/D
    correlation: net capacitance within 10%: 3106 of 5841 (53.2%), global route over extracted
                 median 0.987, 5th to 95th percentile 0.786 to 1.352

That was with the per-layer capacitance already fitted to this same
extraction on the estimate's own lengths (flow/layer_rc.tcl).

Split of the capacitance error
------------------------------

``make rc-split`` (scripts/rc_split.tcl and scripts/rc_split.py) writes the
error of every net over 20 um as the product of two terms:

* a length term, the estimate's per-layer lengths against the routed ones,
  both weighted by the per-layer values, and
* a unit term, the extracted capacitance against the per-layer values on
  the routed lengths.

It groups the nets by main layer, routed length, fanout, neighbour density
(the share of tracks taken around the net's own routed wires) and gcell
congestion (the global router's usage over capacity along the net's
guides). On F2 with F2's RC::

    rc_split: 5841 nets over 20 um routed; estimate within 10% of extracted: 53.2%,
              length term alone 95.9%, unit term alone 55.1%

==========================  =====  ==============  ==========  ============  ==========
Group (nets over 20 um)     Nets   Length term     Unit term   Unit term     Estimate
                                   within 10%      median      within 10%    within 10%
==========================  =====  ==============  ==========  ============  ==========
all                         5,841  95.9%           1.03        55.1%         53.2%
mostly M2                   355    87.0%           1.14        33.8%         33.2%
mostly M4                   951    98.9%           1.00        49.2%         48.9%
mostly M6                   854    99.8%           1.05        31.0%         38.4%
fanout 0 or 1               1,247  99.8%           1.02        39.5%         40.8%
fanout over 16              715    82.8%           1.03        81.3%         64.2%
density up to 0.1           148    99.3%           0.76        19.6%         20.3%
density 0.3 to 0.4          1,991  95.3%           1.03        66.7%         65.1%
density 0.5 to 0.6          292    99.3%           1.09        53.8%         55.8%
congestion up to 0.5        174    99.4%           0.79        16.7%         16.1%
congestion over 0.8         866    95.8%           1.10        48.4%         49.3%
clock, spaced rule          60     98.3%           0.77        0.0%          3.3%
==========================  =====  ==============  ==========  ============  ==========

The lengths are right on long nets. The spread is in the capacitance per
unit length, which the extraction ties to the neighbours of each wire.
The most isolated wires read a quarter below their layer's value and the
most crowded ones a tenth above it, and one constant per layer cannot
follow that. Two further points came out of the split:

* 963 clock nets carry the tree's spaced rule (CTS_NDR_*), which the
  estimate does not model. The 60 of them over 20 um extract 23% below
  their layer values, and the ``clk`` input net reads 14.5 fF at global
  route and 8.7 fF extracted.
* Over every net the estimate has 186,330 um on M2 against 101,954 um
  routed, 116,785 um of it on short nets against 55,754 um. The estimate
  draws each pin to the centre of its gcell (0.57 um) on M2, so the short
  nets carry 32% more length than routed, and the excess is on M2. Fitted on
  every net, as in F2, the M2 value came out at 0.139 fF/um to pay for these
  stubs, and long M2 nets read 14% light.

The router also lays 2.3 times the estimate's V2 vias and 3.3 times its V3
(365,046 against 161,010, and 86,090 against 26,045), while the estimate
counts 1.8 V1 per pin.

Split of the endpoint error
---------------------------

``make rc-split`` also times the worst path to each of the 200 worst
extracted endpoints on both sides and splits the slack error into a clock
part (capture latency and reconvergence credit less launch latency), a
data part and the setup time. On F2::

    within 25 ps: 176; same startpoint: 160; within with the clock part taken out: 156, with the data part taken out: 178
    term                  mean     rms     min     max
    slack                 +4.7    15.7   -47.5   +42.6
    clock part            +5.3    17.0   -51.5   +70.7
    data part             -0.7    21.9   -62.3   +57.6
    launch latency       +38.4    39.7    +6.7   +80.6
    capture latency      +38.5    38.8   +25.6   +45.3

Both clock latencies read about 38 ps late at global route, from the
spaced clock nets, and mostly cancel. Neither part alone brings every
endpoint inside 25 ps. The misses sit in ``chain[1].u_despreader``, in
both directions:

* Paths from ``chain[1].u_group_sum.sum_i[0]`` start on net _01475_, 94.6
  um in a sparse region (density 0.22), estimated at 15.9 fF against
  11.9 fF extracted. The launch step alone is 16 to 22 ps slow, and 17
  short nets follow, many of them estimated at twice their extraction or
  more, at about 1 ps a stage.
* Paths through ``place4144`` cross net4135 (fanout 35, 125 um), whose
  wire delay to ``place4143/A`` is 86 ps extracted against about 50 ps
  estimated. Its extracted resistance is 7.53 kohm, of which the 219 routed
  vias take about half, against 5.89 kohm in the estimate.

Attempts
--------

Each attempt was timed by ``scripts/correlation.py`` against F2's
extraction, like ``make check-rc``. Global-route settings were tried by
running ``global_route`` again (no repair) on a copy of F2's 5_1_grt.odb
with F2's SDC read, so that the clock nets keep their layers. A control
run with F2's own settings gave 174 of 200 and 52.0%, so a re-route alone
moves the figures by about two endpoints and one point. A new guide would
also change what detailed routing does, and none of these guides was
routed.

1. Capacitance fitted on the nets the target counts. scripts/fit_rc.py now
   fits the per-layer capacitance on the global-route lengths of signal
   nets over 20 um only. M2 rises from 0.139 to 0.158 fF/um and the other
   layers move by at most 3%. This gave 184 of 200 and 54.7%.
2. Layer assignment. The estimate keeps more wire on M2 and less on M4 than
   the router (83,566 um against 101,263 um on M4), so M2 was derated
   further in the technology set-up::

       set_global_routing_layer_adjustment M2-M7 0.25
       set_global_routing_layer_adjustment M2 0.5

   M4 then matched (99,778 um) but M6 went 17% over the routed length, the
   length term alone fell from 95.9% to 80.8%, and the figures stayed at
   the control's (175 of 200, 52.4%). The technology set-up is unchanged.
3. Via term in the resistance. scripts/grt_layers.tcl now also counts the
   vias that the estimate places, and scripts/fit_rc.py fits the per-layer
   and per-via resistance on the estimate's own lengths and vias, on the
   same nets as attempt 1. On nets over 20 um the estimated resistance
   moves from 0.96 to 1.04 of the extraction (median) and from 63.4% to
   66.6% within 10%. The endpoints stayed level (183 of 200) and their
   mean moved from -0.6 to -4.1 ps, to the pessimistic side.

To see how far any per-layer RC can go, we also corrected the estimate net
by net and read the result back as SPEF. The best constants per layer,
found by search on F2 itself, put 56.8% of the long nets within 10%. A
term in the global route's track demand along each net, with the spaced
clock nets scaled by 0.74, reached 64.2% of the nets but only 178 of 200
endpoints, and the clock scaling alone dropped the endpoints to 167. These
runs were diagnostics and are not part of the flow.

=========================  =========  ==============  ===========  ============
Estimate                   Endpoints  Mean, rms       Nets within  Median ratio
                           in 25 ps   (ps)            10%          (5th, 95th)
=========================  =========  ==============  ===========  ============
F2 (flow/layer_rc.tcl)     176        +4.7, 15.7      53.2%        0.987 (0.786,
                                                                   1.352)
Attempt 1                  184        -0.6, 14.6      54.7%        1.011 (0.814,
                                                                   1.383)
Control re-route           174        +4.6, 15.9      52.0%        0.988 (0.780,
                                                                   1.366)
Attempt 2 (M2 at 0.5)      175        +3.3, 15.5      52.4%        1.007 (0.788,
                                                                   1.388)
Attempts 1 and 3           183        -4.1, 14.2      54.7%        1.011 (0.814,
                                                                   1.383)
=========================  =========  ==============  ===========  ============

The last row is what ``make rc-fit`` gives on F2 with the scripts as they
now stand. It was written to a scratch file, and ``make check-rc`` with
that file as LAYER_RC reads::

    correlation: endpoint slack within 25 ps: 183 of 200, mean difference -4.1 ps
                 (global route minus extracted), largest -50.0 ps at chain[1].u_despreader.write_data[1][15]$_DFF_P_/D
    correlation: net capacitance within 10%: 3197 of 5841 (54.7%), global route over extracted
                 median 1.011, 5th to 95th percentile 0.814 to 1.383

``make rc-split`` with the same file names the two nets above as the
largest steps of the worst endpoints::

    within 25 ps: 183; same startpoint: 165; within with the clock part taken out: 166, with the data part taken out: 180
    endpoint                                              slack   clock    data  largest step
    chain[1].u_despreader.write_data[1][15]$_DFF_P_/D   -50.0    -7.9   -41.7  +17.1 ps into chain[1].u_group_sum.sum_i[0]$_DFFE_PP_/QN (net _01475_)
    chain[1].u_despreader.write_data[1][31]$_DFF_P_/D   +30.3    -4.0   +34.3  -27.9 ps into _47975_/B (net net4135)

Open
----

Both targets are still missed. With the estimate that OpenROAD offers
(one capacitance and resistance per layer, per-via resistance only) the
net target cannot be met on this layout, because the unit term alone puts
only 55% of the nets within 10%. Setting a via capacitance is refused
(EST-0206), so the pin stubs cannot be paid for at the pins, and the gcell
size of the global router has no setting in this release (a grid written
into the database beforehand was replaced by the 0.57 um grid). A
density-aware estimate or a spacing-aware one for the clock rule would be
needed, and even the diagnostic above reached only 64%.

Not checked:

* Every fit and figure here comes from F2 and is checked on F2. The fitted
  values have not been tried on another run.
* No guide of attempt 2 went through detailed routing.
* flow/layer_rc.tcl in the repository still holds F2's values until
  ``make rc-fit`` is run again with these scripts.

Split of F3
-----------

Before the closure flow's second round changed the tree, ``make rc-split``
ran on F3's global route and routed database, with F3's own extraction
and the committed per-layer RC (the values fitted on F2). Of the 200 worst
extracted endpoints, 172 lie within 25 ps of their global-route slack::

    within 25 ps: 172; same startpoint: 172; within with the clock part taken out: 146, with the data part taken out: 189
    term                  mean     rms     min     max
    slack                 -0.6    19.4   -55.0   +36.7
    clock part            -2.3    13.0   -45.5   +54.4
    data part             +1.7    22.3   -63.4   +64.9
    launch latency       +34.3    35.2    -4.4   +51.0
    capture latency      +29.2    29.5   +21.1   +38.3
    endpoint                                                       slack   clock    data  largest step
    chain[2].u_despreader.write_data[1][95]$_DFF_P_/D              -55.0   -10.2   -44.9  paths differ
    chain[2].u_despreader.write_data[1][92]$_DFF_P_/D              -48.7    -6.7   -41.9  +13.1 ps into chain[2].u_despreader.group_symbol_stage[3][0]$_DFF_P_/QN (net _03694_)

The data part carries the error of the worst paths. Taking it out leaves
189 of 200 within 25 ps, while taking out the clock part leaves 146. The
estimate puts both clock edges about 30 ps late (launch +34.3 ps and
capture +29.2 ps on average), so the clock error mostly cancels on a path.
Seven of the ten worst endpoints share one step, the QN net of
``chain[2].u_despreader.group_symbol_stage[3][0]``, which fans out to the
despreader's write data. The clock nets split into 647 on the default rule
(C within 10% of the per-layer value for 56% of them) and 44 on the spaced
rule (none within 10%, median 0.71 of the per-layer value).

This led to the fourth attempt, of a different kind: layout-side changes
in the closure flow that cost little timing. Placement repair limits fanout
to 24, which splits nets such as ``_03694_`` and ``net4135``, and the tree
keeps the spaced rule on its trunk only. Both are in run F4. The per-layer
RC that F4 uses is still the one fitted on F2; it was not refitted on F3.

Cut resistance (F15, E4)
------------------------

Release 1.2's layout (F15, whose global route and wires are F13's) read
189 of 200 endpoints and 57.0% of nets, against 192 and 57.0% for F13.
The figures here were taken with scripts/correlation.py's two sessions,
the global route of F15 against sign-off's slow-corner extraction of a
final database, and with ``report_checks -format json`` on the 200 worst
endpoints of each side for the split.

Of F15's 11 misses, 10 read 25 to 30 ps pessimistic at global route:
``u_sweep.cross_term[6][12]`` to ``[14]``, the despreader's
``write_data[1]`` in chains 0, 2 and 3, and
``chain[0].u_group_sum.alt_partial_q[13]``. They are paths of 17 to 21
stages whose data part reads 21 to 28 ps slow, about 1.3 ps a stage, from
short nets that the estimate reads 10 to 40% heavy (``_49947_``: 0.66 fF
at global route, 0.47 fF extracted), as the pin stubs above predict. The
eleventh, ``chain[1].u_despreader.write_data[0][109]``, reads 33 ps
optimistic, from three long nets that extract heavier than estimated:
net6369 (wire delay 29.6 ps at global route and 41.5 ps extracted, slew
106 and 136 ps), ``_17882_`` (9.2 and 12.4 fF) and ``_17906_``, which an
AND3x1 drives (10.0 and 13.0 fF). Over the 200 endpoints, the clock part
(launch less capture error) has a mean of +1.8 ps and a spread of 7.7 ps,
the data part +4.6 and 13.6 ps. Without the clock part 193 would be inside
25 ps, without the data part 190.

Two causes came out that are not in the estimate's form:

* F15's ECO slowed 13 clock buffers, some of them at the third and fourth
  level of the tree (``clkbuf_4_5__f_clk``, ``clkbuf_3_2_1_clk``), so the
  registers under them are clocked later than the global route sees. The
  three endpoints between F13 and F15 are that.
* The per-layer RC writes its via values into the database's cut layers
  (doc/flow.rst, Technology set-up), so the ECO's extractions and our own
  extraction for the fit took V1 to V3 at 24.6, 31.4 and 37.7 ohm, while
  sign-off takes 17.2 ohm. On F15's routed database the ECO read setup at
  +26.9 ps before its swaps where sign-off's extraction gives +56.5 ps,
  hold at FF at -4.6 ps where it gives +0.5 ps, and 13 slew misses where
  it gives 3. Its two hold swaps were for misses that sign-off does not
  see, and the RC was fitted to an extraction that is not the one the
  target is measured on.

The flow now sets the kit's cut resistances before each of its
extractions, the RC was fitted again (``make rc-fit``) on that extraction
of F15's routed database, and the ECO's SRAM spread limit went from 66 to
75 ps, since the 14 ps that it kept for the difference between the two
extractions measured 0.3 ps. E4 is the ECO of that commit (4b9a1c7) on
F13's routed database: 4 clock buffers slowed in place of 13, SRAMs 73.0
ps before the latest register, no hold swap; sign-off's timing of it read
+57.211 ps setup and +0.493 ps hold, the ECO's own figures.

Timed against these extractions (global route minus extracted):

======================  ==================  ==================  ==================
Global route            F15 (13 swaps)      F13 (no swap)       E4 (4 swaps)
======================  ==================  ==================  ==================
F3's fit, in F15        189, 57.0%          192, 57.0%          193, 57.0%
F15's fit, committed    190, 57.2%          194, 57.2%          194, 57.2%
======================  ==================  ==================  ==================

Each cell is endpoints within 25 ps of 200 and nets over 20 um within
10%. F15's fit was taken on this layout, so its column figures are on the
layout that it was fitted to; the global route is F15's, made with F3's
fit, so the new fit has not steered these stages. Two variants of the fit
were timed as diagnostics and not kept: on nets over 10 um (196 of 200 on
F13, 197 on E4, 190 on F15) and on every net (193, 195 and 190, with
56.0% of nets). Both are within the spread that a re-route gives (two
endpoints, see Attempts) and were chosen after seeing these layouts, so
the committed fit keeps attempt 1's choice of nets.

F16 (fifth attempt)
~~~~~~~~~~~~~~~~~~~

F16 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
on a clean checkout of 4b9a1c7, so every stage from placement on is
steered by the new fit. The ECO found setup at +60.3 ps and hold at FF at
-1.3 ps, slowed 2 SRAM clock buffers (spread 78.6 to 72.4 ps at SS) and
swapped 5 cells for hold and slew; sign-off read +60.338 ps and
+0.395 ps, the ECO's figures. ``make check-rc``::

    correlation: endpoint slack within 25 ps: 195 of 200, mean difference -2.7 ps (global route minus extracted), largest -30.8 ps at chain[3].u_group_sum.alt_partial_q[13]$_DFFE_PP_/D
      chain[3].u_group_sum.alt_partial_q[13]$_DFFE_PP_/D: global route 85.8 ps, extracted 116.6 ps
      chain[3].u_group_sum.alt_partial_q[11]$_DFFE_PP_/D: global route 91.9 ps, extracted 119.4 ps
      u_decoder.failed$_DFFE_PP_/D: global route 85.3 ps, extracted 112.6 ps
      u_sweep.ring_low[19]$_DFF_P_/D: global route 87.4 ps, extracted 113.9 ps
      chain[3].u_group_sum.alt_partial_q[12]$_DFFE_PP_/D: global route 92.4 ps, extracted 118.2 ps
    correlation: net capacitance within 10%: 3257 of 5879 (55.4%), global route over extracted median 1.014, 5th to 95th percentile 0.826 to 1.385

195 of 200 endpoints, as in F8 and F10, and 55.4% of nets (F15: 189 and
57.0%). All five misses read 26 to 31 ps pessimistic at global route, the
kind of miss that F15's long paths of short nets gave; none reads
optimistic. This was not split into clock and data parts. The net figure
fell by 1.6 points against F15 while the fit on F15 had raised it by
0.2, so the new layout's nets differ from those the fit was taken on by
more than the fit moved them. F16 is the first layout on which the
committed fit is checked without having been fitted on it. Both targets
stay missed (signoff/pending).


F17 was a clean checkout of 4b9a1c7 with one change more, the tree
stage's SRAM limit (``CTS_SKEW_LIMIT``) at 56 ps in place of 66 ps, to
leave the 15 ps that F13's SRAM branches gained between the stage and the
extraction. It ran beside F16 at 8 threads. Its tree stage left all 16
SRAMs outside their window (F16: 8 of 16): 14 met the higher floor at SS,
but the SRAMs of chain 2 and chain 3's ``u_ram_p0_h0`` ended 0.6 to 3.9 ps
ahead of their channel at FF against the 20 ps target, so their inputs
would need hold cells in place of the clock offset. It was stopped at 80%
of the first detailed-routing pass, because each of the two detailed
routes held 20 GB, F15's route peaked at 23.8 GB, and the machine has
47 GB. The change is not in the tree.
