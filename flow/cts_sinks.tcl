# SCATTERED SINKS
# The builder clusters some scattered registers onto one leaf net, whose far
# end then sees a slow edge. Each sink of a leaf net over CTS_CLOCK_SLEW ps
# that spans more than CTS_SINK_SPAN um moves, farthest first, to the
# nearest leaf net of the same clock domain whose driver lies within
# CTS_SINK_DISTANCE um and whose driver's latency at the slow corner is
# within CTS_SINK_TOLERANCE ps of the long net's driver. A move that takes
# the other net over the slew limit goes back. No buffer is added, and the
# trim that follows corrects the latency of the groups.

# Leaf nets of the clk tree with the gate above them ("" for none), their
# driver's place and latency in ps at the slow corner.
proc leaf_taps {} {
  set taps {}
  set front [list [list [[[ord::get_db_block] findBTerm clk] getNet] ""]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net domain
      foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst findITerm Y]
          set below $domain
        } elseif {[string match ICG* $master]} {
          set output [$inst findITerm GCLK]
          set below $inst
        } else {
          continue
        }
        set out_net [$output getNet]
        if {$out_net eq "NULL"} continue
        lappend next [list $out_net $below]
        # A leaf net without a clk arrival (an unused clone) is no tap.
        if {[string match BUF* $master] && [leaf_net $out_net] && ![catch {pin_latency $output slow} latency]} {
          lassign [$inst getLocation] x y
          dict set taps $out_net [list $below $x $y $latency]
        }
      }
    }
    set front $next
  }
  return $taps
}

proc sink_distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  return [expr {double(abs($sink_x - $x) + abs($sink_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {$::env(CTS_SINK_DISTANCE) > 0} {
  estimate_parasitics -placement
  # The arrival search must run once over the whole tree before single pins
  # are read.
  ::clock_arrival::latencies
  set taps [leaf_taps]
  set moved 0
  set returned 0
  set long 0
  dict for {net tap} $taps {
    lassign $tap domain driver_x driver_y driver_latency
    if {[net_span $net] <= $::env(CTS_SINK_SPAN) || [net_slew $net] <= $::env(CTS_CLOCK_SLEW)} continue
    incr long
    set sinks {}
    foreach iterm [clock_sinks $net] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      lappend sinks [list [sink_distance $iterm $driver_x $driver_y] $iterm]
    }
    foreach sink [lsort -real -decreasing -index 0 $sinks] {
      if {[net_slew $net] <= $::env(CTS_CLOCK_SLEW)} break
      set iterm [lindex $sink 1]
      set best ""
      set best_distance $::env(CTS_SINK_DISTANCE)
      dict for {other other_tap} $taps {
        lassign $other_tap other_domain x y other_latency
        if {$other eq $net || $other_domain ne $domain} continue
        if {abs($other_latency - $driver_latency) > $::env(CTS_SINK_TOLERANCE)} continue
        set distance [sink_distance $iterm $x $y]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      estimate_parasitics -placement
      if {[net_slew $best] > $::env(CTS_CLOCK_SLEW)} {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        incr returned
      } else {
        incr moved
      }
    }
  }
  puts "cts_sinks: [dict size $taps] leaf nets, $long long, $moved sinks moved to a nearer leaf net, $returned moved back"
}
