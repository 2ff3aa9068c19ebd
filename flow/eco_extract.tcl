read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# EXTRACTION
# extract_parasitics drops the router's patches from the database, so it
# runs in a session of its own that writes no database.
# The kit's cut resistances replace the fitted ones that the database
# carries (flow/make_tech.sh).
source $::env(PLATFORM_DIR)/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
file delete $::env(DESIGN_NAME).totCap
