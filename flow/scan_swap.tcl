# SCAN FLOPS
# Every flop is a DFFHQN after synthesis. Each is replaced by the SDFH of the
# same size and Vt, which keeps D, CLK and QN. SI is left open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^ICGx} $master_name]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en} {
      $enable disconnect
      $enable connect $scan_en
    }
    continue
  }

  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![regexp {^SDFH} $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$flavour] $name]
  $scan_flop setLocation $x $y
  $scan_flop setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
