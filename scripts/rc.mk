# PER-LAYER RC
RC_DIR       = build/rc/block
RC_ROUTED_DB = $(RESULTS)/5_route.odb
RC_GRT_DB    = $(RESULTS)/5_1_grt.odb
RC_SDC       = constraints/func.sdc
LAYER_RC     = flow/layer_rc.tcl
RC_FILES     = $(TECH_DIR)/setRC.tcl $(LAYER_RC)
RC_KIT       = $(FLOW_HOME)/platforms/asap7/setRC.tcl
RC_LIBS      = $(foreach vt,LVT RVT SLVT,$(addprefix $(TECH_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(TECH_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: rc-fit rc-split check-rc check-rc-bad drive-rule

# EXTRACTION AND ROUTED LENGTHS
$(RC_DIR)/extracted.spef $(RC_DIR)/net_layers.tsv &: $(RC_ROUTED_DB) scripts/extract_rc.tcl $(TECH_DIR)/cut_rc.tcl
	mkdir -p $(RC_DIR)
	ROUTED_DB=$< RC_DIR=$(RC_DIR) RCX_RULES=$(TECH_DIR)/rcx_patterns.rules CUT_RC=$(TECH_DIR)/cut_rc.tcl \
	  openroad -no_splash -threads 2 -exit scripts/extract_rc.tcl > $(RC_DIR)/extract.log 2>&1

# LENGTHS AND VIAS OF THE GLOBAL-ROUTE ESTIMATE
$(RC_DIR)/grt_layers.tsv: $(RC_GRT_DB) scripts/grt_layers.tcl
	mkdir -p $(RC_DIR)
	LIBERTY="$(RC_LIBS)" DB=$< OUTPUT=$@ \
	  openroad -no_splash -threads 2 -exit scripts/grt_layers.tcl > $(RC_DIR)/grt_layers.log 2>&1

# FIT
rc-fit: $(RC_DIR)/extracted.spef $(RC_DIR)/grt_layers.tsv
	$(PYTHON) scripts/fit_rc.py --layers $(RC_DIR)/net_layers.tsv --spef $(RC_DIR)/extracted.spef \
	  --estimate $(RC_DIR)/grt_layers.tsv --kit $(RC_KIT) --output $(LAYER_RC) --command "make rc-fit" \
	  | tee $(RC_DIR)/fit.log

# SPLIT OF THE ESTIMATE ERROR
RC_SPLIT_DIR = $(RC_DIR)/split

$(RC_SPLIT_DIR)/layout.tsv: $(RC_ROUTED_DB) scripts/rc_split.tcl
	mkdir -p $(RC_SPLIT_DIR)
	DB=$< OUTPUT=$@ openroad -no_splash -threads 1 -exit scripts/rc_split.tcl > $(RC_SPLIT_DIR)/layout.log 2>&1

# The endpoints are the worst of the extracted table that check-rc wrote.
RC_ENDPOINTS = 200

$(RC_SPLIT_DIR)/endpoints.txt: $(RC_DIR)/correlation/routed.tsv
	mkdir -p $(RC_SPLIT_DIR)
	awk -F'\t' '$$1 == "endpoint" { print $$3 "\t" $$2 }' $< | sort -g \
	  | awk -F'\t' 'NR <= $(RC_ENDPOINTS) { print $$2 }' > $@

$(RC_SPLIT_DIR)/paths_grt.json: $(RC_SPLIT_DIR)/endpoints.txt $(RC_GRT_DB) $(RC_FILES) scripts/correlation.tcl
	STAGE=grt DB=$(RC_GRT_DB) RC_FILES="$(RC_FILES)" SDC=$(RC_SDC) LIBERTY="$(RC_LIBS)" PATHS=$< OUTPUT=$@ \
	  openroad -no_splash -threads 1 -exit scripts/correlation.tcl > $(RC_SPLIT_DIR)/paths_grt.log 2>&1

$(RC_SPLIT_DIR)/paths_routed.json: $(RC_SPLIT_DIR)/endpoints.txt $(RC_ROUTED_DB) $(RC_DIR)/extracted.spef \
		scripts/correlation.tcl
	STAGE=routed DB=$(RC_ROUTED_DB) SPEF=$(RC_DIR)/extracted.spef SDC=$(RC_SDC) LIBERTY="$(RC_LIBS)" PATHS=$< \
	  OUTPUT=$@ openroad -no_splash -threads 1 -exit scripts/correlation.tcl > $(RC_SPLIT_DIR)/paths_routed.log 2>&1

rc-split: $(RC_SPLIT_DIR)/layout.tsv $(RC_DIR)/extracted.spef $(RC_DIR)/grt_layers.tsv \
		$(RC_SPLIT_DIR)/paths_grt.json $(RC_SPLIT_DIR)/paths_routed.json
	$(PYTHON) scripts/rc_split.py --layout $< --lengths $(RC_DIR)/net_layers.tsv --estimate $(RC_DIR)/grt_layers.tsv \
	  --spef $(RC_DIR)/extracted.spef --rc $(RC_FILES) --nets $(RC_SPLIT_DIR)/nets.tsv \
	  --paths $(RC_SPLIT_DIR)/paths_grt.json $(RC_SPLIT_DIR)/paths_routed.json | tee $(RC_SPLIT_DIR)/split.log

# CORRELATION AT GLOBAL ROUTE
# The estimate is held to sign-off's slow-corner extraction of the final
# database (scripts/post_route.mk). Our own extraction above only gives the
# routed length of each net, which picks the nets over 20 um.
RC_LENGTHS  ?= $(RC_DIR)/net_layers.tsv
RC_CORRELATE = $(PYTHON) scripts/correlation.py --grt-db $(RC_GRT_DB) --routed-db $(SIGNOFF_DB) \
	--spef $(SIGNOFF_SPEF_SLOW) --lengths $(RC_LENGTHS) --sdc $(RC_SDC) --liberty $(RC_LIBS)

check-rc: $(RC_LENGTHS)
	$(RC_CORRELATE) --rc $(RC_FILES) --out $(RC_DIR)/correlation

check-rc-bad: $(RC_LENGTHS)
	scripts/expect_fail.sh check-rc-bad 'FAIL net capacitance' -- \
	  $(RC_CORRELATE) --rc $(RC_FILES) tests/cases/layer_rc_halved.tcl --out $(RC_DIR)/correlation_bad
	scripts/expect_fail.sh check-rc-bad 'FAIL .*rc_fit_bad.tsv:4: a length or via count is not a number' -- \
	  $(PYTHON) scripts/fit_rc.py --layers tests/cases/rc_fit_bad.tsv --spef $(SIGNOFF_SPEF_SLOW) \
	  --kit $(RC_KIT) --output $(RC_DIR)/layer_rc_bad.tcl --command check-rc-bad
	scripts/expect_fail.sh check-rc-bad 'FAIL .*rc_split_bad.tsv:7: cannot parse' -- \
	  $(PYTHON) scripts/rc_split.py --layout tests/cases/rc_split_bad.tsv --lengths $(RC_LENGTHS) \
	  --estimate $(RC_DIR)/grt_layers.tsv --spef $(SIGNOFF_SPEF_SLOW) --rc $(RC_FILES)

# DRIVE LIMIT
# The wire capacitance that each size class may drive (DRIVE_WIRE_LIMIT in
# flow/place.mk), for doc/flow.rst: 10 ps a stage at a 25% estimate error.
drive-rule: tech
	$(PYTHON) scripts/drive_rule.py --liberty $(filter-out %/fakeram_256x64.lib,$(RC_LIBS)) --layer-rc $(LAYER_RC) \
	  --dont-use flow/cells/dont_use.txt --scan flow/cells/scan.txt --budget 10 --error 0.25 --pin-load 1.5 \
	  --rst doc/drive_rule.inc
