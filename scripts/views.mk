.PHONY: views update-views check-views check-views-bad views-source

# HAND-OFF VIEWS
# Every view follows the database's path as well as its files, so that
# pointing VIEWS_DB at another run rebuilds them all.
VIEWS_DIR      = build/views
VIEWS_DB      ?= $(RESULTS)/6_final.odb
VIEWS_SPEF    ?= $(basename $(VIEWS_DB)).spef
VIEWS_GDS     ?= $(basename $(VIEWS_DB)).gds
VIEWS_DEF     ?= $(basename $(VIEWS_DB)).def
VIEWS_NETLIST ?= $(basename $(VIEWS_DB)).v
VIEWS_CORNERS  = SS TT FF
VIEWS_SDC      = constraints/views.sdc constraints/func.sdc constraints/sounder.sdc
VIEWS_TOOL     = env TECH_DIR=$(TECH_DIR) DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) \
	openroad -no_splash -threads 1 -exit scripts/write_views.tcl

VIEWS = $(VIEWS_DIR)/sounder.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/sounder_%.lib) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/sounder_%.spef) \
	$(VIEWS_DIR)/sounder_func.sdc $(VIEWS_DIR)/sounder_shift.sdc \
	$(VIEWS_DIR)/sounder.v $(VIEWS_DIR)/sounder.def $(VIEWS_DIR)/sounder.gds

views: $(VIEWS)
	@ls -l $(VIEWS)

VIEWS_INPUTS = $(abspath $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_DEF) $(VIEWS_NETLIST))

$(VIEWS_DIR)/source: views-source
	mkdir -p $(VIEWS_DIR)/logs
	@echo "$(VIEWS_INPUTS)" | cmp -s - $@ || echo "$(VIEWS_INPUTS)" > $@

views-source:

$(VIEWS_DIR)/sounder.lef: $(VIEWS_DB) $(VIEWS_DIR)/source scripts/write_views.tcl
	LEF=$@ $(VIEWS_TOOL) > $(VIEWS_DIR)/logs/lef.log 2>&1

# One session a corner.
$(VIEWS_DIR)/sounder_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_DIR)/source $(VIEWS_SDC) scripts/write_views.tcl
	CORNER=$* SDC=constraints/views.sdc LIBERTY=$@ $(VIEWS_TOOL) > $(VIEWS_DIR)/logs/liberty_$*.log 2>&1

$(VIEWS_DIR)/sounder_func.sdc $(VIEWS_DIR)/sounder_shift.sdc: $(VIEWS_DIR)/sounder_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) \
	  $(VIEWS_DIR)/source constraints/%.sdc constraints/sounder.sdc scripts/write_views.tcl
	CORNER=SS SDC=constraints/$*.sdc SDC_OUT=$@ $(VIEWS_TOOL) > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1

# ASAP7 has one set of extraction rules, so every corner takes the final
# stage's extraction.
$(VIEWS_DIR)/sounder_%.spef: $(VIEWS_SPEF) $(VIEWS_DIR)/source
	cp $< $@

$(VIEWS_DIR)/sounder.v: $(VIEWS_NETLIST) $(VIEWS_DIR)/source
	cp $< $@

$(VIEWS_DIR)/sounder.def: $(VIEWS_DEF) $(VIEWS_DIR)/source
	cp $< $@

$(VIEWS_DIR)/sounder.gds: $(VIEWS_GDS) $(VIEWS_DIR)/source
	cp $< $@

# COMMITTED VIEWS
# views/ holds the LEF and Liberty for the chip. They are copied here only by
# hand, so that sign-off's rebuilt check compares them with a fresh build.
update-views: $(VIEWS_DIR)/sounder.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/sounder_%.lib)
	mkdir -p views
	cp $^ views/

# MODEL CHECK
# The committed models against flat timing of the block with its SPEF, at
# every corner, each in its own session.
VIEWS_CHECKED ?= views
CHECK_VIEWS    = env TECH_DIR=$(TECH_DIR) DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) SDC=constraints/views.sdc \
	openroad -no_splash -threads 1 -exit scripts/check_views.tcl

check-views:
	mkdir -p $(VIEWS_DIR)/logs
	pids=""; \
	for process in SS TT FF; do \
	  corner=$$(case $$process in SS) echo slow;; TT) echo typical;; *) echo fast;; esac); \
	  CORNER=$$corner LIBERTY=$(VIEWS_CHECKED)/sounder_$$process.lib $(CHECK_VIEWS) \
	    > $(VIEWS_DIR)/logs/check_$$process.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for process in SS TT FF; do \
	  grep -E '^check_views: ([a-z]+ [a-z_]+:|PASS|FAIL|note)' $(VIEWS_DIR)/logs/check_$$process.log \
	    || tail -5 $(VIEWS_DIR)/logs/check_$$process.log; \
	done; \
	exit $$status

# One setup arc of the slow model moved by 10 ps.
VIEWS_BAD_ARC = tone_data[40]

$(VIEWS_DIR)/bad/sounder_SS.lib: $(VIEWS_CHECKED)/sounder_SS.lib tests/cases/move_model_arc.tcl
	mkdir -p $(dir $@)
	tclsh tests/cases/move_model_arc.tcl $< $@ '$(VIEWS_BAD_ARC)' setup_rising rise_constraint 10

check-views-bad: $(VIEWS_DIR)/bad/sounder_SS.lib
	CORNER=slow LIBERTY=$< scripts/expect_fail.sh check-views-bad \
	  'FAIL tone_data\[40\] setup rise against clk: model .* \+(9\.9[0-9]|10\.0[0-9]) ps apart' -- $(CHECK_VIEWS)
