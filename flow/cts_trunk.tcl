# CLOCK TRUNK
# clk enters at the west end. A chain of trunk buffers takes it along the
# middle of the logic band to a root at the centre of the core, and the root
# feeds two branches, east and west, that split again over the slices. The
# four tap nets are drawn alike, so every tap sees the same delay from the
# root. Each clk sink joins the tap of its quarter of the core, and the stock
# builder then grows one tree under each tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set sram_height [expr {[[[lindex [sram_instances] 0] getMaster] getHeight] / double($dbu)}]
set trunk_y [expr {([$core yMin] / double($dbu) + $sram_height + $core_y1) / 2}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set quarter [expr {($core_x1 - $core_x0) / 4}]
set ::trunk_count 0

proc trunk_buffer {input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set count [incr ::trunk_count]
  set inst [odb::dbInst_create $block $master clk_trunk_$count]
  set net [odb::dbNet_create $block clk_trunk_net_$count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A run of buffers from x0 to x1, one every CTS_TRUNK_STEP um at most,
# the last one at x1.
proc trunk_run {input x0 x1 y} {
  set span [expr {abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($span / $::env(CTS_TRUNK_STEP) - 1e-6)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set net [trunk_buffer $net [expr {$x0 + ($x1 - $x0) * $index / double($count)}] $y]
  }
  return $net
}

# TRUNK AND BRANCHES
set port_net [[$block findBTerm clk] getNet]
set old_sinks [$port_net getITerms]
set root [trunk_run $port_net $core_x0 $centre_x $trunk_y]
set taps {}
foreach side {-1 1} {
  set branch [trunk_run $root $centre_x [expr {$centre_x + $side * $quarter}] $trunk_y]
  foreach half {-1 1} {
    set tap_x [expr {$centre_x + $side * $quarter + $half * $quarter / 2}]
    lappend taps [list $tap_x [trunk_run $branch [expr {$centre_x + $side * $quarter}] $tap_x $trunk_y]]
  }
}

# SINKS BY QUARTER
set moved 0
foreach iterm $old_sinks {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
  set quarter_index [expr {min(3, max(0, int(($x - $core_x0) / $quarter)))}]
  set tap_net [lindex [lindex [lsort -real -index 0 $taps] $quarter_index] 1]
  $iterm disconnect
  $iterm connect $tap_net
  incr moved
}
puts [format "cts_trunk: %d trunk buffers, root at %.1f um, taps at %s, %d sinks moved" $::trunk_count $centre_x \
  [join [lmap tap [lsort -real -index 0 $taps] {format %.1f [lindex $tap 0]}] " "] $moved]

# TREES UNDER THE TAPS
# The builder grows a tree only under the nets that it is given, so every
# gated clock net goes on the list with the taps, and clk_mac with its own.
set tree_nets {}
foreach tap $taps { lappend tree_nets [[lindex $tap 1] getName] }
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
lappend tree_nets [[[$block findBTerm clk_mac] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "cts_trunk: [llength $tree_nets] nets given to the tree builder"
