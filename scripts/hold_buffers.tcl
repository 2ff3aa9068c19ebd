# HOLD CELLS BY WHAT THEY SERVE
# Each cell that hold repair inserted (named hold*) is counted by the
# source it delays (an input port, or a logic driver) and the pins that it
# reaches through other hold cells: SRAM inputs, scan inputs or logic.
read_db $::env(DB)
set block [ord::get_db_block]

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc hold_loads {inst} {
  set loads {}
  set net [pin_net $inst 1]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend loads {*}[hold_loads $load]
    } elseif {[string match fakeram* [[$load getMaster] getName]]} {
      lappend loads sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads scan
    } else {
      lappend loads logic
    }
  }
  if {[llength [$net getBTerms]] > 0} { lappend loads port }
  return $loads
}

# An input port reached back through buffers, or none.
proc source_port {inst} {
  set net [pin_net $inst 0]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [regsub {\[.*} [$bterm getName] {}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {![regexp {^(BUFx|HB)} [[$cell getMaster] getName]]} { return "" }
    set net [pin_net $cell 0]
  }
  return ""
}

set groups [dict create]
set masters [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  set port [source_port $inst]
  set kinds [lsort -unique [hold_loads $inst]]
  if {$port ne ""} {
    set group "input port $port"
  } else {
    set group [dict get {sram "SRAM inputs" scan "scan hops" logic "register to register" port "output port"} \
      [expr {[llength $kinds] == 1 ? $kinds : "logic"}]]
    if {[llength $kinds] > 1} { set group "mixed [join $kinds +]" }
  }
  dict incr groups $group
}
set total [tcl::mathop::+ 0 {*}[dict values $masters]]
puts [format "hold_buffers: %d hold cells, %.1f um2, in [file tail $::env(DB)]" $total $area]
dict for {master count} $masters { puts "hold_buffers:   $master $count" }
dict for {group count} [lsort -stride 2 -index 0 $groups] { puts "hold_buffers: $group $count" }
