# Speed grade 8800: the 8000 grade's layout repaired for 1.1 GHz

.PHONY: grade path-survey pin-order-8000

# The start: the 8000 grade, built as its own run builds it
$(GRADE_RESULTS)/15_setup_grade.inputs: flow/grade_setup.tcl $(EDIT_SCRIPTS) flow/settings.tcl $(GRADE_INPUTS) \
  $(SDC_FILES) FORCE
	$(MAKE) --no-print-directory RUN=$(DESIGN) final synth
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(START)/final.odb $(START)/final.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Setup repair on the 8000 grade's extracted layout: Vt in place, then sizing
# with the nets of the sized cells routed again. The chains and the grid's feed
# points are the 8000 grade's.
$(GRADE_RESULTS)/15_setup_grade.odb: $(GRADE_RESULTS)/15_setup_grade.inputs
	@echo "layout: 15_setup_grade"
	rm -f $(GRADE_RESULTS)/15_setup_grade_routed.def
	cp $(START)/scan_chains.txt $(START)/ir_sources.toml $(START)/ir_sources_VDD.vsrc \
	  $(START)/ir_sources_VSS.vsrc $(GRADE_RESULTS)/
	RESULTS=$(GRADE_RESULTS) SETUP_START=$(START)/final SETUP_TO=15_setup_grade \
	  $(call layout,$(PLACE_THREADS),flow/grade_setup.tcl) > $(GRADE_RESULTS)/15_setup_grade.log 2>&1 \
	  || (tail -20 $(GRADE_RESULTS)/15_setup_grade.log; exit 1)
	@grep -E '^grade_setup:|^Design area' $(GRADE_RESULTS)/15_setup_grade.log | grep -v ' sized .* -> ' || true
	$(call restore,$(GRADE_RESULTS),$(START)/final.def,15_setup_grade)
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

# The grade's views and its design description: the 8000 grade's, with the
# grade's clock periods, which the testbench also runs at
grade:
	$(MAKE) --no-print-directory RUN=$(GRADE_RUN) final $(GRADE_RESULTS)/design.json

$(GRADE_RESULTS)/design.json: design.json constraints/8800/period.sdc
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	  period = float(re.search(r"set core_clk_period (\d+)", open(sys.argv[2]).read()).group(1)) / 1000; \
	  clocks = {"core_clk": period, "reg_clk": 2 * period, "tap_tck": 20.0}; \
	  design["clocks"] = [dict(clock, period_ns=clocks[clock["port"]], target_ns=clocks[clock["port"]]) \
	    for clock in design["clocks"]]; \
	  design["flow"]["config"] = "flow/grade_8800.tcl"; design["flow"]["sdc"] = ["constraints/8800/func.sdc"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $^ $@

# Slack of a layout against a set of mode constraints, by mode, corner and
# path class, with its worst setup paths: the 8000 grade against the speed
# grade's constraints (the default) or any run against its own
SURVEY_RESULTS ?= $(START)
SURVEY_SDC ?= constraints/8800
SURVEY_OUT ?= $(GRADE_RESULTS)/survey
path-survey:
	@mkdir -p $(SURVEY_OUT)
	RESULTS=$(SURVEY_RESULTS) STAGE=final SDC_DIR=$(SURVEY_SDC) SURVEY_OUT=$(SURVEY_OUT)/$(notdir $(SURVEY_RESULTS))_$(subst /,_,$(SURVEY_SDC)).rpt \
	  $(call layout,$(THREADS),flow/path_survey.tcl) > $(SURVEY_OUT)/$(notdir $(SURVEY_RESULTS))_$(subst /,_,$(SURVEY_SDC)).log 2>&1 \
	  || (tail -20 $(SURVEY_OUT)/$(notdir $(SURVEY_RESULTS))_$(subst /,_,$(SURVEY_SDC)).log; exit 1)

# The grade's pin order for both neighbours against the 8000 grade's, each
# written from its final DEF
PIN_ORDER_8000 := $(GRADE_RESULTS)/pin_order_8000
pin-order-8000: $(HANDOFF)/pins_root_complex.csv $(HANDOFF)/pins_mesh_stop.csv
	@mkdir -p $(PIN_ORDER_8000)
	$(PYTHON) flow/pin_order.py --def $(START)/final.def --title "$(HANDOFF_TITLE)" --north $(PIN_ORDER_8000)/pins_root_complex.csv \
	  --south $(PIN_ORDER_8000)/pins_mesh_stop.csv
	diff $(PIN_ORDER_8000)/pins_root_complex.csv $(HANDOFF)/pins_root_complex.csv
	diff $(PIN_ORDER_8000)/pins_mesh_stop.csv $(HANDOFF)/pins_mesh_stop.csv
	@echo "pin-order-8000: $$(($$(wc -l < $(HANDOFF)/pins_root_complex.csv) + $$(wc -l < $(HANDOFF)/pins_mesh_stop.csv))) lines, equal to the 8000 grade's for both neighbours"
