# LIBRARIES
set corner $::env(CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  puts "$script_name: FAIL corner '$corner' is not slow, typical or fast"
  exit 1
}
set process [dict get $processes $corner]

# A SPEF that is named must be there. Only a run without SPEF in its
# environment, such as a bad case on the clock tree's database, estimates.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {[info exists ::env(SPEF)] && ![file isfile $spef]} {
  puts "$script_name: FAIL SPEF '$spef' is missing"
  exit 1
}

source $::env(TECH_DIR)/liberty_suppressions.tcl
set lib_dir $::env(TECH_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                 OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                 SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# DESIGN AND PARASITICS
read_db $::env(DB)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(TECH_DIR)/setRC.tcl
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guided 1
      break
    }
  }
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

# CONSTRAINTS
# The SDC places its port delays against the mean clock arrival, so it is
# read once the parasitics are there. The SPEF is read a second time because
# the set_load in the SDC is timed wrongly until then.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}
puts "$script_name: [file tail $::env(DB)], corner $corner ($process), $parasitics"
