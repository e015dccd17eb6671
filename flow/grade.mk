# Speed grade 8800: release 1.1's layout repaired for 1.1 GHz

.PHONY: grade check-release-1-1 path-survey pin-order-1-1

# Release 1.1's final DEF, held to its release run
check-release-1-1:
	@md5sum $(ECO_RESULTS)/final.def | awk '{print $$1}' > $(ECO_RESULTS)/final.def.md5
	@if cmp -s $(ECO_RESULTS)/final.def.md5 eco/release_1_1.md5; then \
	  echo "check-release-1-1: $(ECO_RESULTS)/final.def is release 1.1's, MD5 $$(cat eco/release_1_1.md5)"; \
	  else echo "check-release-1-1: $(ECO_RESULTS)/final.def has MD5 $$(cat $(ECO_RESULTS)/final.def.md5)," \
	    "release 1.1's is $$(cat eco/release_1_1.md5)"; exit 1; fi

# The start: release 1.1, built from release 1.0 as its own run builds it,
# each held to its release run's final DEF
$(GRADE_RESULTS)/15_setup_grade.inputs: flow/grade_setup.tcl $(EDIT_SCRIPTS) flow/settings.tcl $(GRADE_INPUTS) \
  $(SDC_FILES) eco/start.md5 eco/release_1_1.md5 FORCE
	$(MAKE) --no-print-directory RUN=$(ECO_RUN) eco
	$(MAKE) --no-print-directory check-start check-release-1-1
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Setup repair on release 1.1's extracted layout: Vt in place, then sizing
# with the nets of the sized cells routed again. The chains and the grid's feed
# points are release 1.1's.
$(GRADE_RESULTS)/15_setup_grade.odb: $(GRADE_RESULTS)/15_setup_grade.inputs
	@echo "layout: 15_setup_grade"
	rm -f $(GRADE_RESULTS)/15_setup_grade_routed.def
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/ir_sources.toml $(ECO_RESULTS)/ir_sources_VDD.vsrc \
	  $(ECO_RESULTS)/ir_sources_VSS.vsrc $(GRADE_RESULTS)/
	RESULTS=$(GRADE_RESULTS) SETUP_START=$(ECO_RESULTS)/final SETUP_TO=15_setup_grade \
	  $(call layout,$(PLACE_THREADS),flow/grade_setup.tcl) > $(GRADE_RESULTS)/15_setup_grade.log 2>&1 \
	  || (tail -20 $(GRADE_RESULTS)/15_setup_grade.log; exit 1)
	@grep -E '^grade_setup:|^Design area' $(GRADE_RESULTS)/15_setup_grade.log | grep -v ' sized .* -> ' || true
	$(call restore,$(GRADE_RESULTS),$(ECO_RESULTS)/final.def,15_setup_grade)
	$(call picture,15_setup_grade)

# Hold repair at both corners on the repaired layout's extracted wires
$(GRADE_RESULTS)/16_hold_grade.inputs: $(GRADE_RESULTS)/15_setup_grade.odb flow/extract.tcl flow/hold_eco.tcl \
  $(EDIT_SCRIPTS) flow/settings.tcl $(GRADE_INPUTS) $(SDC_FILES) FORCE
	$(inputs)
$(GRADE_RESULTS)/16_hold_grade.odb: $(GRADE_RESULTS)/16_hold_grade.inputs
	@echo "layout: 16_hold_grade"
	RESULTS=$(GRADE_RESULTS) STAGE=15_setup_grade $(call layout,$(THREADS),flow/extract.tcl) \
	  > $(GRADE_RESULTS)/15_extract.log 2>&1 || (tail -20 $(GRADE_RESULTS)/15_extract.log; exit 1)
	rm -f $(GRADE_RESULTS)/16_hold_grade_routed.def
	RESULTS=$(GRADE_RESULTS) HOLD_FROM=15_setup_grade HOLD_TO=16_hold_grade \
	  $(call layout,$(PLACE_THREADS),flow/hold_eco.tcl) > $(GRADE_RESULTS)/16_hold_grade.log 2>&1 \
	  || (tail -20 $(GRADE_RESULTS)/16_hold_grade.log; exit 1)
	@grep -E '^hold_eco:|^Design area' $(GRADE_RESULTS)/16_hold_grade.log || true
	$(call restore,$(GRADE_RESULTS),$(GRADE_RESULTS)/15_setup_grade.def,16_hold_grade)
	$(call picture,16_hold_grade)

# The grade's views and its design description: release 1.1's, with the
# grade's clock periods, which the testbench also runs at
grade:
	$(MAKE) --no-print-directory RUN=$(GRADE_RUN) final $(GRADE_RESULTS)/design.json

$(GRADE_RESULTS)/design.json: $(ECO_RESULTS)/design.json constraints/8800/period.sdc
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	  period = float(re.search(r"set core_clk_period (\d+)", open(sys.argv[2]).read()).group(1)) / 1000; \
	  clocks = {"core_clk": period, "reg_clk": 2 * period, "tap_tck": 20.0}; \
	  design["clocks"] = [dict(clock, period_ns=clocks[clock["port"]], target_ns=clocks[clock["port"]]) \
	    for clock in design["clocks"]]; \
	  design["flow"]["config"] = "flow/grade_8800.tcl"; design["flow"]["sdc"] = ["constraints/8800/func.sdc"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $^ $@

# Slack of a layout against a set of mode constraints, by mode, corner and
# path class, with its worst setup paths: release 1.1 against the grade's
# constraints (the default) or any run against its own
SURVEY_RESULTS ?= $(ECO_RESULTS)
SURVEY_SDC ?= constraints/8800
SURVEY_OUT ?= $(GRADE_RESULTS)/survey
path-survey:
	@mkdir -p $(SURVEY_OUT)
	RESULTS=$(SURVEY_RESULTS) STAGE=final SDC_DIR=$(SURVEY_SDC) SURVEY_OUT=$(SURVEY_OUT)/$(notdir $(SURVEY_RESULTS))_$(subst /,_,$(SURVEY_SDC)).rpt \
	  $(call layout,$(THREADS),flow/path_survey.tcl) > $(SURVEY_OUT)/$(notdir $(SURVEY_RESULTS))_$(subst /,_,$(SURVEY_SDC)).log 2>&1 \
	  || (tail -20 $(SURVEY_OUT)/$(notdir $(SURVEY_RESULTS))_$(subst /,_,$(SURVEY_SDC)).log; exit 1)

# The grade's pin order for both neighbours against release 1.1's, each
# written from its final DEF
PIN_ORDER_1_1 := $(GRADE_RESULTS)/pin_order_1_1
pin-order-1-1: $(HANDOFF)/pins_root_complex.csv $(HANDOFF)/pins_mesh_stop.csv
	@mkdir -p $(PIN_ORDER_1_1)
	$(PYTHON) flow/pin_order.py --def $(ECO_RESULTS)/final.def --title "$(HANDOFF_TITLE)" --north $(PIN_ORDER_1_1)/pins_root_complex.csv \
	  --south $(PIN_ORDER_1_1)/pins_mesh_stop.csv
	diff $(PIN_ORDER_1_1)/pins_root_complex.csv $(HANDOFF)/pins_root_complex.csv
	diff $(PIN_ORDER_1_1)/pins_mesh_stop.csv $(HANDOFF)/pins_mesh_stop.csv
	@echo "pin-order-1-1: $$(($$(wc -l < $(HANDOFF)/pins_root_complex.csv) + $$(wc -l < $(HANDOFF)/pins_mesh_stop.csv))) lines, equal to release 1.1's for both neighbours"
