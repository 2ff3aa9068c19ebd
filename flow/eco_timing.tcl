# LIBRARIES, DATABASE AND PARASITICS
# ECO_DB names the database and ECO_SPEF its extraction. The SDC places its
# port delays against the mean clock arrival, so it is read once the
# extracted parasitics are in.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# FIGURES
proc figures {} {
  dict set result setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  dict set result tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  dict set result hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  dict set result slew [sta::max_slew_violation_count]
  dict set result cap [sta::max_capacitance_violation_count]
  return $result
}

proc figure_line {values} {
  dict with values {
    return [format "setup WNS %.3f ps and TNS %.3f ps at SS, hold WNS %.3f ps at FF, %d slew and %d capacitance violations" \
      $setup $tns $hold $slew $cap]
  }
}
