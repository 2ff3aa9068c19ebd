# CLOCK GATE CLONES
# A gate over more than CTS_GATE_FANOUT registers is split into clones, each
# placed at the centre of its own share. The subtree below each clock pin is
# then shallower, and its delay counts as skew on the paths into the enable.
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set xs {}
  set ys {}
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
    lappend points [list $iterm $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $index $points] { lappend sorted [lindex $point 0] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

set gate_limit $::env(CTS_GATE_FANOUT)
set block [ord::get_db_block]
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICGx* [$master getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $gate} { lappend sinks $iterm }
    }
  }
  if {[llength $sinks] <= $gate_limit} continue

  set groups [split_by_location $sinks $gate_limit]
  foreach group [lrange $groups 1 end] {
    incr clones
    set clone [odb::dbInst_create $block $master "[$gate getName]_clone$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$clones"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setOrient [$gate getOrient]
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }

  # The original gate moves to the centre of the share it keeps.
  set sum_x 0
  set sum_y 0
  foreach iterm [lindex $groups 0] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "cts_gates: $clones clock gate clones, at most $gate_limit registers each"
global_connect

# SRAM GATES
# An ICGx1 that drives an SRAM clock pin (25 fF) on its own slows by 2.2
# from the fast corner to the slow one, where the tree slows by 1.6, so the
# SRAM offset set at the fast corner shrank at the slow corner. A larger
# gate scales with the tree and keeps the pin's edge sharp (CTS_SRAM_GATE).
set sram_gate [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "cts_gates: [$inst getName] is not clocked by a clock gate"
  }
  [$gate getInst] swapMaster $sram_gate
}
