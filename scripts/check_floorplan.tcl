source $::env(FLOW_DIR)/sram_map.tcl
source $::env(FLOW_DIR)/trace.tcl

set start_target 52.0          ;# starting utilization, percent
set start_tolerance 3.0
set region_target 55.0         ;# per region at placement, percent
set region_tolerance 5.0
set aspect_range {5.5 6.5}
set channel_range {7.5 8.5}    ;# um

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
  # Overlap area of two boxes {x0 y0 x1 y1}, in dbu squared.
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

# Filler and decap cells appear with routing and count as free row area.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc free_row_area {region} {
  set block [ord::get_db_block]
  set area 0.0
  foreach row [$block getRows] {
    set area [expr {$area + [overlap [box $row] $region]}]
  }
  foreach blockage [$block getBlockages] {
    lassign [box $blockage] x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    set inside [list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]]
    foreach row [$block getRows] {
      set area [expr {$area - [overlap [box $row] $inside]}]
    }
  }
  return $area
}

proc utilization_figures {label} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set logic 0.0
  set all 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set all [expr {$all + $area}]
    if {[is_logic $inst]} {
      set logic [expr {$logic + $area}]
    }
  }
  set free [free_row_area $core_box]
  set ours [expr {100.0 * $logic / $free}]
  set signoff [expr {100.0 * $all / [overlap $core_box $core_box]}]
  puts [format "check_floorplan: %s: cell area %.0f um2 over free row area %.0f um2 = %.1f%%, utilisation_pct %.1f%%" \
    $label [microns [microns $logic]] [microns [microns $free]] $ours $signoff]
  return $ours
}

read_db $::env(DB)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AND OUTLINE
set utilization [utilization_figures $stage]
if {$stage eq "floorplan" && abs($utilization - $start_target) > $start_tolerance} {
  fail [format "starting utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $start_tolerance $start_target]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "check_floorplan: core %.2f x %.2f um, aspect %.2f" [microns [$core dx]] [microns [$core dy]] $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "aspect %.2f is outside %s" $aspect $aspect_range]
}

# MACROS
# Pair 0 is mirrored and pair 1 is not, so both pin edges face the channel.
set slices {}
set channels {}
foreach inst [sram_instances] {
  lassign [sram_index $inst] chain pair bank
  set want [expr {$pair == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fail "[$inst getName] is [$inst getOrient], expected $want"
  }
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    fail "[$inst getName] is not on the south edge of the core"
  }
  dict set sram $chain $pair $bank [box $inst]
}
set centre_x0 [$core xMin]
set centre_x1 [$core xMax]
for {set chain 0} {$chain < 4} {incr chain} {
  set x0 [lindex [dict get $sram $chain 0 0] 0]
  set x1 [lindex [dict get $sram $chain 1 1] 2]
  set top [lindex [dict get $sram $chain 0 0] 3]
  dict set slices $chain [list $x0 $x1 $top]
  for {set bank 0} {$bank < 2} {incr bank} {
    set west [dict get $sram $chain 0 $bank]
    set east [dict get $sram $chain 1 $bank]
    set width [microns [expr {[lindex $east 0] - [lindex $west 2]}]]
    if {$width < [lindex $channel_range 0] || $width > [lindex $channel_range 1]} {
      fail [format "channel of chain %d bank %d is %.3f um wide" $chain $bank $width]
    }
    dict set channels "channel $chain.$bank" [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
  if {$chain > 0 && $x0 <= [lindex [dict get $slices [expr {$chain - 1}]] 1] - 1} {
    fail "slice $chain is not east of slice [expr {$chain - 1}]"
  }
}
set centre_x0 [lindex [dict get $slices 1] 1]
set centre_x1 [lindex [dict get $slices 2] 0]
if {$centre_x1 <= $centre_x0} {
  fail "no centre column between slices 1 and 2"
}
foreach pair {{0 1} {2 3}} {
  lassign $pair west east
  set gap [microns [expr {[lindex [dict get $slices $east] 0] - [lindex [dict get $slices $west] 1]}]]
  if {$gap > 0.1} {
    fail [format "slices %d and %d are %.3f um apart, their SRAM backs must abut" $west $east $gap]
  }
}

# REGIONS
set regions $channels
dict for {chain span} $slices {
  lassign $span x0 x1 top
  dict set regions "north band $chain" [list $x0 $top $x1 [$core yMax]]
}
dict set regions "centre column" [list $centre_x0 [$core yMin] $centre_x1 [$core yMax]]

set area {}
foreach name [dict keys $regions] {
  dict set area $name 0.0
}
foreach inst [$block getInsts] {
  if {![is_logic $inst] || ![$inst isPlaced]} {
    continue
  }
  dict for {name region} $regions {
    set part [overlap [box $inst] $region]
    if {$part > 0} {
      dict set area $name [expr {[dict get $area $name] + $part}]
    }
  }
}
puts "check_floorplan: region            cells um2   rows um2   used"
dict for {name region} $regions {
  set rows [free_row_area $region]
  set used [expr {$rows > 0 ? 100.0 * [dict get $area $name] / $rows : 100.0}]
  puts [format "check_floorplan: %-16s %10.0f %10.0f %5.1f%%" $name [microns [microns [dict get $area $name]]] [microns [microns $rows]] $used]
  if {$stage eq "placed" && $used > $region_target + $region_tolerance} {
    fail [format "%s is at %.1f%%, over %.0f%%" $name $used [expr {$region_target + $region_tolerance}]]
  }
}

# KEEP-OUTS
# Channel rows run from SRAM edge to SRAM edge with a tap cell at each end.
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
dict for {name region} $channels {
  lassign $region x0 y0 x1 y1
  set rows 0
  foreach row [$block getRows] {
    lassign [box $row] rx0 ry0 rx1 ry1
    if {$ry0 < $y0 || $ry1 > $y1 || $rx1 <= $x0 || $rx0 >= $x1} {
      continue
    }
    incr rows
    if {$rx0 - $x0 >= $site || $x1 - $rx1 >= $site} {
      fail "$name: row at y [microns $ry0] does not reach both SRAM edges"
    }
  }
  if {$rows < int(($y1 - $y0) / [[[lindex [$block getRows] 0] getSite] getHeight]) - 1} {
    fail "$name has only $rows rows"
  }
}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  dict for {name region} $channels {
    if {[overlap [box $inst] $region] > 0} {
      dict incr channel_taps $name
    }
  }
}
dict for {name region} $channels {
  set rows [expr {int(([lindex $region 3] - [lindex $region 1]) / [[[lindex [$block getRows] 0] getSite] getHeight])}]
  if {![info exists channel_taps] || ![dict exists $channel_taps $name] || [dict get $channel_taps $name] < 2 * ($rows - 1)} {
    fail "$name lacks a tap at each end of its rows"
  }
}
set keep_outs {}
foreach macro [sram_instances] {
  lappend keep_outs [$macro getName] [box $macro]
}
foreach blockage [$block getBlockages] {
  lappend keep_outs "a placement blockage" [box $blockage]
}
foreach inst [$block getInsts] {
  if {$stage ni {placed routed} || ![is_logic $inst]} {
    continue
  }
  foreach {name keep_out} $keep_outs {
    if {[overlap [box $inst] $keep_out] > 0} {
      fail "[$inst getName] overlaps $name"
    }
  }
}

# PIN EDGES
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set bbox [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}
proc edge_of {place} {
  set die [[ord::get_db_block] getDieArea]
  lassign $place x y
  if {$x <= [$die xMin] + 500} { return west }
  if {$x >= [$die xMax] - 500} { return east }
  if {$y <= [$die yMin] + 500} { return south }
  if {$y >= [$die yMax] - 500} { return north }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $name]
  if {$place eq ""} {
    fail "$name is not placed"
    continue
  }
  set edge [edge_of $place]
  set x [lindex $place 0]
  if {[regexp {^tone_data\[([0-9]+)\]$} $name -> bit]} {
    lassign [dict get $slices [expr {$bit / 24}]] x0 x1
    set want north
    if {$x < $x0 || $x > $x1} {
      fail "$name is not over slice [expr {$bit / 24}]"
    }
  } elseif {[string match tone_* $name]} {
    set want north
    if {$x < $centre_x0 || $x > $centre_x1} {
      fail "$name is not over the centre column"
    }
  } elseif {[string match rec_* $name]} {
    set want south
    if {$x < $centre_x0 || $x > $centre_x1} {
      fail "$name is not under the centre column"
    }
  } else {
    set want west
  }
  if {$edge ne $want} {
    fail "$name is on the $edge edge, expected $want"
  }
}

# ROUTING LAYERS
# Signals on M2 to M7 in the generated platform, and no signal shape above M7.
set settings [exec cat $::env(TECH_DIR)/config.mk $::env(TECH_DIR)/fastroute.tcl]
foreach pattern {{MIN_ROUTING_LAYER\s*=\s*M2} {MAX_ROUTING_LAYER\s*=\s*M7} {-signal M2-M7} {-clock M4-M7}} {
  if {![regexp -- $pattern $settings]} {
    fail "routing layer setting '$pattern' not found in $::env(TECH_DIR)"
  }
}
set top_routing [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        fail "[$bterm getName] has a pin above M7"
      }
    }
  }
}
# SCAN CHAINS
# Followed from scan_in through buffers and inverters, SI to QN, to scan_out.
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops $inst 0
    }
  }
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
      set next ""
      foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set next done
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq "done" || $next eq ""} {
        break
      }
      if {![dict exists $scan_flops $next] || [dict get $scan_flops $next] != 0} {
        fail "chain $chain passes [$next getName] twice or through a flop of no chain"
        break
      }
      dict set scan_flops $next [expr {$chain + 1}]
      dict set domains [lindex [upstream [[$next findITerm CLK] getNet]] 1] 1
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$next ne "done"} {
      fail "chain $chain does not reach scan_out\[$chain\] (stopped after $length flops)"
    }
    set want [expr {$chain == 7 ? "clk_mac" : "clk"}]
    if {[dict keys $domains] ne [list $want]} {
      fail "chain $chain holds registers of [dict keys $domains], expected $want only"
    }
    if {$last ne ""} {
      lassign [upstream [[$last findITerm D] getNet]] kind source
      set first_stage [expr {$kind eq "port" && $source in {rst_n mac_rst_n}}]
      if {$kind eq "inst" && [dict exists $scan_flops $source]} {
        set source_clock [lindex [upstream [[$source findITerm CLK] getNet]] 1]
        set first_stage [expr {$source_clock ne $want}]
      }
      if {$first_stage} {
        fail "chain $chain ends on [$last getName], a first synchronizer stage"
      }
    }
    lappend lengths $length
    puts "check_floorplan: chain $chain has $length flops"
  }
  set clk_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
    fail "chains 0 to 6 are uneven: $clk_lengths"
  }
  set missing 0
  dict for {inst chain} $scan_flops {
    if {$chain == 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing scan flops are on no chain"
  }
}

# SCAN ENABLE
# scan_en drives every scan flop's SE and every clock gate's SE.
set enables 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  incr enables
  if {[upstream [[$inst findITerm SE] getNet]] ne {port scan_en}} {
    fail "SE of [$inst getName] is not driven from scan_en"
  }
}
puts "check_floorplan: $enables scan enables from scan_en"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS ($stage)"
