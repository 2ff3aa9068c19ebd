# Counts the signal nets with two or more pins that have no routed wire.
proc check_wires {block} {
  set missing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      puts "check_wires: [$net getName] ($pins pins) has no wire"
      incr missing
    }
  }
  puts "check_wires: $missing signal nets without wires"
  return $missing
}

if {[info exists ::env(CHECK_WIRES_DB)]} {
  read_db $::env(CHECK_WIRES_DB)
  exit [expr {[check_wires [ord::get_db_block]] > 0}]
}
