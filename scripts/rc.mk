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

.PHONY: rc-fit check-rc check-rc-bad

# EXTRACTION AND ROUTED LENGTHS
$(RC_DIR)/extracted.spef: $(RC_ROUTED_DB) scripts/extract_rc.tcl
	mkdir -p $(RC_DIR)
	ROUTED_DB=$< RC_DIR=$(RC_DIR) RCX_RULES=$(TECH_DIR)/rcx_patterns.rules \
	  openroad -no_splash -threads 2 -exit scripts/extract_rc.tcl > $(RC_DIR)/extract.log 2>&1

# LENGTHS OF THE GLOBAL-ROUTE ESTIMATE
$(RC_DIR)/grt_layers.tsv: $(RC_GRT_DB) scripts/grt_layers.tcl
	mkdir -p $(RC_DIR)
	LIBERTY="$(RC_LIBS)" DB=$< OUTPUT=$@ \
	  openroad -no_splash -threads 2 -exit scripts/grt_layers.tcl > $(RC_DIR)/grt_layers.log 2>&1

# FIT
rc-fit: $(RC_DIR)/extracted.spef $(RC_DIR)/grt_layers.tsv
	$(PYTHON) scripts/fit_rc.py --layers $(RC_DIR)/net_layers.tsv --spef $(RC_DIR)/extracted.spef \
	  --estimate $(RC_DIR)/grt_layers.tsv --kit $(RC_KIT) --output $(LAYER_RC) --command "make rc-fit" \
	  | tee $(RC_DIR)/fit.log

# CORRELATION AT GLOBAL ROUTE
RC_CORRELATE = $(PYTHON) scripts/correlation.py --grt-db $(RC_GRT_DB) --routed-db $(RC_ROUTED_DB) \
	--spef $(RC_DIR)/extracted.spef --lengths $(RC_DIR)/net_layers.tsv --sdc $(RC_SDC) --liberty $(RC_LIBS)

check-rc: $(RC_DIR)/extracted.spef
	$(RC_CORRELATE) --rc $(RC_FILES) --out $(RC_DIR)/correlation

check-rc-bad: $(RC_DIR)/extracted.spef
	scripts/expect_fail.sh check-rc-bad 'FAIL net capacitance' -- \
	  $(RC_CORRELATE) --rc $(RC_FILES) tests/cases/layer_rc_halved.tcl --out $(RC_DIR)/correlation_bad
	scripts/expect_fail.sh check-rc-bad 'FAIL .*rc_fit_bad.tsv:4: a length or via count is not a number' -- \
	  $(PYTHON) scripts/fit_rc.py --layers tests/cases/rc_fit_bad.tsv --spef $(RC_DIR)/extracted.spef \
	  --kit $(RC_KIT) --output $(RC_DIR)/layer_rc_bad.tcl --command check-rc-bad
