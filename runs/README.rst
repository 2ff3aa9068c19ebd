Runs
====

One row per run that decided something. Stage is the last stage the run
reached. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and 30 ps setup uncertainty, with ideal clocks before the clock
tree. Hold, overflow and DRC are filled in once the run reaches the stage
that measures them.

=====  ==============  =========  =========  ==========  ========  ==============  =====  =========================
Run    Commit          Stage      WNS (ps)   TNS (ps)    Hold      Overflow        DRC    Standard-cell area (um2)
=====  ==============  =========  =========  ==========  ========  ==============  =====  =========================
P1     c30129c (RTL)   placed     -409.3     -31,224     not run   not run (GPL    not    8,475 (50,403 cells)
                                                                   0.195 at end)   run
P2     7e7cf79         placed     +70.0      0           not run   not run (GPL    not    8,449 (50,216 cells)
                                                                   0.194 at end)   run
P3     cfca69a         placed     +84.5      0           not run   not run (GPL    not    8,726 (51,125 cells)
                                                                   0.194 at end)   run
C0     7e7cf79         stock CTS  +1.34      0           -116 ps   not run         not    not read
                       (outside                          (4,607                    run
                       the flow)                         found)
C2     7e7cf79 with    own CTS    -14.2      -51.7       +6.5 ps   not run         not    62,897 cells (no taps)
       flow/cts*       stage                                                        run
=====  ==============  =========  =========  ==========  ========  ==============  =====  =========================

Records: placement.rst (P1 to P3), cts_stock.rst (C0), cts_trunk.rst (C1 to
C3; C1 and C3 stopped on the hold buffer limit and are in the record
only).

The layout picture placed.png is drawn from the P3 database by
scripts/layout_boxes.tcl and scripts/layout_picture.py (cells coloured by
unit, where the flattened netlist keeps the unit in the name; SRAMs black,
taps light grey, unnamed cells mid grey).
