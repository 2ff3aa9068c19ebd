read_db $::env(DB)
set block [ord::get_db_block]

# The leaf's sink is moved behind four delay cells on its clock net.
set name [string map {[ \\[ ] \\]} $::env(LEAF)]
set sink [$block findInst $name]
if {$sink eq "NULL"} {
  error "no instance $name"
}
set clock_pin [$sink findITerm $::env(LEAF_PIN)]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$sink getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $master "leaf_delay_$stage"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "leaf_clock_$stage"]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net

write_db $::env(BAD_DB)
