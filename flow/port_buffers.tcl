# OUTPUT BUFFERS AT THEIR PINS
# The block's timing model ends each output arc at the port's driver and
# leaves out the wire from there to the pin, so a driver that the placer
# pulled towards its logic makes the model early. Each output's driver is
# moved to the core edge next to its pin, and detailed placement legalises
# it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} continue
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "port_buffers: $moved output drivers moved to their pins"

source $::env(FLOW_DIR)/global_connect.tcl
