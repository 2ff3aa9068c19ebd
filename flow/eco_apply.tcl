set ::env(ECO_DB) $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_4_eco_routed.spef
source $::env(SOUNDER_ROOT)/flow/eco_timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set eco_db $::env(RESULTS_DIR)/5_4_eco.odb
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]

# SWAPS
# Each swap stays within one footprint and one set of pin shapes, so the
# routed wires stay as they are and only the GDS changes.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
foreach line [split [read -nonewline $swaps] "\n"] {
  lassign $line name from to
  set inst [$block findInst $name]
  set old [$db findMaster $from]
  set new [$db findMaster $to]
  if {$inst eq "NULL" || $new eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco: cannot swap $name from $from to $to"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $from and $to differ in size"
  }
  foreach mterm [$old getMTerms] {
    if {[$new findMTerm [$mterm getName]] eq "NULL"} {
      error "eco: $to has no pin [$mterm getName]"
    }
  }
  if {![$inst swapMaster $new]} {
    error "eco: swapMaster failed on $name"
  }
  puts $report "swapped $name $from to $to"
  incr count
}
close $swaps

# ROUTING
# The ECO starts only from a clean detailed route and leaves every signal
# net routed.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco: detailed route ended with violations or wrote no $drc_report"
}
source $::env(SOUNDER_ROOT)/flow/check_wires.tcl
if {[check_wires $block] > 0} {
  error "eco: signal nets without wires"
}

# A database with nothing to repair passes through unchanged.
if {$count == 0} {
  puts $report "no change, 5_3_fillcell.odb copied to [file tail $eco_db]"
  close $report
  file copy -force $::env(ECO_DB) $eco_db
  puts "eco: nothing to repair"
  exit
}
write_db $eco_db

# EXTRACTION AFTER THE ECO
# The database is written before extract_parasitics drops the router's
# patches. The kit's cut resistances replace the fitted ones, as before the
# ECO.
source $::env(PLATFORM_DIR)/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
file delete $::env(DESIGN_NAME).totCap
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco.spef

set after [figures]
puts $report "after, extracted again: [figure_line $after]"
close $report
puts "eco: $count cells swapped in Vt, [figure_line $after]"
