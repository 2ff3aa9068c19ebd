# CLOCK WIRES
set_wire_rc -clock -layer M5

# CLOCK GATES
if {$::env(CTS_GATE_FANOUT) > 0} {
  source $::env(FLOW_DIR)/cts_gates.tcl
}
