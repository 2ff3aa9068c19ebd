SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

PYTHON  ?= $(or $(PYTHON_EXE),python3)
STAMP    = $(PYTHON) scripts/stamp.py
RUN_DIR  = build/flow
RESULTS  = $(RUN_DIR)/results/asap7/sounder/base
REPORTS  = $(RUN_DIR)/reports/asap7/sounder/base
STAMPS   = $(RUN_DIR)/stamps
TECH_DIR = build/tech/asap7

# Setup margin of a stage in ps, from flow/margins.txt
margin = $(shell awk '$$1 == "$(1)" { print $$2 }' flow/margins.txt)

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DONT_USE  := $(shell cat flow/cells/dont_use.txt)

# Runs repeat exactly at a fixed thread count. Trials beside a closure run
# take THREADS=4.
THREADS ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(RUN_DIR) \
	SOUNDER_ROOT=$(CURDIR) PLATFORM_DIR=$(CURDIR)/$(TECH_DIR) NUM_CORES=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)" \
	PLACE_SETUP_MARGIN=$(call margin,placement) CTS_SETUP_MARGIN=$(call margin,clock_tree)

# Runs a stage when the content of its inputs differs from its last run.
# $(1) stage, $(2) inputs, $(3) commands
define stage
	@if $(STAMP) check $(STAMPS)/$(1) "$(DONT_USE) $(RTL_FILES)" $(2); then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  { $(3); } || exit 1; \
	  $(STAMP) write $(STAMPS)/$(1) "$(DONT_USE) $(RTL_FILES)" $(2); \
	fi
endef

.PHONY: tech synth floorplan place global-place check-cells check-cells-bad check-floorplan check-floorplan-bad \
	check-flow check-flow-bad early cts cts-slew cts-slew-bad grt route final signoff check-cells-final clean-flow

# TECHNOLOGY
# Later stages follow the generated files, not the generator.
TECH_FILES = $(addprefix $(TECH_DIR)/,config.mk setRC.tcl fastroute.tcl make_tracks.tcl)

tech:
	$(call stage,tech,flow/make_tech.sh $(FLOW_HOME)/platforms/asap7/config.mk \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl flow/layer_rc.tcl, \
	  bash flow/make_tech.sh $(TECH_DIR))

# SYNTHESIS
SYNTH_INPUTS = $(TECH_FILES) $(RTL_FILES) flow/config.mk flow/cells/dont_use.txt scripts/module_stat.tcl

synth: tech
	$(call stage,synth,$(SYNTH_INPUTS), \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  STAT_LIBS="$$(ls $(TECH_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*) $(TECH_DIR)/lib/NLDM/fakeram_256x64.lib" \
	  RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)" STAT_REPORT=$(REPORTS)/synth_modules.txt \
	    yosys -q -c scripts/module_stat.tcl > $(RUN_DIR)/logs/module_stat.log 2>&1)
	$(PYTHON) scripts/check_cells.py $(RESULTS)/1_2_yosys.v

# FLOORPLAN
FLOORPLAN_INPUTS = $(TECH_FILES) $(RESULTS)/1_2_yosys.v flow/config.mk flow/floorplan.mk flow/floorplan.tcl flow/sram_map.tcl \
	flow/scan_swap.tcl flow/pdn.tcl constraints

# The constraints enter the database here, so that a change to them alone
# does not repeat synthesis.
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS), \
	  cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan)

# PLACEMENT
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk flow/place.mk flow/scan_stitch.tcl flow/trace.tcl \
	flow/global_connect.tcl flow/port_buffers.tcl flow/drive_limit.tcl flow/pre_resize.tcl flow/post_resize.tcl flow/post_place.tcl flow/margins.txt

place: floorplan
	$(call stage,place,$(PLACE_INPUTS), $(ORFS) do-place)
	$(PYTHON) scripts/check_cells.py $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-flow

# Global placement only, for CI: the same steps and checks, without
# resizing and detailed placement.
global-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/func.sdc TECH_DIR=$(TECH_DIR) LEGALIZED=0 \
	  openroad -no_splash -exit scripts/check_flow.tcl

# CHECKS
check-cells:
	$(PYTHON) scripts/check_cells.py $(RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/check_cells.py $(RESULTS)/3_place.odb

check-cells-bad:
	scripts/expect_fail.sh check-cells-bad 'dont-use list' 'SLVT share' -- \
	  $(PYTHON) scripts/check_cells.py tests/cases/cells_bad.v

CHECK_FLOORPLAN = env TECH_DIR=$(TECH_DIR) FLOW_DIR=flow openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan:
	STAGE=floorplan DB=$(RESULTS)/2_floorplan.odb $(CHECK_FLOORPLAN)
	STAGE=placed DB=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

BAD_DB = $(RUN_DIR)/bad/placed_bad.odb

$(BAD_DB): $(RESULTS)/3_place.odb tests/cases/damage_layout.tcl
	mkdir -p $(dir $@)
	PLACED_DB=$< BAD_DB=$@ openroad -no_splash -exit tests/cases/damage_layout.tcl > $(RUN_DIR)/bad/damage.log 2>&1

check-floorplan-bad: $(BAD_DB)
	STAGE=placed DB=$(BAD_DB) scripts/expect_fail.sh check-floorplan-bad \
	  'is R0, expected MY' 'tone_data\[0\] is on the south edge' 'does not reach scan_out' 'overlaps' -- \
	  $(CHECK_FLOORPLAN)

check-flow:
	PLACED_DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc TECH_DIR=$(TECH_DIR) \
	  openroad -no_splash -exit scripts/check_flow.tcl

check-flow-bad: $(BAD_DB)
	PLACED_DB=$(RESULTS)/3_place.odb SDC=tests/cases/flow_bad.sdc TECH_DIR=$(TECH_DIR) \
	  scripts/expect_fail.sh check-flow-bad 'matches nothing' 'unconstrained' -- \
	  openroad -no_splash -exit scripts/check_flow.tcl
	PLACED_DB=$(BAD_DB) SDC=constraints/func.sdc TECH_DIR=$(TECH_DIR) \
	  scripts/expect_fail.sh check-flow-bad 'is not fixed' 'overlaps' 'supply pins are unconnected' -- \
	  openroad -no_splash -exit scripts/check_flow.tcl

# SIGN-OFF BEFORE ROUTING
early: place
	signoff run signoff/sounder.toml --early $(RESULTS)/3_place.odb --out build/signoff/early -j 8

# CLOCK TREE
CTS_INPUTS = $(RESULTS)/3_place.odb flow/config.mk flow/cts.mk flow/cts.tcl flow/cts_gates.tcl flow/cts_trunk.tcl flow/sram_map.tcl flow/cts_split.tcl flow/cts_sinks.tcl flow/cts_clone.tcl flow/cts_skew.tcl flow/scan_order.tcl \
	flow/cts_repair.tcl flow/place.mk flow/drive_limit.tcl flow/cts_hold.tcl flow/cts_report.tcl flow/margins.txt constraints

cts: place
	$(call stage,cts,$(CTS_INPUTS), $(ORFS) do-cts)

# GLOBAL ROUTE
GRT_INPUTS = $(RESULTS)/4_cts.odb flow/config.mk flow/route.mk flow/margins.txt

grt: cts
	$(call stage,grt,$(GRT_INPUTS), $(ORFS) SETUP_SLACK_MARGIN=$(call margin,global_route) do-5_1_grt)

# CLOCK-PIN SLEW OF THE TREE
# Every clk and clk_mac pin must be under the tree stage's target at the
# typical corner before detailed routing starts. The slow and fast corners
# are reported against the same figure.
cts_setting    = $(shell awk '$$1 == "export" && $$2 == "$(1)" { print $$4 }' flow/cts.mk)
CTS_SLEW_DIR   = build/clock/tree
CTS_SLEW_TOOL  = env TECH_DIR=$(TECH_DIR) CTS_CLOCK_WIRE_RES=$(call cts_setting,CTS_CLOCK_WIRE_RES) \
	CTS_CLOCK_WIRE_CAP=$(call cts_setting,CTS_CLOCK_WIRE_CAP) TARGET_PS=$(call cts_setting,CTS_CLOCK_SLEW_TYPICAL) \
	openroad -no_splash -threads 2 -exit scripts/cts_slew.tcl
CTS_SLEW_DB   ?= $(RESULTS)/4_cts.odb

cts-slew: cts
	mkdir -p $(CTS_SLEW_DIR)
	for corner in slow typical fast; do \
	  CORNER=$$corner BINDING=$$([ $$corner = typical ] && echo 1 || echo 0) DB=$(CTS_SLEW_DB) \
	    $(CTS_SLEW_TOOL) > $(CTS_SLEW_DIR)/$$corner.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for corner in slow typical fast; do \
	  grep '^cts_slew:' $(CTS_SLEW_DIR)/$$corner.log | tail -n 12 || tail -n 5 $(CTS_SLEW_DIR)/$$corner.log; \
	  grep -q "^cts_slew: PASS $$corner" $(CTS_SLEW_DIR)/$$corner.log || status=1; \
	done; \
	exit $$status

# One register of a short leaf net moved 150 um along the strip.
$(CTS_SLEW_DIR)/bad/stretched.odb: $(RESULTS)/4_cts.odb tests/cases/stretch_clock_leaf.tcl
	mkdir -p $(dir $@)
	DB=$< BAD_DB=$@ LEAF='u_sweep.pair_power[0][3]$$_DFF_P_' DISTANCE=150 \
	  openroad -no_splash -exit tests/cases/stretch_clock_leaf.tcl > $(CTS_SLEW_DIR)/bad/stretched.log 2>&1

cts-slew-bad: $(CTS_SLEW_DIR)/bad/stretched.odb
	CORNER=typical BINDING=1 DB=$< scripts/expect_fail.sh cts-slew-bad \
	  'FAIL .* clock pins over .* at the typical corner' 'u_sweep\.pair_power\[0\]\[3\]' -- $(CTS_SLEW_TOOL)

# DETAILED ROUTE AND FILL
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb flow/config.mk flow/route.mk

route: grt cts-slew
	$(call stage,route,$(ROUTE_INPUTS), $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINAL VIEWS AND GDS
FINAL_INPUTS = $(RESULTS)/5_route.odb flow/config.mk flow/route.mk flow/final_report.tcl $(TECH_DIR)/cut_rc.tcl

final: eco
	$(call stage,final,$(FINAL_INPUTS), $(ORFS) do-finish do-gds)

# SIGN-OFF
# The whole sign-off run on the final layout, then our own checks.
signoff: final
	RUN=$(notdir $(RUN_DIR)) bash scripts/signoff.sh

check-cells-final:
	$(PYTHON) scripts/check_cells.py $(RESULTS)/6_final.odb

clean-flow:
	rm -rf $(RUN_DIR) $(TECH_DIR)

# VERIFICATION AND CI
include model/cases.mk
include tb/xcheck.mk
include tb/scan.mk
include scripts/post_route.mk
include scripts/drive.mk
include scripts/rc.mk
include scripts/views.mk
include flow/eco.mk

.PHONY: ci
ci:
	bash scripts/ci.sh
