.PHONY: clock-skew clock-skew-bad sram-hold sram-hold-bad stage-margins stage-margins-bad check-floorplan-routed \
	check-floorplan-routed-bad clock-slew-table stage-times stage-times-bad port-slack

# SIGN-OFF DATABASE AND PARASITICS
# Our own post-route timing reads the database that signoff/sounder.toml
# names and the extraction that sign-off made of it for each corner, so that
# both time the same parasitics. The flow's 6_final.spef is not read.
SIGNOFF_DIR          ?= build/signoff/sounder
SIGNOFF_DB           ?= $(RESULTS)/6_final.odb
SIGNOFF_SPEF_SLOW    ?= $(SIGNOFF_DIR)/parasitics/SS.spef
SIGNOFF_SPEF_FAST    ?= $(SIGNOFF_DIR)/parasitics/FF.spef
SIGNOFF_SPEF_TYPICAL ?= $(SIGNOFF_DIR)/parasitics/TT.spef

CLOCK_DIR  = build/clock
CLOCK_TOOL = env TECH_DIR=$(TECH_DIR) DB=$(SIGNOFF_DB) openroad -no_splash -exit

# CLOCK SKEW
# Both corners run, each in its own session, before the result is taken.
clock-skew:
	mkdir -p $(CLOCK_DIR)
	status=0; \
	for corner in slow fast; do \
	  spef=$(SIGNOFF_SPEF_SLOW); \
	  if [ $$corner = fast ]; then spef=$(SIGNOFF_SPEF_FAST); fi; \
	  CORNER=$$corner SPEF=$$spef $(CLOCK_TOOL) scripts/clock_skew.tcl > $(CLOCK_DIR)/skew_$$corner.log 2>&1 || status=1; \
	  grep '^clock_skew:' $(CLOCK_DIR)/skew_$$corner.log || tail -5 $(CLOCK_DIR)/skew_$$corner.log; \
	done; \
	exit $$status

# One sweep register behind four delay cells on the clock tree's database.
CLOCK_BAD_SOURCE ?= $(RESULTS)/4_cts.odb
SKEW_BAD_LEAF     = u_sweep.pair_power[0][3]$$_DFF_P_

$(CLOCK_DIR)/bad/skew_bad.odb: $(CLOCK_BAD_SOURCE) tests/cases/delay_clock_leaf.tcl
	mkdir -p $(dir $@)
	DB=$< BAD_DB=$@ LEAF='$(SKEW_BAD_LEAF)' LEAF_PIN=CLK \
	  openroad -no_splash -exit tests/cases/delay_clock_leaf.tcl > $(CLOCK_DIR)/bad/skew_bad.log 2>&1

clock-skew-bad: $(CLOCK_DIR)/bad/skew_bad.odb
	CORNER=slow TECH_DIR=$(TECH_DIR) DB=$< scripts/expect_fail.sh clock-skew-bad \
	  'FAIL clk spread .* exceeds 80 ps' 'latest u_sweep\.pair_power\[0\]\[3\]' -- \
	  openroad -no_splash -exit scripts/clock_skew.tcl

# CLOCK-PIN SLEW TABLE
# Every clock pin over 50 ps at TT with its leaf net as routed and as the tree
# stage estimated it. This is a report: sign-off's clocks check judges the
# slew. The slow and fast corners are timed when their SPEF is there. Each
# wave runs at most three sessions of one thread.
CLOCK_SLEW_TREE_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SLEW_DIR      = $(CLOCK_DIR)/slew
CLOCK_SLEW_TOOL     = env TECH_DIR=$(TECH_DIR) openroad -no_splash -threads 1 -exit scripts/clock_slew.tcl

clock-slew-table:
	mkdir -p $(CLOCK_SLEW_DIR)
	routed=""; tree=""; pids=""; \
	for corner in typical slow fast; do \
	  case $$corner in \
	    typical) spef=$(SIGNOFF_SPEF_TYPICAL); process=TT ;; \
	    slow) spef=$(SIGNOFF_SPEF_SLOW); process=SS ;; \
	    fast) spef=$(SIGNOFF_SPEF_FAST); process=FF ;; \
	  esac; \
	  if [ $$corner != typical ] && [ ! -f $$spef ]; then \
	    echo "clock_slew: $$process not timed on the routed database, $$spef is missing"; \
	    continue; \
	  fi; \
	  routed="$$routed $$process=$(CLOCK_SLEW_DIR)/routed_$$corner"; \
	  CORNER=$$corner DB=$(SIGNOFF_DB) SPEF=$$spef TABLE=$(CLOCK_SLEW_DIR)/routed_$$corner $(CLOCK_SLEW_TOOL) \
	    > $(CLOCK_SLEW_DIR)/routed_$$corner.log 2>&1 & pids="$$pids $$corner:$$!"; \
	done; \
	for job in $$pids; do \
	  wait $${job#*:} || { tail -5 $(CLOCK_SLEW_DIR)/routed_$${job%%:*}.log; exit 1; }; \
	done; \
	pids=""; \
	for corner in slow typical fast; do \
	  case $$corner in slow) process=SS ;; typical) process=TT ;; fast) process=FF ;; esac; \
	  tree="$$tree $$process=$(CLOCK_SLEW_DIR)/tree_$$corner"; \
	  CORNER=$$corner DB=$(CLOCK_SLEW_TREE_DB) TABLE=$(CLOCK_SLEW_DIR)/tree_$$corner $(CLOCK_SLEW_TOOL) \
	    > $(CLOCK_SLEW_DIR)/tree_$$corner.log 2>&1 & pids="$$pids $$corner:$$!"; \
	done; \
	for job in $$pids; do \
	  wait $${job#*:} || { tail -5 $(CLOCK_SLEW_DIR)/tree_$${job%%:*}.log; exit 1; }; \
	done; \
	$(PYTHON) scripts/clock_slew.py --routed $$routed --tree $$tree --spef $(SIGNOFF_SPEF_TYPICAL) \
	  --routed-db $(SIGNOFF_DB) --tree-db $(CLOCK_SLEW_TREE_DB) \
	  --rst $(CLOCK_DIR)/clock_slew.rst --csv $(CLOCK_DIR)/clock_slew_nets.csv

# SRAM HOLD
sram-hold:
	mkdir -p $(CLOCK_DIR)
	status=0; \
	CORNER=fast SPEF=$(SIGNOFF_SPEF_FAST) REPORT=$(CLOCK_DIR)/sram_hold.rpt $(CLOCK_TOOL) scripts/sram_hold.tcl > $(CLOCK_DIR)/sram_hold.log 2>&1 || status=1; \
	grep '^sram_hold:' $(CLOCK_DIR)/sram_hold.log || tail -5 $(CLOCK_DIR)/sram_hold.log; \
	exit $$status

# One SRAM clock behind four delay cells.
SRAM_BAD_LEAF = chain[1].u_ram_p0_h0.u_mem

$(CLOCK_DIR)/bad/hold_bad.odb: $(CLOCK_BAD_SOURCE) tests/cases/delay_clock_leaf.tcl
	mkdir -p $(dir $@)
	DB=$< BAD_DB=$@ LEAF='$(SRAM_BAD_LEAF)' LEAF_PIN=clk \
	  openroad -no_splash -exit tests/cases/delay_clock_leaf.tcl > $(CLOCK_DIR)/bad/hold_bad.log 2>&1

sram-hold-bad: $(CLOCK_DIR)/bad/hold_bad.odb
	CORNER=fast TECH_DIR=$(TECH_DIR) DB=$< scripts/expect_fail.sh sram-hold-bad \
	  'FAIL chain\[1\]\.u_ram_p0_h0\.u_mem/[a-z_]+\[?[0-9]*\]? hold slack -' -- \
	  openroad -no_splash -exit scripts/sram_hold.tcl
	CORNER=fast TECH_DIR=$(TECH_DIR) DB=$< SPEF=$(CLOCK_DIR)/bad/absent.spef scripts/expect_fail.sh sram-hold-bad \
	  "FAIL SPEF '.*/absent.spef' is missing" -- \
	  openroad -no_splash -exit scripts/sram_hold.tcl

# STAGE MARGINS
# Each stage is held to the extracted WNS of the routed database before the
# ECO, because the ECO's Vt swaps recover setup that the margins of the
# earlier stages must not count on. Sign-off's WNS after the ECO is printed
# for reference only.
MARGINS_ECO     ?= $(REPORTS)/5_4_eco.rpt
MARGINS_SIGNOFF ?= $(SIGNOFF_DIR)/report.json
STAGE_MARGINS = $(PYTHON) scripts/stage_margins.py --logs $(RUN_DIR)/logs/asap7/sounder/base \
	--reports $(REPORTS) --signoff $(MARGINS_SIGNOFF)

stage-margins:
	$(STAGE_MARGINS) --eco $(MARGINS_ECO) --margins flow/margins.txt

# A margin file that promises too much, and an ECO report in which the ECO
# recovered 452 ps, so that every stage would pass against its result.
stage-margins-bad:
	scripts/expect_fail.sh stage-margins-bad 'FAIL placement WNS .* exceeds the extracted WNS before the ECO' -- \
	  $(STAGE_MARGINS) --eco $(MARGINS_ECO) --margins tests/cases/margins_bad.txt
	scripts/expect_fail.sh stage-margins-bad 'ECO gain \+452\.0 ps' \
	  'FAIL global_route WNS .* exceeds the extracted WNS before the ECO -412\.0 ps' -- \
	  $(STAGE_MARGINS) --eco tests/cases/eco_bad.rpt --margins flow/margins.txt

# FLOORPLAN CHECK ON THE ROUTED DATABASE
ROUTED_DB ?= $(RESULTS)/6_final.odb

check-floorplan-routed:
	STAGE=routed DB=$(ROUTED_DB) $(CHECK_FLOORPLAN)

$(CLOCK_DIR)/bad/routed_bad.odb: $(ROUTED_DB) tests/cases/damage_layout.tcl
	mkdir -p $(dir $@)
	PLACED_DB=$< BAD_DB=$@ openroad -no_splash -exit tests/cases/damage_layout.tcl > $(CLOCK_DIR)/bad/routed_bad.log 2>&1

check-floorplan-routed-bad: $(CLOCK_DIR)/bad/routed_bad.odb
	STAGE=routed DB=$< scripts/expect_fail.sh check-floorplan-routed-bad 'is R0, expected MY' 'overlaps' -- \
	  $(CHECK_FLOORPLAN)

# HOLD CELLS
# A report of where hold repair put its cells, not a check.
hold-buffers:
	DB=$(RESULTS)/6_final.odb openroad -no_splash -exit scripts/hold_buffers.tcl

# PORT SLACK
# A report of the worst setup and hold slack at each group of ports, in
# both modes at SS and FF, not a check.
port-slack:
	mkdir -p $(CLOCK_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$(SIGNOFF_SPEF_SLOW); \
	    if [ $$corner = fast ]; then spef=$(SIGNOFF_SPEF_FAST); fi; \
	    MODE=$$mode SDC=constraints/$$mode.sdc CORNER=$$corner SPEF=$$spef $(CLOCK_TOOL) scripts/port_slack.tcl \
	      > $(CLOCK_DIR)/port_slack_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait; \
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    grep '^port_slack: [a-z]* [a-z_]* ' $(CLOCK_DIR)/port_slack_$${mode}_$$corner.log | sed "s/^port_slack:/port_slack: $$mode/" \
	      || { tail -5 $(CLOCK_DIR)/port_slack_$${mode}_$$corner.log; status=1; }; \
	    grep -q FAIL $(CLOCK_DIR)/port_slack_$${mode}_$$corner.log && status=1; \
	  done; \
	done; \
	exit $$status

# RUN TIME
# Wall clock, processor use and peak memory of each stage, from the ORFS logs.
STAGE_TIMES = $(PYTHON) scripts/stage_times.py

stage-times:
	$(STAGE_TIMES) $(RUN_DIR)/logs/asap7/sounder/base

# An empty log folder, then one in which every step is timed but the ECO's
# last, as the ECO logs were before flow/eco.mk wrapped them in ORFS's timer.
STAGE_LOGS_BAD = $(RUN_DIR)/bad/stage_logs

stage-times-bad:
	rm -rf $(STAGE_LOGS_BAD)
	mkdir -p $(STAGE_LOGS_BAD)
	scripts/expect_fail.sh stage-times-bad 'FAIL .*/1_1_yosys_canonicalize\.log is missing' -- \
	  $(STAGE_TIMES) $(STAGE_LOGS_BAD)
	for step in $$($(STAGE_TIMES) --steps); do cp tests/cases/step_timed.txt $(STAGE_LOGS_BAD)/$$step.log; done
	cp tests/cases/eco_untimed.txt $(STAGE_LOGS_BAD)/5_4_eco.log
	scripts/expect_fail.sh stage-times-bad 'FAIL no elapsed-time line in .*/5_4_eco\.log' -- \
	  $(STAGE_TIMES) $(STAGE_LOGS_BAD)
