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
  return $buffer
}

proc undo_delay {group buffer} {
  set iterm [group_input $group]
  set net [$iterm getNet]
  set above [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $above
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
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

proc pick_tap {group taps score distance {skip {}}} {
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
    if {$driver eq $group || $net eq $own || [dict exists $skip $net]} continue
    if {[dict exists $::rejected_taps [list $group $net]]} continue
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
# that took a group is timed again in the clock-wire estimate, and the last
# groups moved onto a net whose register or SRAM pins are over
# CTS_CLONE_SLEW go back, one at a time (register_slew in
# flow/cts_clone.tcl). The arrival search runs again afterwards, since the
# estimate leaves the arrivals invalid. A judge, where given, returns the kept
# moves that go back as well.
proc apply_moves {moves {judge ""}} {
  set applied {}
  foreach move $moves {
    lassign $move group net
    # Two groups picked in one pass may each take a net below the other.
    if {[feeds_from $net $group]} continue
    lappend applied [list $group [[group_input $group] getNet] $net]
    move_group $group $net
  }
  wire_estimate clock
  set reverted 0
  set kept {}
  foreach move [lreverse $applied] {
    lassign $move group old net
    if {[register_slew $net] <= $::env(CTS_CLONE_SLEW)} {
      lappend kept $move
      continue
    }
    move_group $group $old
    wire_estimate clock
    dict set ::rejected_taps [list $group $net] 1
    incr reverted
  }
  wire_estimate signal
  ::clock_arrival::latencies
  set judged 0
  if {$judge ne "" && [llength $kept] > 0} {
    foreach move [{*}$judge $kept] {
      lassign $move group old net
      move_group $group $old
      dict set ::rejected_taps [list $group $net] 1
      incr judged
    }
    if {$judged > 0} { estimate_parasitics -placement }
  }
  foreach move $applied { remove_idle_buffers [lindex $move 1] }
  return [list [expr {[llength $applied] - $reverted - $judged}] $reverted $judged]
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

set ::sram_channels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { dict set ::sram_channels $inst [channel_registers $inst] }
}

# Latencies in ps of each SRAM at both corners, with its target, floor and
# earliest channel register, from one reading of the tree. Every move shifts
# the channel and the latest register by a few ps, so the window is read
# again at each pass.
proc sram_windows {} {
  set by_inst {}
  set latest 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set slow [expr {[dict get $corners slow] * 1e12}]
    set fast [expr {[dict get $corners fast] * 1e12}]
    dict set by_inst $inst [list $slow $fast]
    if {![string match fakeram* [[$inst getMaster] getName]]} { set latest [expr {max($latest, $slow)}] }
  }
  set ::sram_latest $latest
  set floor [expr {$latest - $::env(CTS_SKEW_LIMIT)}]
  set windows {}
  dict for {sram registers} $::sram_channels {
    lassign [dict get $by_inst $sram] slow fast
    set channel {}
    foreach register $registers {
      if {[dict exists $by_inst $register]} { lappend channel [lindex [dict get $by_inst $register] 1] }
    }
    if {[llength $channel] == 0} { error "cts_skew: [$sram getName] has no channel registers" }
    set first [tcl::mathfunc::min {*}$channel]
    dict set windows $sram [list $fast [expr {$first - $::env(CTS_SRAM_EARLY)}] $slow $floor $first]
  }
  return $windows
}

proc window_miss {fast target slow floor} {
  return [expr {max(0.0, $fast - $target) + max(0.0, $floor - $slow)}]
}

# The tap latencies are read before any move and leave out the load that the
# move adds, so a chosen tap can land the SRAM further from its window. Each
# move or delay is timed again against the window it was chosen for and goes
# back unless it gains at least 0.1 ps. It also goes back when it takes the
# SRAM further below its floor, because the floor holds the spread and hold
# buffers cover a late SRAM. A tap on the register tree also
# delays the registers below it, so a move onto a net above the latest
# register goes back when that register is later than before, since it
# raises the floor of every SRAM and the spread.
proc sram_no_gain {moves} {
  set latest 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set slow [expr {[dict get $corners slow] * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$slow > $latest && ![string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      set latest $slow
      set last $iterm
    }
  }
  set above {}
  if {$latest > $::sram_latest + 0.1} {
    set net [$last getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
      dict set above $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [group_input [$driver getInst]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set lost {}
  foreach move $moves {
    set group [lindex $move 0]
    if {[dict exists $above [lindex $move 2]]} {
      lappend lost $move
      continue
    }
    lassign [dict get $::sram_trials $group] sram miss target floor short
    set clock [$sram findITerm clk]
    set slow [pin_latency $clock slow]
    set now [window_miss [pin_latency $clock fast] $target $slow $floor]
    if {$now > $miss - 0.1 || $floor - $slow > $short + 0.1} { lappend lost $move }
  }
  return $lost
}

proc sram_state {} {
  set state {}
  dict for {sram registers} $::sram_channels {
    lappend state [[[group_input [clock_group [$sram findITerm clk]]] getNet] getName]
  }
  return $state
}

# A tap net already over the slew limit is left out, since the guard would
# send back any group moved onto it. The passes end when every SRAM is
# inside, when a pass keeps no change, or when the SRAM clocks return to the
# nets of an earlier pass.
set seen [dict create [sram_state] 0]
set ::delay_refused {}
set ending "the limit of $::env(CTS_SRAM_PASSES) passes"
for {set pass 1} {$pass <= $::env(CTS_SRAM_PASSES)} {incr pass} {
  set windows [sram_windows]
  set taps [clock_taps]
  set full {}
  wire_estimate clock
  dict for {net tap} $taps {
    if {[register_slew $net] > $::env(CTS_CLONE_SLEW)} { dict set full $net 1 }
  }
  wire_estimate signal
  ::clock_arrival::latencies
  set moves {}
  set delays {}
  set ::sram_trials {}
  dict for {sram window} $windows {
    lassign $window fast target slow floor
    puts [format "cts_skew: SRAM pass %d, %s at %.1f ps fast (target %.1f), %.1f ps slow (floor %.1f)" \
      $pass [$sram getName] $fast $target $slow $floor]
    set miss [window_miss $fast $target $slow $floor]
    if {$miss == 0} continue
    set group [clock_group [$sram findITerm clk]]
    dict set ::sram_trials $group [list $sram $miss $target $floor [expr {max(0.0, $floor - $slow)}]]
    set score [list {slow fast} "expr {10 * max(0, $fast + \$fast - $target) + 10 * max(0, $floor - $slow - \$slow) + abs($fast + \$fast - $target + 3)}"]
    set net [pick_tap $group $taps $score $::env(CTS_SRAM_TAP_DISTANCE) $full]
    puts "cts_skew: SRAM pass $pass, [$sram getName] to [$net getName]"
    if {$net ne [[group_input $group] getNet]} {
      lappend moves [list $group $net]
    } elseif {$slow < $floor && ![dict exists $::delay_refused $group]} {
      lappend delays $group
    }
  }
  if {[dict size $::sram_trials] == 0} {
    set ending "pass $pass, with every SRAM inside"
    break
  }
  puts "cts_skew: SRAM pass $pass, [dict size $full] of [dict size $taps] taps over $::env(CTS_CLONE_SLEW) ps left out"

  lassign [apply_moves $moves sram_no_gain] moved reverted judged
  set buffers {}
  foreach group $delays { lappend buffers [list $group [delay_group $group]] }
  set undone 0
  if {[llength $buffers] > 0} {
    estimate_parasitics -placement
    foreach trial [sram_no_gain $buffers] {
      undo_delay {*}$trial
      dict set ::delay_refused [lindex $trial 0] 1
      incr undone
    }
  }
  estimate_parasitics -placement
  set delayed [expr {[llength $buffers] - $undone}]
  puts "cts_skew: SRAM pass $pass, $moved SRAM clocks moved, $reverted moved back for slew, $judged moved back for no gain, $delayed delayed, $undone delays undone"

  if {$moved + $delayed == 0} {
    set ending "pass $pass, which kept no change"
    break
  }
  set state [sram_state]
  if {[dict exists $seen $state]} {
    set ending "pass $pass, which repeats the nets after pass [dict get $seen $state]"
    break
  }
  dict set seen $state $pass
}

# SRAM WINDOW REPORT
# Each SRAM as the trim leaves it: fast latency against its target (offset
# from its earliest channel register) and slow latency against the floor.
set windows [sram_windows]
set outside 0
set report [open $::env(REPORTS_DIR)/4_cts_sram_window.rpt w]
puts $report [format "%-30s %8s %9s %9s %8s %8s %8s %8s  %s" sram fast_ps target_ps offset_ps over_ps slow_ps floor_ps short_ps window]
dict for {sram window} $windows {
  lassign $window fast target slow floor first
  set over [expr {max(0.0, $fast - $target)}]
  set short [expr {max(0.0, $floor - $slow)}]
  set name [string map {\\ ""} [$sram getName]]
  set place inside
  if {$over > 0 || $short > 0} {
    set place outside
    incr outside
    puts [format "cts_skew: SRAM outside window %s, fast %.1f ps against target %.1f (%.1f over), slow %.1f ps against floor %.1f (%.1f short)" \
      $name $fast $target $over $slow $floor $short]
  }
  puts $report [format "%-30s %8.1f %9.1f %9.1f %8.1f %8.1f %8.1f %8.1f  %s" \
    $name $fast $target [expr {$first - $fast}] $over $slow $floor $short $place]
}
puts $report "sram_outside_window $outside of [dict size $windows], passes ended at $ending"
close $report
puts "cts_skew: SRAM passes ended at $ending, $outside of [dict size $windows] SRAMs outside window"

global_connect
set trims 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match cts_trim_* [$inst getName]]} { incr trims }
}
puts "cts_skew: $trims trim buffers"
