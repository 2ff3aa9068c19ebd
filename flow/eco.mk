.PHONY: eco check-wires check-wires-bad

# ECO AFTER DETAILED ROUTE
# The ECO reads 5_3_fillcell.odb, which only the route stage writes, and
# leaves its database in 5_route.odb for the final stage. A rerun therefore
# starts again from the router's database, never from an earlier ECO.
ECO_SCRIPTS = flow/eco.tcl flow/eco_apply.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/check_wires.tcl
ECO_CELLS = $(wildcard flow/cells/*.txt)
ECO_INPUTS = $(RESULTS)/5_3_fillcell.odb $(REPORTS)/5_route_drc.rpt flow/config.mk flow/eco.mk $(ECO_SCRIPTS) $(ECO_CELLS) constraints \
	$(TECH_DIR)/cut_rc.tcl

# Setup is repaired to zero slack by Vt swaps alone (flow/eco.tcl). The
# ECO's extraction takes sign-off's rules and cut resistances, so the SRAM
# spread of 75 ps leaves 5 ps of the 80 ps target for the rest of the
# difference between the two timings (0.3 ps on F13's layout). Every clock
# buffer that the ECO slows is one that the global-route estimate does not
# see, so it slows no more than the target needs.
ECO_SETTINGS = NUM_CORES=8 ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_SETUP_MARGIN=0 ECO_HOLD_SETUP_ROOM=30 \
	ECO_SRAM_SPREAD=75 ECO_SRAM_HOLD=5

# ORFS's run target starts openroad without the time wrapper of its stages,
# so we hand it an OPENROAD_CMD behind TIME_CMD. Each ECO log then ends on
# the elapsed-time line that make stage-times reads.
ECO_RUN = $(ORFS) $(ECO_SETTINGS) 'OPENROAD_CMD=$$(TIME_CMD) $$(OPENROAD_EXE) -exit $$(OPENROAD_ARGS)'

eco: route
	$(call stage,eco,$(ECO_INPUTS), \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_choose run && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb)

# WIRES
# Every signal net with two or more pins has a wire in the final database.
WIRES_DB ?= $(RESULTS)/6_final.odb

check-wires:
	CHECK_WIRES_DB=$(WIRES_DB) openroad -no_splash -exit flow/check_wires.tcl

$(RUN_DIR)/bad/wires_bad.odb: $(WIRES_DB) tests/cases/cut_wires.tcl
	mkdir -p $(dir $@)
	DB=$< BAD_DB=$@ openroad -no_splash -exit tests/cases/cut_wires.tcl > $(RUN_DIR)/bad/wires_bad.log 2>&1

check-wires-bad: $(RUN_DIR)/bad/wires_bad.odb
	CHECK_WIRES_DB=$< scripts/expect_fail.sh check-wires-bad 'has no wire' -- \
	  openroad -no_splash -exit flow/check_wires.tcl
