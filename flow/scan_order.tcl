# SCAN CHAINS AS STITCHED
# Each chain is followed from its scan_in port, through buffers, from one
# scan input to the next flop's QN.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "scan_order: chain $chain branches after [llength $order] flops" }
    lappend order [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last_net [[[lindex $order end] findITerm QN] getNet]
  if {$out_net ne $last_net && [lsearch -exact [upstream_nets $out_net] $last_net] < 0} {
    error "scan_order: chain $chain does not reach scan_out\[$chain\]"
  }
  return $order
}

proc upstream_nets {net} {
  set found {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend found $net
  }
  return $found
}

# CLOCK PATHS
# The nets from the clock port down to each flop's clock pin, and the
# latency in ps at the fast corner of each net and each flop.
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength $path] > 100} { error "scan_order: the clock path of [$inst getName] loops" }
    set path [linsert $path 0 $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$cell findITerm $input]
    if {$iterm eq "NULL"} break
    set net [$iterm getNet]
  }
  return $path
}

proc net_latency {net} {
  global net_latencies
  if {![dict exists $net_latencies $net]} {
    set driver [$net getFirstOutput]
    set latency 0.0
    if {$driver ne "NULL"} {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict for {clock corners} $found { set latency [expr {[dict get $corners fast] * 1e12}] }
    }
    dict set net_latencies $net $latency
  }
  return [dict get $net_latencies $net]
}

# HOP COST
# The hold slack of a hop falls with the capture flop's lateness and with
# the clock path below the common net, which is derated and not shared.
# CTS_SCAN_DERATE (ps per ps of that path) and CTS_SCAN_TOLERANCE are fitted
# to the hold buffers of a repaired tree, about one buffer for 10 ps of excess.
proc hop_excess {from to} {
  global flop_path flop_latency
  set a [dict get $flop_path $from]
  set b [dict get $flop_path $to]
  set common 0
  while {$common < [llength $a] && $common < [llength $b] && [lindex $a $common] eq [lindex $b $common]} {
    incr common
  }
  set split [expr {$common > 0 ? [net_latency [lindex $a [expr {$common - 1}]]] : 0.0}]
  set late [dict get $flop_latency $to]
  set early [dict get $flop_latency $from]
  set excess [expr {$late - $early + $::env(CTS_SCAN_DERATE) * ($late + $early - 2 * $split) - $::env(CTS_SCAN_TOLERANCE)}]
  return [expr {max(0.0, $excess)}]
}

proc wire_length {order} {
  global flop_xy
  set total 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [dict get $flop_xy $from] x1 y1
    lassign [dict get $flop_xy $to] x2 y2
    set total [expr {$total + abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  return $total
}

proc excess_hops {order} {
  set count 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[hop_excess $from $to] > 0} { incr count }
  }
  return $count
}

# ORDER
# Each next flop is the cheapest from the last one, looked up in square bins
# of CTS_SCAN_BIN um around it, so that most hops stay on one leaf net or go
# to an earlier clocked flop nearby. The first and last flops stay in place.
proc reorder {chain_flops} {
  global flop_xy
  set bin $::env(CTS_SCAN_BIN)
  set bins {}
  foreach flop [lrange $chain_flops 1 end-1] {
    lassign [dict get $flop_xy $flop] x y
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $flop
  }
  set left [expr {[llength $chain_flops] - 2}]
  set last [lindex $chain_flops 0]
  set order [list $last]
  while {$left > 0} {
    lassign [dict get $flop_xy $last] x y
    set column [expr {int($x / $bin)}]
    set row [expr {int($y / $bin)}]
    set best ""
    set best_cost ""
    for {set ring 0} {$best eq "" || ($ring - 1) * $bin < $best_cost} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$i $j"]} continue
          foreach flop [dict get $bins "$i $j"] {
            lassign [dict get $flop_xy $flop] x2 y2
            set cost [expr {abs($x2 - $x) + abs($y2 - $y)}]
            if {$best ne "" && $cost >= $best_cost} continue
            set cost [expr {$cost + $::env(CTS_SCAN_PENALTY) * [hop_excess $last $flop]}]
            if {$best eq "" || $cost < $best_cost} {
              set best $flop
              set best_cost $cost
            }
          }
        }
      }
    }
    lassign [dict get $flop_xy $best] x2 y2
    set key "[expr {int($x2 / $bin)}] [expr {int($y2 / $bin)}]"
    set members [dict get $bins $key]
    set index [lsearch -exact $members $best]
    dict set bins $key [lreplace $members $index $index]
    set last $best
    lappend order $best
    incr left -1
  }
  lappend order [lindex $chain_flops end]
  return $order
}

# RESTITCHING
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max
set latencies [::clock_arrival::latencies]
set ::net_latencies {}
set ::flop_path {}
set ::flop_latency {}
set ::flop_xy {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set ::flop_latency $inst [expr {[dict get $corners fast] * 1e12}]
  }
}

set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set old_order [trace_chain $block $chain]
  foreach inst $old_order {
    set box [$inst getBBox]
    dict set ::flop_xy $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set ::flop_path $inst [clock_path $inst]
    if {![dict exists $::flop_latency $inst]} { error "scan_order: [$inst getName] has no clock latency" }
  }
  set new_order [reorder $old_order]
  if {[llength $new_order] != [llength $old_order] || [lsort $new_order] ne [lsort $old_order]} {
    error "scan_order: chain $chain lost flops in reordering"
  }

  set old_nets {}
  foreach from [lrange $new_order 0 end-1] to [lrange $new_order 1 end] {
    set shift_in [$to findITerm SI]
    set net [[$from findITerm QN] getNet]
    if {[$shift_in getNet] eq $net} continue
    lappend old_nets [$shift_in getNet]
    $shift_in disconnect
    $shift_in connect $net
  }
  foreach net $old_nets {
    remove_idle_buffers $net
  }
  if {[trace_chain $block $chain] ne $new_order} {
    error "scan_order: chain $chain does not read back as stitched"
  }
  puts [format "scan_order: chain %d, %d flops, wire %.0f to %.0f um, hops over the hold estimate %d to %d" \
    $chain [llength $new_order] [wire_length $old_order] [wire_length $new_order] \
    [excess_hops $old_order] [excess_hops $new_order]]
  incr chain
}
