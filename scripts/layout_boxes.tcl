# Writes the die, macros and standard cells of a database as boxes in um,
# one per line, for scripts/layout_picture.py.
read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr {1.0 * [$block getDbUnitsPerMicron]}]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
close $out
