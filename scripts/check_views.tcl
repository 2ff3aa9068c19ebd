set script_name check_views
source [file dirname [info script]]/load_corner.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_views: FAIL $message"
}

set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]
set model_path $::env(LIBERTY)

# MODEL
# Reads the Liberty that write_timing_model writes. Any line that is not a
# group, an attribute or the end of a group stops the check.
proc read_model {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text "" text
  set arcs {}
  set units {}
  set capacitances {}
  set stack {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group $argument]
      if {$group eq "timing"} {
        set arc [dict create pin [pin_of $stack]]
      }
      continue
    }
    if {$line eq "\}"} {
      if {[llength $stack] == 0} {
        error "$path:$number: a closing brace without a group"
      }
      if {[lindex $stack end 0] eq "timing"} {
        lappend arcs $arc
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value]} {
      if {[llength $stack] == 1 && $name in {time_unit}} {
        dict set units $name $value
      }
      if {[lindex $stack end 0] eq "pin" && $name eq "capacitance"} {
        dict set capacitances [lindex $stack end 1] $value
      }
      if {[lindex $stack end 0] eq "timing"} {
        dict set arc $name $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      if {[llength $stack] == 1 && $name eq "capacitive_load_unit"} {
        dict set units $name [string map {" " ""} $value]
      }
      set table [lindex $stack end 0]
      if {[lindex $stack end-1 0] eq "timing" && $name in {index_1 values}} {
        dict set arc $table $name [split [string map {\" "" " " ""} $value] ,]
      }
      continue
    }
    error "$path:$number: line not understood: $line"
  }
  if {[llength $stack] != 0} {
    error "$path: [llength $stack] groups are not closed"
  }
  return [list $units $arcs $capacitances]
}

proc pin_of {stack} {
  foreach entry [lreverse $stack] {
    if {[lindex $entry 0] eq "pin"} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# Linear in the load, as the timer reads a one-dimensional table, and
# extrapolated at the ends.
proc table_at {table load} {
  set index [dict get $table index_1]
  set values [dict get $table values]
  if {[llength $index] == 0 || [llength $index] != [llength $values]} {
    error "a table has [llength $index] loads and [llength $values] values"
  }
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set upper 1
  while {$upper < [llength $index] - 1 && [lindex $index $upper] < $load} {
    incr upper
  }
  set lower [expr {$upper - 1}]
  set x0 [lindex $index $lower]
  set x1 [lindex $index $upper]
  set y0 [lindex $values $lower]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

if {[catch {lassign [read_model $model_path] units arcs capacitances} message]} {
  fail $message
  puts "check_views: $failures failures"
  exit 1
}
if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ps"
    || ![dict exists $units capacitive_load_unit] || [dict get $units capacitive_load_unit] ne "1,fF"} {
  fail "$model_path is in units '$units', expected 1ps and 1,fF"
}

# Model figures keyed {kind port clock transition}.
set model {}
foreach arc $arcs {
  set port [dict get $arc pin]
  set clock [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
  set type [dict get $arc timing_type]
  switch $type {
    setup_rising - hold_rising {
      set kind [lindex [split $type _] 0]
      foreach {table transition} {rise_constraint rise fall_constraint fall} {
        if {[dict exists $arc $table]} {
          dict set model [list $kind $port $clock $transition] [lindex [dict get $arc $table values] 0]
        }
      }
    }
    rising_edge {
      foreach {table transition} {cell_rise rise cell_fall fall} {
        if {[dict exists $arc $table]} {
          dict set model [list output $port $clock $transition] [dict get $arc $table]
        }
      }
    }
    min_clock_tree_path - max_clock_tree_path {
      set kind [expr {$type eq "min_clock_tree_path" ? "insertion_min" : "insertion_max"}]
      dict set model [list $kind $port $port rise] [lindex [dict get $arc cell_rise values] 0]
    }
    default {
      fail "$model_path: arc $type at $port is of a kind this check does not compare"
    }
  }
}

# PORT DRIVERS
# The views are timed from the clock edge at the block's own pins.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    dict set clock_ports $name [get_name $clock]
    set arrival [get_property [sta::get_port_pin [get_ports $name]] arrival_max_rise]
    if {abs($arrival) > 0.01} {
      fail [format "clock port %s is reached %.2f ps after its edge: a driving cell is set" $name $arrival]
    }
  }
}

# FLAT TIMING
# Setup is the data delay from the port less the capture clock latency plus
# the setup time, hold the latency less the delay plus the hold time, each
# the largest over the endpoints. Clock-to-output is the latest arrival at
# the output pin, and the earliest is kept beside it.
proc flat_figures {} {
  set figures {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[dict exists $::clock_ports $name]} {
      continue
    }
    foreach transition {rise fall} {
      foreach path [find_timing_paths -from $port -${transition}_through $port -path_delay min_max \
                    -group_path_count 100000 -endpoint_path_count 1] {
        set kind [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
        if {[$path is_output_delay] || [$path target_clk] eq "NULL"} {
          fail "$name reaches [get_full_name [get_property $path endpoint]] without a register"
          continue
        }
        set points [get_property $path points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$path target_clk_delay]]
        set margin [sta::time_sta_ui [$path margin]]
        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency + $margin - $data}]
        set key [list $kind $name [dict get $::clock_sources [get_name [$path target_clk]]] $transition]
        if {![dict exists $figures $key] || $value > [lindex [dict get $figures $key] 0]} {
          dict set figures $key [list $value [get_full_name [get_property $path endpoint]]]
        }
      }
    }
  }

  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set clocks {}
    foreach path [find_timing_paths -to $port -path_delay min_max -group_path_count 100 -endpoint_path_count 100] {
      set clock [get_property $path startpoint_clock]
      if {$clock ne "NULL" && [get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] != 1} {
      fail "$name is launched by [llength $clocks] clocks ($clocks), expected one"
      continue
    }
    set pin [sta::get_port_pin $port]
    foreach transition {rise fall} {
      set key [list output $name [dict get $::clock_sources [lindex $clocks 0]] $transition]
      dict set figures $key [list [get_property $pin arrival_max_$transition] "" [get_property $pin arrival_min_$transition]]
    }
  }

  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      if {[get_name $clock] in [lmap entry [get_property $pin clocks] {get_name $entry}]} {
        lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
      }
    }
    set source [dict get $::clock_sources [get_name $clock]]
    set sorted [lsort -real $arrivals]
    dict set figures [list insertion_min $source $source rise] [list [lindex $sorted 0] ""]
    dict set figures [list insertion_max $source $source rise] [list [lindex $sorted end] ""]
  }
  return $figures
}

set clock_sources {}
dict for {port clock} $clock_ports {
  dict set clock_sources $clock $port
}

# write_timing_model leaves the derates out, and the chip applies its own to
# the model, so the comparison is made without them. The SDC's derates are
# timed first for the note below.
set derated [flat_figures]
unset_timing_derate
set flat [flat_figures]

# COMPARISON
# An output arc is read as the timer reads it, at the port's load plus the
# model's own pin capacitance.
set worst {}
set ocv {}
set earliest {}
dict for {key entry} $flat {
  lassign $key kind port clock transition
  lassign $entry value endpoint
  if {![dict exists $model $key]} {
    fail [format "the model has no %s arc of %s against %s (%s), flat timing gives %.2f ps" $kind $port $clock $transition $value]
    continue
  }
  set figure [dict get $model $key]
  if {$kind eq "output"} {
    if {![dict exists $capacitances $port]} {
      fail "the model gives $port no capacitance"
      continue
    }
    set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]] + [dict get $capacitances $port]}]
    set figure [table_at $figure $load]
    set early [expr {$figure - [lindex $entry 2]}]
    if {![dict exists $earliest $clock] || $early > [lindex [dict get $earliest $clock] 0]} {
      dict set earliest $clock [list $early "$port $transition"]
    }
  }
  set difference [expr {$figure - $value}]
  puts [format "check_views: %s %s %s %s %s model %.2f flat %.2f difference %+.2f ps%s" $corner $kind $port $clock $transition \
    $figure $value $difference [expr {$endpoint ne "" ? " at $endpoint" : ""}]]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference "$port $transition"]
  }
  if {abs($difference) > $tolerance} {
    fail [format "%s %s %s against %s: model %.2f ps, flat %.2f ps, %+.2f ps apart (at most %.1f)" \
      $port $kind $transition $clock $figure $value $difference $tolerance]
  }
  if {$kind in {setup hold output} && [dict exists $derated $key]} {
    set gap [expr {[lindex [dict get $derated $key] 0] - $value}]
    if {![dict exists $ocv $kind] || $gap > [lindex [dict get $ocv $kind] 0]} {
      dict set ocv $kind [list $gap "$port $transition"]
    }
  }
}
dict for {key figure} $model {
  if {![dict exists $flat $key]} {
    lassign $key kind port clock transition
    fail "the model has a $kind arc of $port against $clock ($transition) that flat timing does not show"
  }
}

# SUMMARY
foreach kind {setup hold output insertion_min insertion_max} {
  set count [llength [lsearch -all -index 0 [dict keys $flat] $kind]]
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference where
    puts [format "check_views: %s %s: %d arcs, worst difference %+.2f ps (%s)" $corner $kind $count $difference $where]
  } else {
    fail "no $kind figure was compared"
  }
}
set timed [lsort -unique [lmap key [dict keys $flat] {lindex $key 1}]]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni $timed && ![dict exists $clock_ports $name]} {
    puts "check_views: note: $name has no arc in this mode, in the model or in flat timing"
  }
}
dict for {kind entry} $ocv {
  lassign $entry gap where
  puts [format "check_views: note: with the SDC's derates the flat %s figures are up to %.2f ps larger (%s)" $kind $gap $where]
}
dict for {clock entry} $earliest {
  lassign $entry early where
  puts [format "check_views: note: the model gives the latest clock-to-output, and the earliest arrival from %s is up to %.2f ps earlier (%s)" \
    $clock $early $where]
}

if {$failures > 0} {
  puts "check_views: $failures failures"
  exit 1
}
puts "check_views: PASS ($corner, [file tail $model_path] within $tolerance ps)"
