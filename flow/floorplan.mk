# Core of 405.216 x 67.5 um (250 rows, 6:1). The scan netlist's 8,490 um2 of
# cells fill 52% of the rows beside the sixteen SRAMs. The 2.16 um margin
# keeps the SRAM pins on M4 tracks.
export DIE_AREA           = 0 0 409.536 71.82
export CORE_AREA          = 2.16 2.16 407.376 69.66
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 0
export MACRO_ROWS_HALO_Y  = 0
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
