set script_name clock_skew
source [file dirname [info script]]/load_corner.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "clock_skew: FAIL $message"
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc spread_of {entries} {
  set sorted [lsort -real -index 1 $entries]
  set values [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# CLOCK SINKS
# Each sink's arrival is taken midway between its early and late arrival, so
# that the 5% derates do not count as skew.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "$name is reached by [llength $clocks] clocks ($clocks)"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e5 || abs($early) > 1e5} {
    fail "$name has no clock arrival ($early, $late)"
    continue
  }
  set sram [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"}]
  dict lappend sinks [lindex $clocks 0] [list $name [expr {($late + $early) / 2.0}] $sram]
}

# ARRIVAL LISTING
if {[setting ARRIVALS ""] ne ""} {
  set listing [open $::env(ARRIVALS) w]
  dict for {clock entries} $sinks {
    foreach entry $entries {
      puts $listing [format "%s %.1f %s" $clock [lindex $entry 1] [lindex $entry 0]]
    }
  }
  close $listing
}

# INSERTION AND SPREAD
set limits [dict create clk [setting SKEW_LIMIT_PS 80] clk_mac [setting MAC_SKEW_LIMIT_PS ""]]
foreach clock {clk clk_mac} {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set entries [dict get $sinks $clock]
  set registers [lsearch -all -inline -index 2 $entries 0]
  set memories [expr {[llength $entries] - [llength $registers]}]
  lassign [spread_of $entries] first mean last
  set spread [expr {[lindex $last 1] - [lindex $first 1]}]
  puts [format "clock_skew: %s %s insertion min %.1f mean %.1f max %.1f ps over %d sinks (%d SRAMs)" \
    $clock $corner [lindex $first 1] $mean [lindex $last 1] [llength $entries] $memories]
  puts [format "clock_skew: %s %s spread %.1f ps, earliest %s, latest %s" \
    $clock $corner $spread [lindex $first 0] [lindex $last 0]]
  if {$memories > 0} {
    lassign [spread_of $registers] first_register - last_register
    puts [format "clock_skew: %s %s spread without SRAMs %.1f ps" \
      $clock $corner [expr {[lindex $last_register 1] - [lindex $first_register 1]}]]
  }
  set limit [dict get $limits $clock]
  if {$limit ne "" && $spread > $limit} {
    fail [format "%s spread %.1f ps at the %s corner exceeds %s ps" $clock $spread $corner $limit]
  }
}

# SRAM OFFSETS
# Each SRAM against the mean of its chain's registers, negative when early.
set offsets {}
if {[dict exists $sinks clk]} {
  foreach entry [dict get $sinks clk] {
    lassign $entry name arrival sram
    if {[regexp {^chain\[([0-3])\]\.} $name -> chain]} {
      dict lappend offsets $chain [list $name $arrival $sram]
    }
  }
}
set memories 0
foreach chain [lsort [dict keys $offsets]] {
  set entries [dict get $offsets $chain]
  set registers [lmap entry [lsearch -all -inline -index 2 $entries 0] {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  foreach entry [lsearch -all -inline -index 2 $entries 1] {
    lassign $entry name arrival
    incr memories
    puts [format "clock_skew: SRAM %s %s offset %+.1f ps against %d registers of chain\[%s\] at %.1f ps" \
      [regsub {/clk$} $name ""] $corner [expr {$arrival - $mean}] [llength $registers] $chain $mean]
  }
}
if {$memories != 16} {
  fail "found $memories SRAM clock pins in the chains, expected 16"
}

# SLACK
puts [format "clock_skew: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$failures > 0} {
  puts "clock_skew: $failures failures"
  exit 1
}
puts "clock_skew: PASS ($corner)"
