# DESIGN
export DESIGN_NAME     = sounder
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(SOUNDER_ROOT)/build/tech/asap7
export FLOW_DIR        = $(SOUNDER_ROOT)/flow
export VERILOG_FILES   = $(RTL_FILES)
export SDC_FILE        = $(SOUNDER_ROOT)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# Slow-corner Liberty, LVT first (flops and clock buffers), an empty adder
# map and no ABC pass inside synth: the stock mapping misses 1 GHz here.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# TIMING
# The flow times the functional mode. The SI setup and hold arcs of SDFH do
# not depend on SE in the Liberty, so the shift paths still get hold repair.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# STAGES
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
