set step $::env(STEP)

proc fail {text} {
  puts "drive_report: FAIL $text"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "$what '$path' is missing"
  }
}

if {$step ni {routed grt place cells}} {
  fail "STEP is '$step', expected routed, grt, place or cells"
}

# CELL COUNTS
# Each stage database goes into a database of its own, without Liberty, and
# its instances are counted by master. A database that is not there is
# listed as absent and judged by the report.
if {$step eq "cells"} {
  set table [open $::env(OUTPUT) w]
  puts $table "stage\tmaster\ttype\tcount"
  set rows 0
  foreach {stage path} $::env(DATABASES) {
    if {![file isfile $path]} {
      puts $table "$stage\t-\tabsent\t0"
      incr rows
      continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set counts [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      dict incr counts "[$master getName]\t[$master getType]"
    }
    dict for {key count} $counts {
      puts $table "$stage\t$key\t$count"
    }
    odb::dbDatabase_destroy $db
    incr rows [dict size $counts]
    puts "drive_report: counted [dict size $counts] masters in $path"
  }
  puts $table "end\t$rows"
  close $table
  exit
}

# INPUTS
need_file $::env(DB) database
if {$step eq "routed"} {
  need_file $::env(SPEF) SPEF
} else {
  foreach file $::env(RC_FILES) {
    need_file $file "RC file"
  }
}
foreach name {THROUGHS DRIVERS} {
  if {[info exists ::env($name)]} {
    need_file $::env($name) [string tolower $name]
  }
}

# LIBRARIES AND DATABASE
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# As scripts/correlation.tcl: the extraction at routed, the global-route
# estimate on the per-layer RC, and the placement estimate as the placement
# stage times it.
if {$step ne "routed"} {
  foreach file $::env(RC_FILES) {
    source $file
  }
}
if {$step eq "grt" && ![grt::have_routes]} {
  fail "$::env(DB) holds no global routes"
}

proc annotate {step} {
  switch $step {
    routed { read_spef $::env(SPEF) }
    grt { estimate_parasitics -global_routing }
    place { estimate_parasitics -placement }
  }
}
annotate $step

# CONSTRAINTS
# Placement times with ideal clocks. The later stages read the SDC on the
# built tree and annotate again, since set_load in the SDC is not seen by an
# annotation made before it.
if {$step ne "place"} {
  set clock_tree_built 1
}
read_sdc $::env(SDC)
if {$step ne "place"} {
  set_propagated_clock [all_clocks]
}
annotate $step
puts "drive_report: $step timing of $::env(DB), WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

proc find_pin_or_port {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# WORST ENDPOINTS
# The worst path to each of the COUNT worst endpoints, as JSON.
if {[info exists ::env(PATHS_OUT)] && $step eq "routed"} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e12} {
      lappend slacks [list $pin $slack]
    }
  }
  set worst [lrange [lsort -real -index 1 $slacks] 0 [expr {$::env(COUNT) - 1}]]
  if {[llength $worst] < $::env(COUNT)} {
    fail "only [llength $worst] timed endpoints, expected $::env(COUNT)"
  }
  set endpoints {}
  foreach entry $worst {
    lappend endpoints [lindex $entry 0]
  }
  report_checks -to $endpoints -path_delay max -group_path_count [llength $endpoints] -endpoint_path_count 1 \
    -format json > $::env(PATHS_OUT)
  puts "drive_report: wrote [llength $endpoints] paths to $::env(PATHS_OUT)"
}

# THE SAME PATHS
# Each line of THROUGHS names an endpoint, its startpoint and every pin of
# the path between them. The path through all of them is timed again and
# written as one JSON report a path, in the order of the lines.
if {[info exists ::env(THROUGHS)] && $step ne "routed"} {
  set handle [open $::env(THROUGHS)]
  set reports {}
  set missing 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] < 2} {
      fail "$::env(THROUGHS): cannot parse '$line'"
    }
    set arguments [list -path_delay max -format json -group_path_count 1 -endpoint_path_count 1]
    set names [concat [list [lindex $fields 1]] [lrange $fields 2 end] [list [lindex $fields 0]]]
    set objects {}
    foreach name $names {
      set object [find_pin_or_port $name]
      if {$object eq ""} {
        break
      }
      lappend objects $object
    }
    if {[llength $objects] < [llength $names]} {
      incr missing
      lappend reports "{\"endpoint\": \"[lindex $fields 0]\", \"checks\": []}"
      continue
    }
    lappend arguments -from [lindex $objects 0] -to [lindex $objects end]
    foreach object [lrange $objects 1 end-1] {
      lappend arguments -through $object
    }
    report_checks {*}$arguments > $::env(PATHS_OUT).part
    set part [open $::env(PATHS_OUT).part]
    lappend reports [read -nonewline $part]
    close $part
  }
  close $handle
  file delete $::env(PATHS_OUT).part
  set output [open $::env(PATHS_OUT) w]
  puts $output "\[\n[join $reports ,\n]\n\]"
  close $output
  puts "drive_report: timed [llength $reports] paths again into $::env(PATHS_OUT), $missing with a pin not in this database"
}

# SLACK THROUGH THE DRIVERS
if {[info exists ::env(DRIVERS)]} {
  set handle [open $::env(DRIVERS)]
  set table [open $::env(SLACK_OUT) w]
  puts $table "pin\tslack_ps"
  set rows 0
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  while {[gets $handle name] >= 0} {
    incr rows
    set pin [find_pin_or_port $name]
    if {$pin eq ""} {
      set inst [sta::find_instance [file dirname $name]]
      puts $table "$name\t[expr {$inst eq "NULL" || $inst eq "" ? "absent" : "no pin"}]"
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      puts $table "$name\tunconstrained"
    } else {
      puts $table "$name\t[format %.2f [expr {$slack * $scale}]]"
    }
  }
  close $handle
  puts $table "end\t$rows"
  close $table
  puts "drive_report: wrote $::env(SLACK_OUT)"
}

# SIGNAL NETS
# Every net of type SIGNAL with its driver, fanout and length: the routed
# wire on the routed database, the guides of the global route otherwise.
proc routed_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  set length 0
  set previous {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [expr {$length / double($dbu)}]
}

proc guide_length {net} {
  global dbu
  set length 0
  foreach {layer amount} [grt::route_layer_lengths $net] {
    incr length $amount
  }
  return [expr {$length / double($dbu)}]
}

if {[info exists ::env(NETS_OUT)]} {
  set table [open $::env(NETS_OUT) w]
  puts $table "net\tdriver\tmaster\tfanout\tlength_um"
  set written 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver none
    set master none
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        incr fanout
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
        set master port
      } else {
        incr fanout
      }
    }
    set length [expr {$step eq "routed" ? [routed_length $net] : [guide_length $net]}]
    puts $table [join [list [$net getName] $driver $master $fanout [format %.3f $length]] \t]
    incr written
  }
  puts $table "end\t$written"
  close $table
  puts "drive_report: wrote $written signal nets to $::env(NETS_OUT)"
}
