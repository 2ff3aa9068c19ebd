set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "pin_table: FAIL $message"
}

foreach name {DB OUTPUT RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_table: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(DB)]} {
  puts "pin_table: FAIL $::env(DB) not found"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# Bus bits sort by index, not as text.
proc pin_order {a b} {
  set a_bus [regexp {^(.*)\[([0-9]+)\]$} $a -> a_name a_bit]
  set b_bus [regexp {^(.*)\[([0-9]+)\]$} $b -> b_name b_bit]
  if {!$a_bus} { set a_name $a; set a_bit -1 }
  if {!$b_bus} { set b_name $b; set b_bit -1 }
  set order [string compare $a_name $b_name]
  if {$order != 0} { return $order }
  return [expr {$a_bit - $b_bit}]
}

# SLICES
# Each chain's slice spans its four SRAMs, so a pin can be named by the slice
# under it.
source [file dirname [info script]]/../flow/sram_map.tcl
set slices {}
foreach inst [sram_instances] {
  set chain [lindex [sram_index $inst] 0]
  set box [$inst getBBox]
  if {[dict exists $slices $chain]} {
    lassign [dict get $slices $chain] low high
    dict set slices $chain [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  } else {
    dict set slices $chain [list [$box xMin] [$box xMax]]
  }
}
if {[dict size $slices] != 4} {
  fail "found SRAMs of [dict size $slices] slices, expected 4"
}

proc place_of {edge x} {
  global slices
  if {$edge eq "west"} { return "west end" }
  if {$edge eq "east"} { return "east end" }
  dict for {chain range} $slices {
    lassign $range low high
    if {$x >= $low && $x <= $high} { return "slice $chain" }
  }
  return "centre column"
}

# SIGNAL PINS
# Each signal pin is one shape on the die edge. The position along the edge
# is the shape's centre.
set pins {}
set supplies {}
set shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
    continue
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes, expected 1"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {[$box xMin] == [$die xMin]} {
    lassign [list west $y $height $width] edge along wide deep
  } elseif {[$box xMax] == [$die xMax]} {
    lassign [list east $y $height $width] edge along wide deep
  } elseif {[$box yMax] == [$die yMax]} {
    lassign [list north $x $width $height] edge along wide deep
  } elseif {[$box yMin] == [$die yMin]} {
    lassign [list south $x $width $height] edge along wide deep
  } else {
    fail "$name at ([um $x], [um $y]) on $layer is on no edge of the die"
    continue
  }
  dict set shapes "[um $wide] um wide and [um $deep] um deep" 1
  dict set pins $name [list [string tolower [$bterm getIoType]] $edge $layer $along $x $y [place_of $edge $x]]
}
if {[dict size $pins] == 0} {
  fail "no signal pins in $::env(DB)"
}
if {[dict size $supplies] == 0} {
  fail "no supply pins in $::env(DB)"
}

# GROUPS
# A group is a run of bits of one bus on one edge, layer and slice at one
# step. Groups are listed edge by edge, in order along the edge.
set groups {}
set current {}
foreach name [lsort -command pin_order [dict keys $pins]] {
  lassign [dict get $pins $name] direction edge layer along x y place
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus ""
    set bit ""
  }
  if {$current ne ""} {
    lassign $current group_bus group_edge group_layer group_place group_direction first_bit last_bit first_along last_along step count
    set new_step [expr {$along - $last_along}]
    if {$bus ne "" && $bus eq $group_bus && $edge eq $group_edge && $layer eq $group_layer && $place eq $group_place
        && $bit == $last_bit + 1 && ($count == 1 || abs($new_step - $step) <= 100)} {
      set current [list $bus $edge $layer $place $group_direction $first_bit $bit $first_along $along $new_step [expr {$count + 1}]]
      continue
    }
    lappend groups $current
  }
  set label [expr {$bus eq "" ? $name : $bus}]
  set current [list $label $edge $layer $place $direction $bit $bit $along $along 0 1]
}
if {$current ne ""} {
  lappend groups $current
}
set edge_rank {west 0 north 1 south 2 east 3}
set groups [lsort -command {apply {{a b} {
  upvar #0 edge_rank rank
  set order [expr {[dict get $rank [lindex $a 1]] - [dict get $rank [lindex $b 1]]}]
  if {$order != 0} { return $order }
  return [expr {[lindex $a 7] < [lindex $b 7] ? -1 : 1}]
}}} $groups]

if {$failures > 0} {
  puts "pin_table: $failures failures, $::env(OUTPUT) not written"
  exit 1
}

# TABLES
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat "%-" $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set group_rows {}
foreach group $groups {
  lassign $group bus edge layer place direction first_bit last_bit first_along last_along step count
  if {$first_bit eq ""} {
    set label "``$bus``"
  } elseif {$count == 1} {
    set label "``$bus\[$first_bit\]``"
  } else {
    set label "``$bus\[$last_bit:$first_bit\]``"
  }
  if {$count == 1} {
    set span [um $first_along]
    set pitch ""
  } else {
    set span "[um $first_along] to [um $last_along]"
    set pitch [format %.3f [expr {abs($last_along - $first_along) / $dbu / ($count - 1)}]]
  }
  lappend group_rows [list $label $count $direction $edge $place $layer $span $pitch]
}

set supply_rows {}
foreach name [lsort [dict keys $supplies]] {
  set boxes [dict get $supplies $name]
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set centres [lsort -real [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
  set first [lindex $boxes 0]
  set pitch ""
  if {[llength $centres] > 1} {
    set pitch [format %.3f [expr {([lindex $centres end] - [lindex $centres 0]) / $dbu / ([llength $centres] - 1)}]]
  }
  lappend supply_rows [list $name [llength $boxes] [join $layers ,] [um [expr {[$first xMax] - [$first xMin]}]] \
    "[um [lindex $centres 0]] to [um [lindex $centres end]]" $pitch "[um [$first yMin]] to [um [$first yMax]]"]
}

set pin_rows {}
foreach name [lsort -command pin_order [dict keys $pins]] {
  lassign [dict get $pins $name] direction edge layer along x y place
  lappend pin_rows [list "``$name``" $direction $edge $layer [um $x] [um $y]]
}

set source [file tail $::env(DB)]
set out [open $::env(OUTPUT) w]
puts $out ".. Generated by scripts/pin_table.tcl from $source of run $::env(RUN), do not edit."
puts $out ".. Command: DB=$::env(DB) OUTPUT=$::env(OUTPUT) RUN=$::env(RUN) openroad -no_splash -exit scripts/pin_table.tcl"
puts $out ""
puts $out "Positions are in um from the lower left corner of the die ([um [$die xMax]] x [um [$die yMax]] um),"
puts $out "at the centre of each pin shape. Every signal pin is [join [dict keys $shapes] { or }]."
puts $out ""
puts $out [rst_table {Pins Count Dir Edge Over Layer "Along the edge (um)" "Pitch (um)"} $group_rows]
puts $out ""
puts $out "Supply pins, one shape per strap:"
puts $out ""
puts $out [rst_table {Net Straps Layer "Width (um)" "x (um)" "Pitch (um)" "y (um)"} $supply_rows]
puts $out ""
puts $out "Every signal pin:"
puts $out ""
puts $out [rst_table {Pin Dir Edge Layer "x (um)" "y (um)"} $pin_rows]
close $out
puts "pin_table: [dict size $pins] signal pins in [llength $groups] groups, [dict size $supplies] supply nets, wrote $::env(OUTPUT)"
