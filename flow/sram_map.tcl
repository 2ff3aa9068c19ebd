# Estimate SRAMs by chain (slice), stream pair and bank. The RTL names them
# u_slice<c>.u_ram<p><h>.u_mem or alike, so the digits of the name are read
# in order and the rest is ignored.
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 16} {
    error "sram_instances: found [llength $found] fakeram_256x64, expected 16"
  }
  return $found
}

proc sram_index {inst} {
  set name [$inst getName]
  set digits [join [regexp -all -inline {[0-9]} $name] ""]
  if {![regexp {^([0-3])([01])([01])$} $digits -> chain pair bank]} {
    error "sram_index: cannot read chain, pair and bank from $name"
  }
  return [list $chain $pair $bank]
}
