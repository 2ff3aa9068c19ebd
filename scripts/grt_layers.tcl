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

set table [open $::env(OUTPUT) w]
puts $table [join [concat net $layers] \t]
dict for {name values} $lengths {
  puts $table [join [concat [list $name] $values] \t]
}
close $table
puts "grt_layers: [dict size $lengths] nets written to $::env(OUTPUT)"
