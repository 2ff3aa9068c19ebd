.PHONY: drive-report drive-report-bad

# DRIVE STRENGTH AND WIRE GROWTH
# The worst extracted endpoints before the ECO, their paths timed again at
# global route through the same pins, the slack of their drivers at
# placement and global route, the signal nets of the block by length and
# drive, and the cells that each repair step added. A report, not a check.
DRIVE_DIR       ?= $(dir $(RUN_DIR))drive
DRIVE_WORK       = $(DRIVE_DIR)/work
DRIVE_ROUTED_DB ?= $(RESULTS)/5_3_fillcell.odb
DRIVE_SPEF      ?= $(RESULTS)/5_4_eco_routed.spef
DRIVE_GRT_DB    ?= $(RC_GRT_DB)
DRIVE_PLACE_DB  ?= $(RESULTS)/3_place.odb
DRIVE_LOGS      ?= $(RUN_DIR)/logs/asap7/sounder/base
DRIVE_ECO       ?= $(REPORTS)/5_4_eco.rpt
DRIVE_ENDPOINTS ?= 200
DRIVE_TOOL       = env LIBERTY="$(RC_LIBS)" SDC=$(RC_SDC) openroad -no_splash -threads 2 -exit scripts/drive_report.tcl
DRIVE_SCRIPT     = $(PYTHON) scripts/drive_report.py

# A session that fails shows the end of its log.
drive_session = $(DRIVE_TOOL) > $(DRIVE_WORK)/$(1).log 2>&1 || { tail -n 5 $(DRIVE_WORK)/$(1).log; exit 1; }

# Stage databases by the keys of scripts/drive_report.py. Only those that
# exist are prerequisites, and the report says which are missing.
DRIVE_DATABASES = floorplan $(RESULTS)/2_floorplan.odb floorplan_1 $(RESULTS)/2_1_floorplan.odb \
	place_gp $(RESULTS)/3_3_place_gp.odb place_resized $(RESULTS)/3_4_place_resized.odb \
	place_dp $(RESULTS)/3_5_place_dp.odb place $(RESULTS)/3_place.odb cts $(RESULTS)/4_cts.odb \
	grt $(RESULTS)/5_1_grt.odb fillcell $(RESULTS)/5_3_fillcell.odb route $(RESULTS)/5_route.odb

# EXTRACTED PATHS AND ROUTED NETS
$(DRIVE_WORK)/paths_routed.json $(DRIVE_WORK)/nets_routed.tsv &: $(DRIVE_ROUTED_DB) $(DRIVE_SPEF) \
		$(RC_LIBS) scripts/drive_report.tcl
	mkdir -p $(DRIVE_WORK)
	STEP=routed DB=$(DRIVE_ROUTED_DB) SPEF=$(DRIVE_SPEF) COUNT=$(DRIVE_ENDPOINTS) \
	  PATHS_OUT=$(DRIVE_WORK)/paths_routed.json NETS_OUT=$(DRIVE_WORK)/nets_routed.tsv $(call drive_session,routed)

$(DRIVE_WORK)/throughs.tsv $(DRIVE_WORK)/drivers.txt &: $(DRIVE_WORK)/paths_routed.json scripts/drive_report.py
	$(DRIVE_SCRIPT) throughs --paths $< --count $(DRIVE_ENDPOINTS) --throughs $(DRIVE_WORK)/throughs.tsv \
	  --drivers $(DRIVE_WORK)/drivers.txt

# THE SAME PATHS AND DRIVERS AT GLOBAL ROUTE AND PLACEMENT
$(DRIVE_WORK)/paths_grt.json $(DRIVE_WORK)/slack_grt.tsv &: $(DRIVE_WORK)/throughs.tsv $(DRIVE_WORK)/drivers.txt \
		$(DRIVE_GRT_DB) $(RC_FILES) scripts/drive_report.tcl
	STEP=grt DB=$(DRIVE_GRT_DB) RC_FILES="$(RC_FILES)" THROUGHS=$(DRIVE_WORK)/throughs.tsv \
	  PATHS_OUT=$(DRIVE_WORK)/paths_grt.json DRIVERS=$(DRIVE_WORK)/drivers.txt SLACK_OUT=$(DRIVE_WORK)/slack_grt.tsv \
	  $(call drive_session,paths_grt)

$(DRIVE_WORK)/slack_place.tsv: $(DRIVE_WORK)/drivers.txt $(DRIVE_PLACE_DB) $(TECH_DIR)/setRC.tcl scripts/drive_report.tcl
	STEP=place DB=$(DRIVE_PLACE_DB) RC_FILES=$(TECH_DIR)/setRC.tcl DRIVERS=$< SLACK_OUT=$@ \
	  $(call drive_session,place)

# NETS AT GLOBAL ROUTE
# Needs no routed data, so trials can compare this table at global route.
$(DRIVE_WORK)/nets_grt.tsv: $(DRIVE_GRT_DB) $(RC_FILES) scripts/drive_report.tcl
	mkdir -p $(DRIVE_WORK)
	STEP=grt DB=$(DRIVE_GRT_DB) RC_FILES="$(RC_FILES)" NETS_OUT=$@ $(call drive_session,nets_grt)

$(DRIVE_DIR)/nets_grt.tsv: $(DRIVE_WORK)/nets_grt.tsv scripts/drive_report.py
	$(DRIVE_SCRIPT) block --nets $< --out $@

# CELLS IN EACH STAGE DATABASE
$(DRIVE_WORK)/cells.tsv: $(wildcard $(filter %.odb,$(DRIVE_DATABASES))) scripts/drive_report.tcl
	mkdir -p $(DRIVE_WORK)
	STEP=cells DATABASES="$(DRIVE_DATABASES)" OUTPUT=$@ $(call drive_session,cells)

DRIVE_INPUTS = $(addprefix $(DRIVE_WORK)/,paths_routed.json nets_routed.tsv throughs.tsv paths_grt.json \
	slack_grt.tsv slack_place.tsv nets_grt.tsv cells.tsv)

drive-report: $(DRIVE_INPUTS)
	$(DRIVE_SCRIPT) report --results $(RESULTS) --count $(DRIVE_ENDPOINTS) \
	  --routed-paths $(DRIVE_WORK)/paths_routed.json --grt-paths $(DRIVE_WORK)/paths_grt.json \
	  --throughs $(DRIVE_WORK)/throughs.tsv --nets-routed $(DRIVE_WORK)/nets_routed.tsv \
	  --nets-grt $(DRIVE_WORK)/nets_grt.tsv --slack-place $(DRIVE_WORK)/slack_place.tsv \
	  --slack-grt $(DRIVE_WORK)/slack_grt.tsv --cells $(DRIVE_WORK)/cells.tsv --logs $(DRIVE_LOGS) \
	  --eco $(DRIVE_ECO) --out $(DRIVE_DIR)

# A SPEF that is not there, a net table cut short in a row, and the tree
# stage's log without the tables of its hold repair.
DRIVE_BAD = $(DRIVE_DIR)/bad

drive-report-bad:
	mkdir -p $(DRIVE_BAD)/logs
	STEP=routed DB=$(DRIVE_GRT_DB) SPEF=$(DRIVE_BAD)/absent.spef COUNT=$(DRIVE_ENDPOINTS) \
	  PATHS_OUT=$(DRIVE_BAD)/paths.json scripts/expect_fail.sh drive-report-bad "FAIL SPEF '.*/absent.spef' is missing" -- \
	  $(DRIVE_TOOL)
	scripts/expect_fail.sh drive-report-bad 'FAIL .*drive_nets_bad.tsv:6: cannot parse' -- \
	  $(DRIVE_SCRIPT) block --nets tests/cases/drive_nets_bad.tsv --out $(DRIVE_BAD)/nets.tsv
	cp $(addprefix $(DRIVE_LOGS)/,3_3_place_gp.log 3_4_place_resized.log 4_1_cts.log) $(DRIVE_BAD)/logs/
	sed -i -e '/^Iteration | Resized | Buffers | Cloned Gates/d' -e '/No hold violations found/d' $(DRIVE_BAD)/logs/4_1_cts.log
	scripts/expect_fail.sh drive-report-bad 'FAIL .*4_1_cts.log: no line of a hold repair' -- \
	  $(DRIVE_SCRIPT) logs --logs $(DRIVE_BAD)/logs --eco $(DRIVE_ECO)
