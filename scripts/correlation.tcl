set stage $::env(STAGE)
if {$stage ni {grt routed}} {
  error "correlation: STAGE is '$stage', expected grt or routed"
}

# LIBRARIES AND DATABASE
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)

# PARASITICS
if {$stage eq "grt"} {
  foreach file $::env(RC_FILES) {
    source $file
  }
  if {![grt::have_routes]} {
    error "correlation: $::env(DB) holds no global routes"
  }
}
proc annotate {stage} {
  if {$stage eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    read_spef $::env(SPEF)
  }
}
annotate $stage

# CONSTRAINTS
# The port budgets follow the mean clock arrival, which needs the tree and
# its parasitics. The parasitics are annotated again after the SDC, because
# set_load in the SDC is not seen by an annotation made before it.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
annotate $stage

# WORST PATHS
# With PATHS naming a file of endpoints, the session writes the worst setup
# path to each of them as JSON and nothing else (make rc-split).
if {[info exists ::env(PATHS)]} {
  set endpoints {}
  set handle [open $::env(PATHS)]
  while {[gets $handle name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "correlation: endpoint $name of $::env(PATHS) not found"
    }
    lappend endpoints $pin
  }
  close $handle
  report_checks -to $endpoints -path_delay max -group_path_count [llength $endpoints] -endpoint_path_count 1 \
    -format json > $::env(OUTPUT)
  puts "correlation: wrote [llength $endpoints] paths to $::env(OUTPUT)"
  exit
}

# ENDPOINT SLACK AND NET CAPACITANCE
set table [open $::env(OUTPUT) w]
puts $table "units\t[sta::unit_scale time]"
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack ne "Inf" && [string is double -strict $slack] && abs($slack) < 1e12} {
    puts $table "endpoint\t[get_full_name $pin]\t$slack"
  }
}
array set keys {}
set scene [sta::parse_scene_or_default keys]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  puts $table "net\t[get_full_name $net]\t[expr {[$net wire_capacitance $scene max] * 1e15}]"
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    puts $table "instance\t[$inst getName]"
  }
}
close $table
puts "correlation: wrote $::env(OUTPUT)"
