# CLOCK TREE
# SLVT tree buffers: the builder pads the free registers' tree to match the
# clock gates and their subtrees, so every buffer level counts twice, and
# the faster cells take about 40 ps off the insertion delay at the slow
# corner and 20 ps off the spread.
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_GATE_FANOUT      = 32
# Trunk non-default rule only: the spaced rule on the leaf nets made their
# extraction 23% below the estimate (runs/correlation.rst).
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -apply_ndr root_only
# An ICGx3 drove the SRAM clock pin (25 fF) at 54 to 66 ps at TT in F5's
# routed block. The ICGx8DC reads 22 to 33 ps at the tree stage.
export CTS_SRAM_GATE        = ICGx8DC_ASAP7_75t_L
export PRE_CTS_TCL          = $(FLOW_DIR)/cts.tcl

# TRUNK
# Buffers every CTS_TRUNK_STEP um from the west pin to the centre root and
# out to the four taps, with the builder's trees under the taps. A step of 0
# leaves the whole tree to the builder, which buffers the west pin's net to
# a root at the centre itself. The own trunk left the gated branches
# unbalanced (runs/cts_round3.rst), so it is off.
export CTS_TRUNK_BUFFER     = BUFx12_ASAP7_75t_L
export CTS_TRUNK_STEP       = 0

# TRIM AFTER THE TREE
# Register groups outside the window around the median at the slow corner
# are moved. SRAMs are clocked CTS_SRAM_EARLY ps ahead of their channel at
# the fast corner, within CTS_SKEW_LIMIT of the latest register. The limit
# keeps 14 ps of the 80 ps skew budget for routing (doc/plan.rst).
export CTS_TRIM_BUFFER       = BUFx4_ASAP7_75t_L
export CTS_TRIM_EARLY        = 15
export CTS_TRIM_LATE         = 15
export CTS_SRAM_EARLY        = 20
export CTS_SKEW_LIMIT        = 66
# Late leaf groups at the west end found no earlier tap within 30 um (C5).
export CTS_TAP_DISTANCE      = 60
export CTS_SRAM_TAP_DISTANCE = 100
# Each SRAM pass tries one tap an SRAM, and a tap that misses costs a pass.
export CTS_SRAM_PASSES       = 8
export CTS_TAP_WIRE_SLOW     = 0.31
export CTS_TAP_WIRE_FAST     = 0.19
# A trim move that takes a register or SRAM pin of its new net over
# CTS_CLONE_SLEW in the clock-wire estimate goes back. The sink moves of
# flow/cts_sinks.tcl still judge every pin against CTS_CLOCK_SLEW in the
# signal-wire estimate.
export CTS_CLOCK_SLEW        = 50
# Splitting the long leaf nets chained buffers on scattered registers and
# spread the tree to 219 ps (runs/cts_round4.rst), so it is off.
export CTS_SPLIT_BUFFER      = BUFx8_ASAP7_75t_SL
export CTS_SPLIT_SPAN        = 0
# Sinks of a long leaf net over the slew limit move to a nearby leaf net of
# equal latency instead (flow/cts_sinks.tcl). A distance of 0 turns it off.
export CTS_SINK_SPAN         = 60
export CTS_SINK_DISTANCE     = 40
export CTS_SINK_TOLERANCE    = 20

# LEAF DRIVER CLONES
# The placement estimate times the leaf clock nets with the signal wire, and
# set_wire_rc -clock does not reach them. Clock slew is judged with a clock
# wire in its place, fitted on run F5's routed clock pins at the typical
# corner (scripts/fit_clock_wire.py, runs/clock_slew.rst). Every F5 pin that
# this estimate put under CTS_CLOCK_SLEW_TYPICAL routed at 55 ps or less, 5 ps
# inside sign-off's 60 ps. make cts-slew holds every clk and clk_mac pin to
# it before detailed routing. Inside the stage only the slow and fast
# corners are loaded, so leaf nets are split against CTS_CLONE_SLEW at the
# slow corner, before the trim and again after it. No pin is faster at SS
# than at TT, and 2 ps are kept for the legalisation after hold repair. F6
# split at 46 ps, 1.15 times the target, and left u_decoder.ru_wr_last[7] on
# a wire-bound net at 40.8 ps at TT, so make cts-slew stopped it.
export CTS_CLOCK_WIRE_RES     = 0.030
export CTS_CLOCK_WIRE_CAP     = 0.210
export CTS_CLOCK_SLEW_TYPICAL = 40
export CTS_CLONE_SLEW         = 38
export CTS_CLONE_PASSES       = 6

# SCAN ORDER AFTER THE TREE
# A hop whose estimated hold slack falls CTS_SCAN_TOLERANCE ps short costs
# CTS_SCAN_PENALTY um of chain wire per ps.
export CTS_SCAN_DERATE       = 0.1
export CTS_SCAN_TOLERANCE    = 6
export CTS_SCAN_PENALTY      = 1.5
export CTS_SCAN_BIN          = 10

# REPAIR AFTER THE TREE
# The port budgets count from the built tree, so the stock repair inside the
# stage is skipped and the hook repairs once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CTS_FUNC_SDC           = $(SOUNDER_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 10
# The clock's 8 ps of hold uncertainty and 15 ps more at the SRAM inputs.
export CTS_SRAM_HOLD_UNCERTAINTY = 23
