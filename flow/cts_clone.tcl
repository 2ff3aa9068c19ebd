# LEAF DRIVER CLONES
# The builder leaves a few leaf nets spread over scattered registers, whose
# far pins then see a slow edge through the wire. Such a net has its sinks
# split in two along the longer side of their box. The half away from the
# driver moves to a copy of the driver at its centre, fed from the driver's
# own input net, so that both halves stay at the same level of the tree, and
# the driver moves to the centre of the half that it keeps. Nets are judged
# with the fitted clock wire at the slow corner against CTS_CLONE_SLEW. No
# pin is faster at SS than at TT, so this holds the tree stage's target at
# TT (doc/flow.rst).
proc clone_inputs {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return {CLK ENA SE} }
  return {A}
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# The builder's dummy loads (clkload*) balance the delay of their net and
# stay beside its driver.
proc dummy_load {iterm} {
  return [string match clkload* [[$iterm getInst] getName]]
}

# The cut along the axis that leaves the shorter of the two longer sides,
# which falls into the widest gap where the sinks come in clusters.
proc best_cut {sinks axis} {
  set count [llength $sinks]
  set first [lindex [lindex $sinks 0] $axis]
  set last [lindex [lindex $sinks end] $axis]
  set best 1
  set best_span Inf
  for {set cut 1} {$cut < $count} {incr cut} {
    set left [expr {[lindex [lindex $sinks [expr {$cut - 1}]] $axis] - $first}]
    set right [expr {$last - [lindex [lindex $sinks $cut] $axis]}]
    if {max($left, $right) < $best_span} {
      set best $cut
      set best_span [expr {max($left, $right)}]
    }
  }
  return $best
}

proc clone_leaf {net index} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set output [[$net getFirstOutput] getMTerm]
  set sinks {}
  set dummies {}
  set xs {}
  set ys {}
  foreach iterm [clock_sinks $net] {
    if {[dummy_load $iterm]} {
      lappend dummies [$iterm getInst]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $sinks] < 2} { return 0 }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut [best_cut $sinks $axis]
  set low [lrange $sinks 0 [expr {$cut - 1}]]
  set high [lrange $sinks $cut end]

  # The driver keeps the half whose centre is nearer.
  lassign [$driver getLocation] driver_x driver_y
  set low_centre [sink_centre $low]
  set high_centre [sink_centre $high]
  set low_distance [expr {abs([lindex $low_centre 0] - $driver_x) + abs([lindex $low_centre 1] - $driver_y)}]
  set high_distance [expr {abs([lindex $high_centre 0] - $driver_x) + abs([lindex $high_centre 1] - $driver_y)}]
  if {$low_distance <= $high_distance} {
    set kept $low
    set moved $high
  } else {
    set kept $high
    set moved $low
  }

  set clone [odb::dbInst_create $block [$driver getMaster] cts_clone_$index]
  foreach pin [clone_inputs $driver] {
    set above [[$driver findITerm $pin] getNet]
    if {$above ne "NULL"} { [$clone findITerm $pin] connect $above }
  }
  set below [odb::dbNet_create $block cts_clone_net_$index]
  $below setSigType CLOCK
  [$clone findITerm [$output getName]] connect $below
  foreach sink $moved {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $below
  }
  $clone setOrient [$driver getOrient]
  $clone setLocation {*}[sink_centre $moved]
  $clone setPlacementStatus PLACED
  $driver setLocation {*}[sink_centre $kept]
  foreach dummy $dummies { $dummy setLocation {*}[sink_centre $kept] }
  return 1
}

# Worst slew over the register and SRAM clock pins of a net, which are what
# sign-off and make cts-slew read. Clock gates and dummy loads are left out,
# since splitting a net of the gate tree shifts whole gated branches.
proc register_slew {net} {
  set worst 0.0
  foreach iterm [clock_sinks $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master] || [dummy_load $iterm]} continue
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}

# Leaf nets of both clocks, below buffers and clock gates alike.
proc leaf_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    if {[llength [clock_sinks $net]] >= 2 && [leaf_net $net]} { lappend nets $net }
  }
  return $nets
}

if {$::env(CTS_CLONE_SLEW) > 0} {
  # The step runs before and after the trim, and its clones keep one count.
  if {![info exists ::clone_count]} { set ::clone_count 0 }
  set clone_count $::clone_count
  for {set pass 1} {$pass <= $::env(CTS_CLONE_PASSES)} {incr pass} {
    wire_estimate clock
    set slow_nets {}
    foreach net [leaf_clock_nets] {
      set slew [register_slew $net]
      if {$slew > $::env(CTS_CLONE_SLEW)} { lappend slow_nets [list $net $slew] }
    }
    set split 0
    foreach entry $slow_nets {
      lassign $entry net slew
      set sinks [llength [clock_sinks $net]]
      if {[clone_leaf $net [expr {$clone_count + 1}]]} {
        incr clone_count
        incr split
        puts [format "cts_clone: pass %d, %s (%d sinks, %.1f ps) split" $pass [$net getName] $sinks $slew]
      }
    }
    if {$split == 0} break
  }
  wire_estimate clock
  set left 0
  foreach net [leaf_clock_nets] {
    if {[register_slew $net] > $::env(CTS_CLONE_SLEW)} {
      incr left
      puts [format "cts_clone: %s still %.1f ps over %s ps" [$net getName] [register_slew $net] $::env(CTS_CLONE_SLEW)]
    }
  }
  puts "cts_clone: [expr {$clone_count - $::clone_count}] leaf drivers cloned, $left leaf nets still over $::env(CTS_CLONE_SLEW) ps"
  set ::clone_count $clone_count
  global_connect
  wire_estimate signal
}
