# The stage prints its progress as it goes, not when a buffer fills.
fconfigure stdout -buffering line

# CLOCK GATES
if {$::env(CTS_GATE_FANOUT) > 0} {
  source $::env(FLOW_DIR)/cts_gates.tcl
}

# CLOCK TRUNK
if {$::env(CTS_TRUNK_STEP) > 0} {
  source $::env(FLOW_DIR)/sram_map.tcl
  source $::env(FLOW_DIR)/cts_trunk.tcl
}
