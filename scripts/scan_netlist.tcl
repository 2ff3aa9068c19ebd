read_db $::env(DB)

# Taps, fillers and decaps have no signal pins, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
puts "scan_netlist: removed masters $physical"

write_verilog -remove_cells $physical $::env(NETLIST)
