set script_name sram_hold
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) fast
}
source [file dirname [info script]]/load_corner.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "sram_hold: FAIL $message"
}

# HOLD AT THE SRAM INPUTS
set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $memories] != 16} {
  fail "found [llength $memories] fakeram_256x64, expected 16"
}
set worst_overall {}
foreach memory $memories {
  set name [get_full_name $memory]
  set worst {}
  set unchecked 0
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e5} {
      incr unchecked
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $pin $slack]
    }
  }
  if {$unchecked > 0} {
    fail "$name has $unchecked inputs without a hold check"
  }
  if {$worst eq ""} {
    continue
  }
  lassign $worst pin slack
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  set start [regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] ""]
  set skew [sta::time_sta_ui [$path clk_skew]]
  puts [format "sram_hold: %s worst hold slack %.1f ps at %s from %s, clock skew %.1f ps" $name $slack \
    [get_property $pin lib_pin_name] $start $skew]
  if {$slack < 0} {
    fail [format "%s/%s hold slack %.1f ps" $name [get_property $pin lib_pin_name] $slack]
  }
  if {$worst_overall eq "" || $slack < [lindex $worst_overall 1]} {
    set worst_overall [list $pin $slack]
  }
}

# WORST PATH
if {$worst_overall ne ""} {
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
  if {$report ne ""} {
    report_checks -path_delay min -to [lindex $worst_overall 0] -format full_clock_expanded -digits 1 > $report
  }
  puts [format "sram_hold: worst %.1f ps at %s" [lindex $worst_overall 1] [get_full_name [lindex $worst_overall 0]]]
}

if {$failures > 0} {
  puts "sram_hold: $failures failures"
  exit 1
}
puts "sram_hold: PASS ($corner)"
