set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check_flow: FAIL $message"
}

# DESIGN AND LIBRARIES
set lib_dir $::env(TECH_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(PLACED_DB)

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the SDC is counted while it is read.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  set origin [namespace origin $command]
  rename $origin ${origin}_unchecked
  proc $origin {args} [string map [list COMMAND $command ORIGIN $origin] {
    set found [ORIGIN_unchecked {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
  if {$origin ne "::$command"} {
    catch {rename ::$command ""}
    interp alias {} ::$command {} $origin
  }
}
read_sdc $::env(SDC)
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
source $::env(TECH_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  fail "check_setup reports unconstrained or unclocked paths"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, expected 16"
}
# Legality and the grid's reach to each cell wait for detailed placement.
set legalized [expr {![info exists ::env(LEGALIZED)] || $::env(LEGALIZED)}]
if {$legalized && [catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are unconnected"
}
foreach net [expr {$legalized ? {VDD VSS} : {}}] {
  if {[catch {check_power_grid -net $net} result]} {
    fail "check_power_grid $net: $result"
  }
}

if {[llength $failures] > 0} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: PASS"
