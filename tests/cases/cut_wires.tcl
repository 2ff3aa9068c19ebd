# Removes the wires of two signal nets from a routed database.
read_db $::env(DB)
set cut 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "cut_wires: [$net getName]"
    if {[incr cut] == 2} {
      break
    }
  }
}
write_db $::env(BAD_DB)
