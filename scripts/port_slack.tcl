set script_name port_slack
source [file dirname [info script]]/load_corner.tcl

# PORT GROUPS
# Worst slack of the paths that start or end at each group of ports, setup
# at the corner's late side and hold at its early side. The scan ports are
# timed in shift mode only.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  set groups {
    scan_in    {in  {scan_in*}}
    scan_out   {out {scan_out*}}
  }
} else {
  set groups {
    tone_in    {in  {tone_*}}
    rec_ready  {in  {rec_ready}}
    rec_out    {out {rec_valid rec_data*}}
  }
}

foreach {name group} $groups {
  lassign $group direction patterns
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "${direction}put"} {
        lappend ports $port
      }
    }
  }
  if {[llength $ports] == 0} {
    puts "$script_name: FAIL no $direction port matches $patterns"
    exit 1
  }
  foreach check {max min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $check -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "$script_name: $corner $name [expr {$check eq "max" ? "setup" : "hold"}] no constrained path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%s: %s %s %s %+.1f ps, %s to %s, %d ports" $script_name $corner $name \
            [expr {$check eq "max" ? "setup" : "hold"}] $slack $start $end [llength $ports]]
  }
}
