# LONG LEAF NETS
# The builder clusters some scattered registers onto one leaf net (220 um
# and 158 ps of slew at SS in run F3's tree). A clock net whose worst sink is
# over CTS_CLOCK_SLEW ps and whose pins span more than CTS_SPLIT_SPAN um
# (half perimeter) keeps the half of its sinks nearer its driver, and the far
# half moves behind a new CTS_SPLIT_BUFFER at their centre. Only nets that
# clock a register, a clock gate or an SRAM are split, never the trunk's,
# and a short net over the limit is left, since splitting it again only adds
# buffers. The trim that follows corrects the latency of both halves.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# Latency in ps at one pin of the clock network.
proc pin_latency {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $found clk $corner] * 1e12}]
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}

proc leaf_net {net} {
  foreach iterm [clock_sinks $net] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc split_net {net index} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [clock_sinks $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set master [[ord::get_db] findMaster $::env(CTS_SPLIT_BUFFER)]
  set buffer [odb::dbInst_create $block $master cts_split_$index]
  set below [odb::dbNet_create $block cts_split_net_$index]
  $below setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  foreach sink $far {
    set iterm [lindex $sink 3]
    $iterm disconnect
    $iterm connect $below
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
}

# CLOCK WIRE ESTIMATE
# The placement estimate times the leaf clock nets with the signal wire
# values, and set_wire_rc -clock changes nothing there. Clock slew is
# therefore judged with the fitted clock wire put in place of the signal
# wire for the estimate, and the signal wire goes back before any timing
# repair.
proc wire_estimate {kind} {
  if {$kind eq "clock"} {
    set resistance [expr {$::env(CTS_CLOCK_WIRE_RES) * 1e3 / 1e-6}]
    set capacitance [expr {$::env(CTS_CLOCK_WIRE_CAP) * 1e-15 / 1e-6}]
  }
  foreach scene [sta::scenes] {
    if {![dict exists $::signal_wire $scene]} {
      dict set ::signal_wire $scene [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
    }
    if {$kind ne "clock"} { lassign [dict get $::signal_wire $scene] resistance capacitance }
    est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
  }
  # Without a full delay update after a new wire value, slews read pin by
  # pin came out of the last estimate.
  estimate_parasitics -placement
  sta::delays_invalid
  sta::find_delays
}
if {![info exists ::signal_wire]} { set ::signal_wire {} }

# Nets of the clk tree, through its buffers and clock gates.
proc clock_nets {} {
  set nets {}
  set front [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst findITerm Y]
        } elseif {[string match ICG* $master]} {
          set output [$inst findITerm GCLK]
        } else {
          continue
        }
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

# A span of 0 leaves every net as the builder made it.
if {$::env(CTS_SPLIT_SPAN) > 0} {
  set split_count 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set long {}
    foreach net [clock_nets] {
      set box [$net getTermBBox]
      set span [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
      if {[llength [clock_sinks $net]] >= 2 && [leaf_net $net] && $span > $::env(CTS_SPLIT_SPAN) && [net_slew $net] > $::env(CTS_CLOCK_SLEW)} {
        lappend long $net
      }
    }
    foreach net $long { split_net $net [incr split_count] }
    puts "cts_split: pass $pass, [llength $long] clock nets split"
    if {[llength $long] == 0} break
  }
  estimate_parasitics -placement
}
