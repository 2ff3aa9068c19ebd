read_db $::env(DB)
set block [ord::get_db_block]
set table [open $::env(OUTPUT) w]

# GCELL GRID
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "rc_split: $::env(DB) has no gcell grid"
}
puts $table "grid_x\t[join [$grid getGridX] \t]"
puts $table "grid_y\t[join [$grid getGridY] \t]"
puts $table "die\t[[$block getDieArea] xMax]\t[[$block getDieArea] yMax]\t[$block getDbUnitsPerMicron]"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $table "layer\t[$layer getName]\t[$layer getPitch]\t[$layer getDirection]"
  }
}

# GCELL USAGE AND CAPACITY
# As the global router left them, in tracks. Blocked tracks count as used.
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  for {set row 0} {$row < $rows} {incr row} {
    set usage {}
    set capacity {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend usage [$grid getUsage $layer $column $row]
      lappend capacity [$grid getCapacity $layer $column $row]
    }
    puts $table "usage\t[$layer getName]\t$row\t[join $usage \t]"
    puts $table "capacity\t[$layer getName]\t$row\t[join $capacity \t]"
  }
}

# POWER SHAPES
# Straps and rails take tracks from signal wires, so they count in the
# density of their gcells.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts $table "s\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}

# NETS, GUIDES AND ROUTED WIRES
set decoder [odb::dbWireDecoder]
set guided 0
set routed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? 0 : 1}]
  puts $table "net\t[$net getName]\t$type\t$pins\t$rule"
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    incr guided
  }
  foreach guide $guides {
    set box [$guide getBox]
    puts $table "g\t[[$guide getLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set previous {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        puts $table "w\t[[$decoder getLayer] getName]\t[join $previous \t]\t[join $point \t]"
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
}
close $table
puts "rc_split: $guided nets with guides, $routed with routed wires, written to $::env(OUTPUT)"
