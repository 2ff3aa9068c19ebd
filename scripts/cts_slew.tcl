set script_name cts_slew
source [file dirname [info script]]/load_corner.tcl

proc fail {message} {
  puts "cts_slew: FAIL $message"
  exit 1
}

foreach name {CTS_CLOCK_WIRE_RES CTS_CLOCK_WIRE_CAP TARGET_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} { fail "$name is not set" }
}
if {$spef ne ""} { fail "the tree stage is judged on the placement estimate, not on SPEF $spef" }
if {$parasitics ne "placement estimate"} { fail "[file tail $::env(DB)] has global routes" }

# CLOCK WIRE
# As in the tree stage, the fitted clock wire stands in for the signal wire
# of the estimate, which the leaf clock nets take.
set resistance [expr {$::env(CTS_CLOCK_WIRE_RES) * 1e3 / 1e-6}]
set capacitance [expr {$::env(CTS_CLOCK_WIRE_CAP) * 1e-15 / 1e-6}]
foreach scene [sta::scenes] {
  est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
  est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
}
estimate_parasitics -placement
sta::delays_invalid
sta::find_delays
set target $::env(TARGET_PS)

# CLOCK PINS
set pins {}
foreach clock {clk clk_mac} {
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    dict set pins [get_full_name $pin] [list $clock $pin]
  }
}
if {[dict size $pins] == 0} { fail "no register clock pins found" }

set over {}
set worst 0.0
set worst_pin ""
set counts {clk 0 clk_mac 0}
dict for {name entry} $pins {
  lassign $entry clock pin
  dict incr counts $clock
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { fail "$name has no slew" }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $target} { lappend over [list $slew $name $clock] }
}
if {[info exists ::env(PIN_TABLE)]} {
  set table [open $::env(PIN_TABLE) w]
  dict for {name entry} $pins {
    puts $table [format "%s %s %.2f" [lindex $entry 0] $name [get_property [lindex $entry 1] slew_max]]
  }
  close $table
}
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry slew name clock
  puts [format "cts_slew: %s %s %s %.1f ps over %.1f ps" $corner $clock $name $slew $target]
}
puts [format "cts_slew: %s (%s), %d clk and %d clk_mac pins, worst %.1f ps at %s, %d over %.1f ps, clock wire %s kohm/um and %s fF/um" \
  $corner $process [dict get $counts clk] [dict get $counts clk_mac] $worst $worst_pin [llength $over] $target \
  $::env(CTS_CLOCK_WIRE_RES) $::env(CTS_CLOCK_WIRE_CAP)]
if {[info exists ::env(BINDING)] && $::env(BINDING) && [llength $over] > 0} {
  fail "[llength $over] clock pins over $target ps at the $corner corner"
}
puts "cts_slew: PASS $corner"
