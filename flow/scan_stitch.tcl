source $::env(FLOW_DIR)/trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PRELIMINARY PLACEMENT
# The pins are fixed by the floorplan, so the flow skips this step's own
# placement. The chains need locations, and a quick one serves.
global_placement -density $::env(PLACE_DENSITY)

# DOMAINS
set flops {clk {} clk_mac {}}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [upstream [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port" || ![dict exists $flops $source]} {
      error "scan_stitch: [$inst getName] is clocked from $kind $source"
    }
    dict lappend flops $source $inst
  }
}

# A first synchronizer stage takes a reset pin or a register of the other clock.
proc first_stage {inst domain_of} {
  lassign [upstream [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n mac_rst_n}}]
  }
  if {$kind eq "inst" && [dict exists $domain_of $source]} {
    return [expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}]
  }
  return 0
}

set domain_of {}
dict for {clock insts} $flops {
  foreach inst $insts {
    dict set domain_of $inst $clock
  }
}

# CHAIN MEMBERSHIP
# Chain 7 holds every clk_mac register. Chains 0 to 6 share the clk registers
# in strips from west to east.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set by_x {}
foreach inst [dict get $flops clk] {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $total / 7}]
  set last [expr {($chain + 1) * $total / 7 - 1}]
  set members {}
  foreach entry [lrange $by_x $first $last] {
    lappend members [lindex $entry 1]
  }
  lappend chains $members
}
lappend chains [dict get $flops clk_mac]

# CHAIN ORDER
# Rows of 5.4 um, serpentine, so that consecutive flops are neighbours.
set row_height [expr {round(5.4 * $dbu)}]
set ordered_chains {}
foreach members $chains {
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # A chain must not end on a first synchronizer stage, so the last flop
  # that is none moves to the end.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [first_stage [lindex $order $last] $domain_of]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: a chain of [llength $order] flops holds only first synchronizer stages"
  }
  lappend ordered_chains [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# STITCHING
# SDFH has only QN, so every stage inverts the shifted data.
set chain 0
foreach order $ordered_chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set shift_net [$in_port getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $shift_net
  }

  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_chain${chain}_[llength $order]"]
      [$inst findITerm QN] connect $shift_net
    }
  }

  # The RTL ties scan_out low. The tie cell is removed once nothing else uses its net.
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $shift_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts "scan_stitch: chain $chain has [llength $order] flops"
  incr chain
}
