set script_name clock_slew
source [file dirname [info script]]/load_corner.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# ESTIMATE WITH OTHER WIRE RC
# Only for a database without SPEF: the files are sourced over the flow's own
# RC and every net is estimated again.
set rc_files [setting ESTIMATE_RC ""]
if {$rc_files ne ""} {
  if {$spef ne ""} {
    puts "clock_slew: FAIL ESTIMATE_RC is given together with SPEF $spef"
    exit 1
  }
  foreach file $rc_files {
    source $file
  }
  if {$parasitics eq "placement estimate"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  append parasitics " with [join $rc_files {, }]"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]
set limit [setting SLEW_LIMIT_PS 60]
set mode [file rootname [file tail [setting SDC constraints/func.sdc]]]

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc slew_of {pin} {
  return [format %.2f [get_property $pin slew_max]]
}

# REGIONS
# Sinks above the SRAM row are in the north band. Below it they sit in a
# bank channel, or in the centre column between slices 1 and 2.
set band_y 0
set west_end 0
set east_start [$block getCoreArea]
set east_start [$east_start xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set band_y [expr {max($band_y, [$box yMax])}]
  if {![regexp {^chain\\?\[([0-3])\\?\]\.} [$inst getName] -> chain]} {
    puts "clock_slew: FAIL SRAM [$inst getName] belongs to no chain"
    exit 1
  }
  if {$chain < 2} {
    set west_end [expr {max($west_end, [$box xMax])}]
  } else {
    set east_start [expr {min($east_start, [$box xMin])}]
  }
}
if {$band_y == 0} {
  puts "clock_slew: FAIL no fakeram_256x64 in [file tail $::env(DB)]"
  exit 1
}

proc region_of {x y} {
  if {$y >= $::band_y} {
    return north
  }
  if {$x >= $::west_end && $x <= $::east_start} {
    return centre
  }
  return channel
}

# CLOCK PINS
set pins_out [open $::env(TABLE)_pins.tsv w]
puts $pins_out [join {pin clock master net slew_ps cap_ff x_um y_um region} \t]
set leaf_nets [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set clock [lsearch -inline -regexp $clocks {^(clk|clk_mac)$}]
  if {$clock eq ""} {
    incr unclocked
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set cap [sta::capacitance_sta_ui [[$pin liberty_port] capacitance $scene max]]
  puts $pins_out [join [list [get_full_name $pin] $clock [[[$iterm getInst] getMaster] getName] [$net getName] \
    [slew_of $pin] [format %.3f $cap] [microns $x] [microns $y] [region_of $x $y]] \t]
  dict lappend leaf_nets [$net getName] [list [get_full_name $pin] [get_property $pin slew_max] $x $y $pin]
}
close $pins_out

# LAYERS
set routing_layers {}
set cut_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  switch [$layer getType] {
    ROUTING { lappend routing_layers [$layer getName] }
    CUT { lappend cut_layers [$layer getName] }
  }
}

proc cut_of {boxes} {
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return ""
}

# Length of each routing layer and via count of each cut layer, walked as
# scripts/extract_rc.tcl walks them for the layer fit.
proc wire_figures {net} {
  set length [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $length $vias]
  }
  set decoder [odb::dbWireDecoder]
  set previous {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        dict incr length [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict incr vias [cut_of [[$decoder getVia] getBoxes]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict incr vias [cut_of [[$decoder getTechVia] getBoxes]]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [list $length $vias]
}

# LEAF NETS
# The placement estimate gives leaf clock nets the signal wire capacitance,
# not the clock one (two-pin leaf nets of 4_cts.odb read 0.1741 fF/um of
# HPWL), so their estimated length is taken against the signal value.
set signal_cap [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set nets_out [open $::env(TABLE)_nets.tsv w]
set header {net driver driver_master driver_slew_ps sinks loads north channel centre
  xmin_um ymin_um xmax_um ymax_um sink_xmin_um sink_ymin_um sink_xmax_um sink_ymax_um hpwl_um
  worst_pin worst_slew_ps worst_distance_um farthest_pin farthest_distance_um
  wire_cap_ff pin_cap_ff total_cap_ff estimate_um routed_um}
puts $nets_out [join [concat $header [lmap layer $routing_layers {string cat $layer _um}] \
  [lmap cut $cut_layers {string cat $cut _vias}]] \t]
dict for {name sinks} $leaf_nets {
  set net [$block findNet $name]
  set sta_net [[lindex $sinks 0 4] net]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne ""} {
    set driver_name [$driver getName]
    set driver_master [[[$driver getInst] getMaster] getName]
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_pin [get_pins -of_objects $sta_net -filter "direction == output"]
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set driver_name [$bterm getName]
    set driver_master port
    lassign [$bterm getFirstPinLocation] found driver_x driver_y
    set driver_pin [get_ports $driver_name]
  }
  if {[llength $driver_pin] != 1} {
    puts "clock_slew: FAIL $name has [llength $driver_pin] drivers"
    exit 1
  }
  set driver_slew [slew_of $driver_pin]

  set regions [dict create north 0 channel 0 centre 0]
  set worst {}
  set farthest {}
  lassign [list $driver_x $driver_y $driver_x $driver_y] xmin ymin xmax ymax
  lassign [lindex $sinks 0] - - sink_xmin sink_ymin
  lassign [list $sink_xmin $sink_ymin] sink_xmax sink_ymax
  foreach sink $sinks {
    lassign $sink pin slew x y
    dict incr regions [region_of $x $y]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list $pin $slew $distance]
    }
    if {$farthest eq "" || $distance > [lindex $farthest 1]} {
      set farthest [list $pin $distance]
    }
    set sink_xmin [expr {min($sink_xmin, $x)}]
    set sink_ymin [expr {min($sink_ymin, $y)}]
    set sink_xmax [expr {max($sink_xmax, $x)}]
    set sink_ymax [expr {max($sink_ymax, $y)}]
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set xmin [expr {min($xmin, $x)}]
      set ymin [expr {min($ymin, $y)}]
      set xmax [expr {max($xmax, $x)}]
      set ymax [expr {max($ymax, $y)}]
    }
  }

  set caps [lmap kind {wire_capacitance pin_capacitance capacitance} {
    format %.3f [sta::capacitance_sta_ui [$sta_net $kind $scene max]]
  }]
  set estimate ""
  if {[string match "placement estimate*" $parasitics]} {
    set estimate [format %.3f [expr {[lindex $caps 0] / $signal_cap}]]
  }
  lassign [wire_figures $net] length vias
  set routed [tcl::mathop::+ 0 {*}[dict values $length]]

  set row [list $name $driver_name $driver_master $driver_slew [llength $sinks] $loads \
    {*}[dict values $regions] [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax] \
    [microns $sink_xmin] [microns $sink_ymin] [microns $sink_xmax] [microns $sink_ymax] \
    [microns [expr {$xmax - $xmin + $ymax - $ymin}]] \
    [lindex $worst 0] [format %.2f [lindex $worst 1]] [microns [lindex $worst 2]] \
    [lindex $farthest 0] [microns [lindex $farthest 1]] {*}$caps $estimate [microns $routed]]
  foreach layer $routing_layers {
    lappend row [microns [expr {[dict exists $length $layer] ? [dict get $length $layer] : 0}]]
  }
  foreach cut $cut_layers {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $nets_out [join $row \t]
}
close $nets_out

# SUMMARY
# The same form as sign-off's clock-pin slew line, for the pins of clk and
# clk_mac on this database and these parasitics.
set worst {}
set over 0
set count 0
dict for {name sinks} $leaf_nets {
  foreach sink $sinks {
    lassign $sink pin slew
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list $pin $slew]
    }
  }
}
set lines [list "clock_slew: [file tail $::env(DB)], $process, $parasitics" \
  [format "clock_slew: slew/%s/%s worst %.3f ps (at most %s), %s; %d of %d pins over" \
    $mode $process [lindex $worst 1] $limit [lindex $worst 0] $over $count] \
  "clock_slew: [dict size $leaf_nets] leaf nets, $unclocked register clock pins outside clk and clk_mac"]
set summary [open $::env(TABLE)_summary.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
