# CLOCK TREE
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_GATE_FANOUT      = 32
export PRE_CTS_TCL          = $(FLOW_DIR)/cts.tcl

# REPAIR AFTER THE TREE
# The port budgets count from the built tree, so the stock repair inside the
# stage is skipped and the hook repairs once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CTS_FUNC_SDC           = $(SOUNDER_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 10
