read_db $::env(DB)
set block [ord::get_db_block]

# The register stays on its leaf net and moves DISTANCE um along the strip,
# away from its driver.
set name [string map {[ \\[ ] \\]} $::env(LEAF)]
set sink [$block findInst $name]
if {$sink eq "NULL"} {
  error "no instance $name"
}
set driver [[[$sink findITerm CLK] getNet] getFirstOutput]
lassign [$sink getLocation] x y
lassign [[$driver getInst] getLocation] driver_x driver_y
set step [expr {round($::env(DISTANCE) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
if {$x >= $driver_x && $x + $step < [$core xMax]} {
  set x [expr {$x + $step}]
} else {
  set x [expr {max([$core xMin], $x - $step)}]
}
$sink setLocation $x $y
write_db $::env(BAD_DB)
