foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
if {![grt::have_routes]} {
  error "grt_layers: $::env(DB) holds no global routes"
}

# LENGTH SEEN BY THE ESTIMATE
# Each layer in turn gets 1 fF/um and every other layer none, so the wire
# capacitance of a net is the length that the global-route estimate counts
# on that layer, pin stubs included.
set layers {M1 M2 M3 M4 M5 M6 M7}
array set keys {}
set scene [sta::parse_scene_or_default keys]
set nets {}
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] in {SIGNAL CLOCK}} {
    lappend nets $net
  }
}
set lengths [dict create]
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0.01 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing
  foreach net $nets {
    dict lappend lengths [get_full_name $net] [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
}

# VIAS SEEN BY THE ESTIMATE
# Wires get no resistance and via layer k gets 2^k mohm, so each resistor
# of the written SPEF names the cut layers of its via. The estimate puts
# more vias at pins than the global route's own segments show.
set cuts {V1 V2 V3 V4 V5 V6}
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0.0 -capacitance 1.0
}
set bit 1
foreach cut $cuts {
  set_layer_rc -via $cut -resistance [expr {$bit * 1e-3}]
  set bit [expr {$bit * 2}]
}
set spef [file rootname $::env(OUTPUT)]_vias.spef
estimate_parasitics -global_routing -spef_file $spef

set vias [dict create]
set handle [open $spef]
set net ""
set section ""
while {[gets $handle line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  set key [lindex $words 0]
  if {$key eq "*R_UNIT" && $words ne {*R_UNIT 1 KOHM}} {
    error "grt_layers: $spef has '$line', expected *R_UNIT 1 KOHM"
  } elseif {$key eq "*D_NET"} {
    set net [string map {\\ ""} [lindex $words 1]]
    set counts [lrepeat [llength $cuts] 0]
    set section ""
  } elseif {$key eq "*RES"} {
    set section res
  } elseif {$key eq "*END"} {
    if {$net ne ""} {
      dict set vias $net $counts
    }
    set net ""
    set section ""
  } elseif {[string match {\**} $key]} {
    set section ""
  } elseif {$section eq "res"} {
    if {[llength $words] != 4 || ![string is double -strict [lindex $words 3]]} {
      error "grt_layers: cannot parse '$line' in $spef"
    }
    set code [expr {round([lindex $words 3] * 1e3)}]
    for {set index 0} {$index < [llength $cuts]} {incr index} {
      if {$code & (1 << $index)} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
    }
  }
}
close $handle
file delete $spef

set table [open $::env(OUTPUT) w]
puts $table [join [concat net $layers $cuts] \t]
set missing 0
dict for {name values} $lengths {
  set key [string map {\\ ""} $name]
  if {[dict exists $vias $key]} {
    set counts [dict get $vias $key]
  } else {
    set counts [lrepeat [llength $cuts] 0]
    incr missing
  }
  puts $table [join [concat [list $name] $values $counts] \t]
}
close $table
if {$missing > 0.01 * [dict size $lengths]} {
  error "grt_layers: $missing of [dict size $lengths] nets are not in the estimate's SPEF"
}
puts "grt_layers: [dict size $lengths] nets written to $::env(OUTPUT), $missing without a SPEF entry"
