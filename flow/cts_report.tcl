set report [open $::env(REPORTS_DIR)/4_cts_summary.rpt w]

proc summary_line {channel text} {
  puts $channel $text
  puts "cts: $text"
}

# SLACK
proc scene_slack {scene side} {
  if {[catch {sta::worst_slack_scene [sta::find_scene $scene] $side} slack]} {
    set slack [sta::worst_slack_cmd $side]
  }
  return [format %.1f [expr {$slack * 1e12}]]
}
summary_line $report "setup_wns_ss_ps [scene_slack slow max]"
summary_line $report "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
summary_line $report "hold_worst_ff_ps [scene_slack fast min]"

# CELLS
set hold_cells [llength [get_cells -quiet hold*]]
set block [ord::get_db_block]
set logic 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} { incr logic }
}
summary_line $report "hold_buffers $hold_cells"

# INSERTION DELAY
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict for {corner seconds} $corners { dict lappend arrivals $corner [expr {$seconds * 1e12}] }
}
dict for {corner values} $arrivals {
  set mean [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]]}]
  summary_line $report "insertion_ps_$corner min [format %.1f [tcl::mathfunc::min {*}$values]] mean $mean max [format %.1f [tcl::mathfunc::max {*}$values]]"
}
dict for {corner values} $arrivals {
  summary_line $report "clock_spread_ps_$corner [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]"
}

# CLOCK PIN SLEW
# Worst over the corners, with the count over the tree's target.
set worst_slew 0.0
set worst_pin ""
set over 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(CTS_CLOCK_SLEW)} { incr over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
summary_line $report "clock_pin_slew_ps [format %.1f $worst_slew] at $worst_pin, $over pins over $::env(CTS_CLOCK_SLEW)"

# The same with the fitted clock wire, over both clocks, against the clone
# limit. make cts-slew reads the typical corner.
wire_estimate clock
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [get_pins [all_registers -clock_pins]] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(CTS_CLONE_SLEW)} { incr over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
summary_line $report "clock_pin_slew_clock_wire_ps [format %.1f $worst_slew] at $worst_pin, $over pins over $::env(CTS_CLONE_SLEW)"
wire_estimate signal

# SRAM OFFSET
set fast_latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set fast_latency [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners fast] * 1e12}]
}
set offsets {}
dict for {sram registers} $::sram_channels {
  set channel {}
  foreach register $registers {
    if {[dict exists $fast_latency $register]} { lappend channel [dict get $fast_latency $register] }
  }
  lappend offsets [expr {[tcl::mathfunc::min {*}$channel] - [dict get $fast_latency $sram]}]
}
summary_line $report "sram_offset_fast_ps min [format %.1f [tcl::mathfunc::min {*}$offsets]] max [format %.1f [tcl::mathfunc::max {*}$offsets]]"
summary_line $report "cells_without_taps $logic"
close $report

# SKEW AND LATENCY
set details $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_skew -setup -scenes slow -digits 1 > $details
report_clock_skew -hold -scenes fast -digits 1 >> $details
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $details
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $details
