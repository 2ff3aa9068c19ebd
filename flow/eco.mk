.PHONY: eco

# ECO AFTER DETAILED ROUTE
# The ECO reads 5_3_fillcell.odb, which only the route stage writes, and
# leaves its database in 5_route.odb for the final stage. A rerun therefore
# starts again from the router's database, never from an earlier ECO.
ECO_INPUTS = $(RESULTS)/5_3_fillcell.odb flow/config.mk flow/eco.mk flow/eco.tcl flow/eco_extract.tcl constraints

# Setup is repaired to zero slack by Vt swaps alone (flow/eco.tcl).
ECO_SETTINGS = NUM_CORES=8 ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_SETUP_MARGIN=0

eco: route
	$(call stage,eco,$(ECO_INPUTS), \
	  $(ORFS) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run && \
	  $(ORFS) $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb)
