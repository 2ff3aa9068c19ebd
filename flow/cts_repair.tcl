# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(CTS_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE AS BUILT
report_clock_skew -setup -scenes slow -digits 1 > $::env(REPORTS_DIR)/4_cts_skew_built.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew_built.rpt

# LONG LEAF NETS, TRIM AND SCAN ORDER
source $::env(FLOW_DIR)/cts_split.tcl
source $::env(FLOW_DIR)/cts_sinks.tcl
source $::env(FLOW_DIR)/cts_clone.tcl
source $::env(FLOW_DIR)/cts_skew.tcl

# A trim move can leave a net over the clone limit, since the trim's slew
# guard reads the signal wire.
source $::env(FLOW_DIR)/cts_clone.tcl
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement
report_clock_skew -setup -scenes slow -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew_built.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew_built.rpt

# SCAN ENABLE TREE
# The clock gate clones joined their gate's SE net, far from the buffers
# that placement gave it. The scan_en tree is taken out and built again over
# every SE pin, with the case analysis lifted, since repair_design leaves a
# constant net alone. The same repair_design also mends the slews that the
# clones left on their enable nets.
proc scan_enable_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match BUFx* [$master getName]] && ![string match HB* [$master getName]]} continue
    lappend found [$inst getName]
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[scan_enable_buffers [$output getNet]]
    }
  }
  return $found
}

set scan_enable [[ord::get_db_block] findNet scan_en]
set scan_buffers [scan_enable_buffers $scan_enable]
puts "cts_repair: [llength $scan_buffers] buffers in the scan_en tree removed"
if {[llength $scan_buffers] > 0} {
  remove_buffers {*}$scan_buffers
}
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# DRIVE LIMIT
if {$::env(DRIVE_WIRE_LIMIT) ne ""} {
  source $::env(FLOW_DIR)/drive_limit.tcl
  drive_limit_repair tree -placement
}

# SETUP
# The stage ends with its margin of setup slack at the slow corner.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -verbose

# HOLD
# Routing took about 13 ps of hold off the SRAM inputs between global route
# and extraction in run F3. The flow repairs those paths to that much more
# through a hold uncertainty on the SRAM clock pins, which goes on to the
# global route stage in its SDC and is never part of sign-off's constraints.
# A pin's uncertainty replaces the clock's, so it carries both.
foreach memory [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  set_clock_uncertainty -hold $::env(CTS_SRAM_HOLD_UNCERTAINTY) [get_pins [get_full_name $memory]/clk]
}

# F5 lost 12 ps of hold in the same way on a path from tone_data[62], whose
# only cell is the port buffer, and the ECO could not mend it. The first
# registers behind the functional inputs take the same uncertainty.
foreach endpoint [get_fanout -from [get_ports {tone_valid tone_first tone_config tone_data[*] rec_ready}] -endpoints_only -flat] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
  if {[llength $clock_pin] == 1} {
    set_clock_uncertainty -hold $::env(CTS_SRAM_HOLD_UNCERTAINTY) $clock_pin
  }
}
source $::env(FLOW_DIR)/cts_hold.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/cts_report.tcl
