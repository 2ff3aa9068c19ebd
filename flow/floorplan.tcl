source $::env(FLOW_DIR)/sram_map.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# SRAM ROW
# Slices 0 and 1 start at the west edge of the core and slices 2 and 3 end at
# its east edge, which leaves the centre column between them. In each bank the
# pair-0 SRAM is mirrored so that both pin edges face the channel.
set master [[lindex [sram_instances] 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 8.1
set bank_pitch [expr {ceil((2 * $sram_width + $channel) / $site_width - 1e-6) * $site_width}]
set back_gap [expr {$bank_pitch - 2 * $sram_width - $channel}]
set slice_width [expr {2 * $bank_pitch}]
set west_end [expr {$core_x0 + 2 * $slice_width - $back_gap}]
set east_start [expr {$core_x1 - 2 * $slice_width + $back_gap}]
set band_y0 [expr {$core_y0 + $sram_height}]

set slice_x {}
foreach chain {0 1 2 3} {
  if {$chain < 2} {
    lappend slice_x [expr {$core_x0 + $chain * $slice_width}]
  } else {
    lappend slice_x [expr {$core_x1 - (4 - $chain) * $slice_width + $back_gap}]
  }
}

foreach inst [sram_instances] {
  lassign [sram_index $inst] chain pair bank
  set x [expr {[lindex $slice_x $chain] + $bank * $bank_pitch + $pair * ($sram_width + $channel)}]
  set orient [expr {$pair == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $core_y0] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# BLOCKAGES
# Backs of neighbouring banks are a fraction of a site apart. A hard blockage
# over each seam keeps the placer out of the sliver.
set seams {}
foreach chain {0 1 2 3} {
  lappend seams [expr {[lindex $slice_x $chain] + $bank_pitch}]
}
lappend seams [lindex $slice_x 1] [lindex $slice_x 3]
foreach seam_x $seams {
  set xl [expr {round(($seam_x - $back_gap) * $dbu)}]
  set xh [expr {round($seam_x * $dbu)}]
  odb::dbBlockage_create $block $xl [expr {round($core_y0 * $dbu)}] $xh [expr {round($band_y0 * $dbu)}]
}

# PINS
# Pins sit on tracks of M4 (west edge) and M5 (north and south edges).
proc on_track {value} {
  return [format %.3f [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]]
}

proc spread_pins {names edge from to} {
  set die_y1 [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [on_track [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.3 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_y1] -pin_size {0.024 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.3} -force_to_die_boundary }
    }
    incr index
  }
}

proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Clocks, resets and scan at the west end, above the SRAM row.
set west_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_pins scan_en rst_n clk clk_mac mac_rst_n
spread_pins $west_pins west $band_y0 $core_y1

# Each chain's tone lane over its own slice, tone control over the centre.
for {set chain 0} {$chain < 4} {incr chain} {
  set x0 [lindex $slice_x $chain]
  spread_pins [bus tone_data [expr {24 * $chain}] [expr {24 * $chain + 23}]] north $x0 [expr {$x0 + $slice_width - $back_gap}]
}
set middle [expr {($west_end + $east_start) / 2}]
spread_pins {tone_config tone_first tone_valid} north [expr {$middle - 3}] [expr {$middle + 3}]

# Records at the south centre.
spread_pins [concat [bus rec_data 0 15] rec_valid rec_ready [bus rec_data 16 31]] south $west_end $east_start

puts [format "floorplan: core %.2f x %.2f um, SRAM %.2f x %.2f um, channel %.3f um, back gap %.3f um, centre column %.2f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $sram_width $sram_height \
  [expr {$bank_pitch - 2 * $sram_width - $back_gap}] $back_gap [expr {$east_start - $west_end}]]
