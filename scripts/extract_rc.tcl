set out_dir [file normalize $::env(RC_DIR)]
set rules [file normalize $::env(RCX_RULES)]
file mkdir $out_dir
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTED LENGTH PER LAYER
# The wires are walked before extraction, because extract_parasitics drops
# the router's patches from the database.
set routing_layers {}
set cut_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  switch [$layer getType] {
    ROUTING { lappend routing_layers [$layer getName] }
    CUT { lappend cut_layers [$layer getName] }
  }
}

set table [open $out_dir/net_layers.tsv w]
puts $table [join [concat net type $routing_layers $cut_layers] \t]
set decoder [odb::dbWireDecoder]
set walked 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [dict create]
  set vias [dict create]
  set previous {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$previous ne ""} {
        dict incr length $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      foreach box [[$decoder getVia] getBoxes] {
        set cut [$box getTechLayer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
          dict incr vias [$cut getName]
          break
        }
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        set cut [$box getTechLayer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
          dict incr vias [$cut getName]
          break
        }
      }
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  set row [list [$net getName] $type]
  foreach layer $routing_layers {
    lappend row [format %.4f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / double($dbu)}]]
  }
  foreach cut $cut_layers {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $table [join $row \t]
  incr walked
}
close $table
puts "extract_rc: $walked routed nets written to $out_dir/net_layers.tsv"

# EXTRACTION
# OpenRCX leaves its capacitance summary in the working folder.
# The kit's cut resistances replace the fitted ones that the database
# carries, as in sign-off's extraction (flow/make_tech.sh).
source [file normalize $::env(CUT_RC)]
cd $out_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/extracted.spef
puts "extract_rc: wrote $out_dir/extracted.spef"
