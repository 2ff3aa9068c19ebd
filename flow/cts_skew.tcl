# CLOCK GROUPS
# A register or SRAM belongs to the first clock gate above it, or to its leaf
# buffer where there is no gate. The registers of one group arrive within a
# few ps of each other, so the group's input pin is where it is trimmed.
proc clock_group {iterm} {
  set net [$iterm getNet]
  set first ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$first eq ""} { set first $inst }
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $first
}

proc group_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# Mean latency in ps of every group of clk, by corner, with the SRAM groups
# listed apart.
proc group_latencies {} {
  global group_sinks
  set sums {}
  set group_sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set group [clock_group $iterm]
    dict lappend group_sinks $group [$iterm getInst]
    dict for {corner seconds} $corners {
      set sum [expr {[dict exists $sums $group $corner] ? [dict get $sums $group $corner] : 0.0}]
      dict set sums $group $corner [expr {$sum + $seconds * 1e12}]
    }
  }
  set means {}
  dict for {group corners} $sums {
    set count [llength [dict get $group_sinks $group]]
    dict for {corner sum} $corners { dict set means $group $corner [expr {$sum / $count}] }
  }
  return $means
}

proc is_sram_group {group} {
  global group_sinks
  return [string match fakeram* [[[lindex [dict get $group_sinks $group] 0] getMaster] getName]]
}

# MOVES
# A buffer left with no load after a move is removed.
proc delay_group {group} {
  global trim_count
  incr trim_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRIM_BUFFER)]
  set buffer [odb::dbInst_create $block $master cts_trim_$trim_count]
  set net [odb::dbNet_create $block cts_trim_net_$trim_count]
  $net setSigType CLOCK
  set iterm [group_input $group]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$group getLocation]
  $buffer setPlacementStatus PLACED
}

# TAPS
# Nets of the clk tree above every clock gate, with their latency in ps at
# both corners. A group input moves onto the tap nearby whose latency is
# closest to what the group needs, or behind a new buffer where no tap is
# late enough. The wire to a tap is charged at CTS_TAP_WIRE_SLOW and
# CTS_TAP_WIRE_FAST ps per um, which also covers the slower edge at the pin.
proc clock_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set below [$output getNet]
        if {$below eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict set taps $below [list $x $y [pin_latency $output slow] [pin_latency $output fast] $inst]
        lappend next $below
      }
    }
    set front $next
  }
  return $taps
}

# A tap below the group itself would close a loop in the tree.
proc feeds_from {net group} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {$inst eq $group} { return 1 }
    set input [group_input $inst]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return [expr {$net ne "NULL"}]
}

proc pick_tap {group taps score distance} {
  set iterm [group_input $group]
  set own [$iterm getNet]
  set here_slow [pin_latency $iterm slow]
  set here_fast [pin_latency $iterm fast]
  lassign [$group getLocation] x y
  set best $own
  set best_score [apply $score 0.0 0.0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {net tap} $taps {
    lassign $tap tap_x tap_y slow fast driver
    if {$driver eq $group || $net eq $own || [dict exists $::rejected_taps [list $group $net]]} continue
    set span [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$span > $distance || [feeds_from $net $group]} continue
    set value [apply $score [expr {$slow + $::env(CTS_TAP_WIRE_SLOW) * $span - $here_slow}] \
      [expr {$fast + $::env(CTS_TAP_WIRE_FAST) * $span - $here_fast}]]
    if {$value < $best_score} {
      set best $net
      set best_score $value
    }
  }
  return $best
}

proc move_group {group net} {
  set iterm [group_input $group]
  $iterm disconnect
  $iterm connect $net
}

proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} return
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# SLEW GUARD
# A move hangs its group on a net that may already be long, so every net
# that took a group is timed again, and the last groups moved onto a net
# whose worst pin is over CTS_CLOCK_SLEW ps go back, one at a time
# (net_slew in flow/cts_split.tcl).
proc apply_moves {moves} {
  set applied {}
  foreach move $moves {
    lassign $move group net
    # Two groups picked in one pass may each take a net below the other.
    if {[feeds_from $net $group]} continue
    lappend applied [list $group [[group_input $group] getNet] $net]
    move_group $group $net
  }
  estimate_parasitics -placement
  set reverted 0
  foreach move [lreverse $applied] {
    lassign $move group old net
    if {[net_slew $net] <= $::env(CTS_CLOCK_SLEW)} continue
    move_group $group $old
    estimate_parasitics -placement
    dict set ::rejected_taps [list $group $net] 1
    incr reverted
  }
  foreach move $applied { remove_idle_buffers [lindex $move 1] }
  return [list [expr {[llength $applied] - $reverted}] $reverted]
}

# REGISTER GROUPS
# Groups whose mean at the slow corner lies more than CTS_TRIM_EARLY ps
# before the median or CTS_TRIM_LATE ps after it are moved, and the
# latencies are read again after each pass.
set ::trim_count 0
set ::rejected_taps {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set means [group_latencies]
  set weighted {}
  dict for {group corners} $means {
    if {[is_sram_group $group]} continue
    foreach sink [dict get $::group_sinks $group] { lappend weighted [dict get $corners slow] }
  }
  set weighted [lsort -real $weighted]
  set centre [lindex $weighted [expr {[llength $weighted] / 2}]]
  set taps [clock_taps]
  set moves {}
  set delays {}
  dict for {group corners} $means {
    if {[is_sram_group $group]} continue
    set error [expr {[dict get $corners slow] - $centre}]
    if {$error >= -$::env(CTS_TRIM_EARLY) && $error <= $::env(CTS_TRIM_LATE)} continue
    set net [pick_tap $group $taps [list {slow fast} "expr {abs(\$slow + $error)}"] $::env(CTS_TAP_DISTANCE)]
    if {$net ne [[group_input $group] getNet]} {
      lappend moves [list $group $net]
    } elseif {$error < 0} {
      lappend delays $group
    }
  }
  lassign [apply_moves $moves] moved reverted
  foreach group $delays { delay_group $group }
  estimate_parasitics -placement
  puts "cts_skew: pass $pass, centre [format %.1f $centre] ps at slow, $moved groups moved, $reverted moved back, [llength $delays] delayed"
  if {$moved + [llength $delays] == 0} break
}

# SRAM OFFSET
# Each SRAM is clocked CTS_SRAM_EARLY ps before the earliest register that
# it reads from or writes to, at the fast corner, so that its 50 ps hold is
# mostly met by the clock. It must not fall further than the skew limit
# below the latest register.
proc channel_registers {sram} {
  set name [$sram getName]
  set found {}
  foreach pin [get_fanin -to [get_pins $name/* -filter "direction==input"] -startpoints_only -flat] {
    lappend found [sta::sta_to_db_pin $pin]
  }
  foreach pin [get_fanout -from [get_pins $name/* -filter "direction==output"] -endpoints_only -flat] {
    lappend found [sta::sta_to_db_pin $pin]
  }
  set insts {}
  foreach iterm $found {
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![string match fakeram* [[$inst getMaster] getName]]} { dict set insts $inst 1 }
  }
  return [dict keys $insts]
}

set early $::env(CTS_SRAM_EARLY)
set limit $::env(CTS_SKEW_LIMIT)
set ::sram_channels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { dict set ::sram_channels $inst [channel_registers $inst] }
}
for {set pass 1} {$pass <= 5} {incr pass} {
  set by_inst {}
  set latest 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set slow [expr {[dict get $corners slow] * 1e12}]
    set fast [expr {[dict get $corners fast] * 1e12}]
    dict set by_inst $inst [list $slow $fast]
    if {![string match fakeram* [[$inst getMaster] getName]]} { set latest [expr {max($latest, $slow)}] }
  }
  set floor [expr {$latest - $limit}]
  set taps [clock_taps]
  set moves {}
  set delays {}
  dict for {sram registers} $::sram_channels {
    lassign [dict get $by_inst $sram] slow fast
    set channel {}
    foreach register $registers {
      if {[dict exists $by_inst $register]} { lappend channel [lindex [dict get $by_inst $register] 1] }
    }
    if {[llength $channel] == 0} { error "cts_skew: [$sram getName] has no channel registers" }
    set target [expr {[tcl::mathfunc::min {*}$channel] - $early}]
    puts [format "cts_skew: SRAM pass %d, %s at %.1f ps fast (target %.1f), %.1f ps slow (floor %.1f)" \
      $pass [$sram getName] $fast $target $slow $floor]
    if {$fast <= $target && $slow >= $floor} continue
    set group [clock_group [$sram findITerm clk]]
    set score [list {slow fast} "expr {10 * max(0, $fast + \$fast - $target) + 10 * max(0, $floor - $slow - \$slow) + abs($fast + \$fast - $target + 3)}"]
    set net [pick_tap $group $taps $score $::env(CTS_SRAM_TAP_DISTANCE)]
    puts "cts_skew: SRAM pass $pass, [$sram getName] to [$net getName]"
    if {$net ne [[group_input $group] getNet]} {
      lappend moves [list $group $net]
    } elseif {$slow < $floor} {
      lappend delays $group
    }
  }
  lassign [apply_moves $moves] moved reverted
  foreach group $delays { delay_group $group }
  estimate_parasitics -placement
  puts "cts_skew: SRAM pass $pass, $moved SRAM clocks moved, $reverted moved back, [llength $delays] delayed"
  if {$moved + [llength $delays] == 0} break
}
global_connect
puts "cts_skew: $::trim_count trim buffers"
