First placements of the full design
===================================

P1: scan enable timed as functional data
----------------------------------------

The first placement of the full RTL (commit c30129c, STATIONS = 16, core
405.2 x 67.5 um) closed with::

    post_place: wns_ps -409.3 tns_ps -31224.2
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: rec_valid (output port clocked by clk_mac)
    -409.3   slack (VIOLATED)
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: chain[2].u_despreader.read_data[1][10]$_DFF_P_ ... /SE (SDFHx1_ASAP7_75t_L)
    -196.9   slack (VIOLATED)

Every failing path started at scan_en. The flow's SDC of that time left
scan_en free, so it was timed at 1 GHz into 12,171 scan-enable pins through
a buffer tree about 1.1 ns deep, and through the reset synchronizers' shift
bypass into rec_valid. In functional mode scan_en is 0 and its paths are
the shift mode's, at 100 MHz.

Fix: one SDC (constraints/sounder.sdc) read with the mode's variables;
``set_case_analysis`` holds scan_en at 0 in func and at 1 in shift, and the
scan ports get the shift budget of 4 ns there. The flow places and
repairs with the func mode's SDC.

P2: placed at 1.0 GHz
---------------------

Commit 7e7cf79, same RTL and outline::

    post_place: wns_ps 70.0 tns_ps 0.0
    Startpoint: chain[1].u_despreader.group_symbol_stage[3][1]$_DFF_P_
    Endpoint:   chain[1].u_despreader.write_data[1][46]$_DFF_P_
    check_floorplan: placed: cell area 8449 um2 over free row area 16052 um2 = 52.6%, utilisation_pct 72.4%
    check_floorplan: core 405.22 x 67.50 um, aspect 6.00
    check_floorplan: centre column          2758       4901  56.3%
    check_cells: ... 54137 standard cells, 16 macros
      SLVT     6541   12.1% (at most 28%)

The worst path is the despreader's add of the group sum into the old
estimate, 852 ps of logic from the symbol-index register. Channels hold
47 to 49%, the north bands 50 to 54% and the centre column 56%.

=====================================  ============  ============
Figure                                 P1            P2
=====================================  ============  ============
WNS, func, slow corner, ideal clocks   -409.3 ps     +70.0 ps
TNS                                    -31,224 ps    0
Placed cells (no taps)                 50,403        50,216
Standard-cell area                     8,475 um2     8,449 um2
Utilization as defined (scan netlist)  not read      52.6%
utilisation_pct (macros counted)       not read      72.4%
SLVT share                             12.0%         12.1%
=====================================  ============  ============

P3: scan enable buffered
------------------------

P2's repair left scan_en unbuffered: ``repair_design`` skips a net under
case analysis, and scan_en is held at 0 in the func SDC, so its 12,171
enable pins saw a slew of about 239 ns (shift mode would have failed). The
resize hooks (flow/pre_resize.tcl, flow/post_resize.tcl) now lift the case
analysis for that step only. The control tone pins moved to the middle of
the north edge, and the scan stitch moves the last flop that is not a
first synchronizer stage to each chain's end. Commit cfca69a, reproduced by
CI on a clean clone::

    post_place: wns_ps 84.5 tns_ps 0.0 slew_violations 0 cap_violations 0
    check_floorplan: placed: cell area 8726 um2 over free row area 16052 um2 = 54.4%, utilisation_pct 73.4%
    check_floorplan: centre column          2866       4901  58.5%
    check_cells: ... 55046 standard cells, 16 macros
      SLVT     6541   11.9% (at most 28%)

=====================================  ============  ============
Figure                                 P2            P3
=====================================  ============  ============
WNS                                    +70.0 ps      +84.5 ps
Slew violations                        not read      0
Placed cells (no taps)                 50,216        51,125
Standard-cell area                     8,449 um2     8,726 um2
Placed utilization as defined          52.6%         54.4%
Centre column                          56.3%         58.5%
=====================================  ============  ============

The scan-enable buffer tree added about 900 cells. The centre column is now
above the 55% target at placement (the check fails at 60%).

Sizing: 50,216 placed cells at STATIONS = 16 is the nearest of 12 to 20 to
the 50,000 target (each context adds about 600 cells), so STATIONS stays
at 16 (P3: 51,125).

Seen and left open:

* The station contexts, planned in the four slices' north bands, were
  placed in the centre column next to the context bus logic (placed.png,
  teal). The region table still holds every region under 57%, so no fence
  was added.
* Cell area is 8,449 um2 against the plan's first estimate of 6,100 um2,
  with 12,078 flops against about 9,300, so the outline was redrawn from
  the scan netlist (doc/plan.rst).
* Not run at this stage: hold, clock tree, routing, extraction. The
  setup figures rest on the SRAM's typical-only Liberty with a 10% derate,
  so SRAM paths are estimates.
