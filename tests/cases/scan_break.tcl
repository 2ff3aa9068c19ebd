read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Next scan flop after a net, through any buffers on the way.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flop {block chain stage} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 0} {$count <= $stage} {incr count} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# BREAKS
# Chain 3 loses the SI of its tenth flop. Chain 5 keeps its path, but its
# twentieth flop has SE tied low, so only the simulation can see it.
set broken [chain_flop $block 3 9]
[$broken findITerm SI] disconnect
puts "scan_break: SI of [$broken getName] on chain 3 is open"

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_break_tie]
set low [odb::dbNet_create $block scan_break_low]
[$tie findITerm L] connect $low
set tied [chain_flop $block 5 19]
[$tied findITerm SE] disconnect
[$tied findITerm SE] connect $low
puts "scan_break: SE of [$tied getName] on chain 5 is tied low"

write_db $::env(BAD_DB)
