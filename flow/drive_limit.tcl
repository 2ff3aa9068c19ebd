# DRIVE LIMIT
# A driver of size class x1, x2, x3 or larger may keep at most the wire
# capacitance of DRIVE_WIRE_LIMIT (fF) on the stage's estimate, so that an
# estimate error of a quarter costs a stage at most 10 ps after routing
# (doc/flow.rst). A driver over its limit goes to the smallest size of the
# same cell and Vt whose limit holds the wire. Nets past the largest limit
# are buffered by repair_design against the matching wire length.
proc drive_class {strength} {
  if {$strength <= 1} { return x1 }
  if {$strength <= 2} { return x2 }
  if {$strength <= 3} { return x3 }
  return x4
}

proc drive_strength {name} {
  if {![regexp {x(\d+)(?:p(\d+))?f?_ASAP7} $name -> whole fraction]} {
    return ""
  }
  if {$fraction ne ""} {
    return [expr {$whole + double("0.$fraction")}]
  }
  return $whole
}

# Scan flops are on the dont-use list, and the flow places them itself.
proc drive_dont_use {name} {
  set scan [open $::env(FLOW_DIR)/cells/scan.txt]
  set allowed [read $scan]
  close $scan
  foreach pattern $allowed {
    if {[string match $pattern $name]} { return 0 }
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Larger sizes of a master that are allowed, smallest first.
proc drive_sizes {master} {
  global drive_size_cache
  if {[info exists drive_size_cache($master)]} {
    return $drive_size_cache($master)
  }
  regexp {^(.*)x(\d+(?:p\d+)?)(f?)(_ASAP7.*)$} $master -> base size flavour suffix
  set own [drive_strength $master]
  set found {}
  foreach cell [get_lib_cells -quiet "*/${base}x*${suffix}"] {
    set name [get_name $cell]
    if {![regexp "^[string map {[ \\[ ] \\]} $base]x\\d+(p\\d+)?f?[string map {. \\.} $suffix]\$" $name]} continue
    if {[drive_dont_use $name]} continue
    set strength [drive_strength $name]
    if {$strength > $own} {
      lappend found [list $strength $name]
    }
  }
  set drive_size_cache($master) [lsort -real -index 0 $found]
  return $drive_size_cache($master)
}

# Nets of the clock network, traced from the clock ports through buffers,
# inverters and clock gates. The timer's own clock flag misses some of the
# tree's nets, and a buffer there moves the latency of its registers.
proc drive_clock_nets {} {
  set found [dict create]
  set queue {}
  foreach port {clk clk_mac} {
    lappend queue [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "" || $net eq "NULL"} continue
    set name [get_full_name $net]
    if {[dict exists $found $name]} continue
    dict set found $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} continue
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend queue $next }
      }
    }
  }
  return $found
}

proc drive_limit_repair {stage estimate} {
  set clock_nets [drive_clock_nets]
  set limits $::env(DRIVE_WIRE_LIMIT)
  set scene [sta::cmd_scene]
  estimate_parasitics $estimate
  set resized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set over 0
    set fixed 0
    set stuck {}
    foreach net [get_nets *] {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1 || [dict exists $clock_nets [get_full_name $net]]} continue
      set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
      set inst [get_cells -of_objects [lindex $drivers 0]]
      set master [get_property $inst ref_name]
      if {[string match TIE* $master]} continue
      set strength [drive_strength $master]
      if {$strength eq ""} continue
      if {$wire <= [dict get $limits [drive_class $strength]]} continue
      incr over
      set target ""
      foreach size [drive_sizes $master] {
        lassign $size bigger name
        set target $name
        if {$wire <= [dict get $limits [drive_class $bigger]]} break
      }
      if {$target eq ""} {
        lappend stuck [list $net $master $wire]
        continue
      }
      replace_cell $inst $target
      incr fixed
    }
    puts "drive_limit: $stage pass $pass, $over drivers over their limit, $fixed resized, [llength $stuck] without a larger size"
    incr resized $fixed
    if {$fixed == 0} break
    estimate_parasitics $estimate
  }

  # BUFFERING
  # The wire is cut into lengths whose capacitance the driver's class holds.
  estimate_parasitics $estimate
  set buffered 0
  foreach entry $stuck {
    lassign $entry net master wire
    set limit [dict get $limits [drive_class [drive_strength $master]]]
    set length [expr {[rsz::max_load_manhatten_distance $net] * $limit / $wire}]
    rsz::repair_net_cmd $net $length 0.0 0.0
    incr buffered
  }
  puts "drive_limit: $stage, $resized resized, $buffered nets buffered"
  return $resized
}
