# Release 1.1: saturating counters as an ECO on the release 1.0 layout

.PHONY: start eco check-start counter-saturate counter-saturate-rtl check-counter-saturate-fail hold-eco-forced counter-paths

ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Copy the RTL and apply the patches of eco/
$(ECO_RESULTS)/source.inputs: $(RTL_SOURCES) $(ECO_PATCHES) FORCE
	$(inputs)
$(ECO_SOURCES) &: $(ECO_RESULTS)/source.inputs
	rm -rf $(ECO_RESULTS)/source && mkdir -p $(ECO_RESULTS)/source
	cp $(RTL_SOURCES) $(ECO_RESULTS)/source/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_RESULTS)/source -p1 < $$patch || exit 1; done

# The start: the release 1.0 layout, rebuilt from the frozen RTL and scripts,
# and held to the release run's final DEF
start:
	$(MAKE) --no-print-directory RUN=$(DESIGN) final
	$(MAKE) --no-print-directory check-start
check-start:
	@md5sum $(START)/final.def | awk '{print $$1}' > $(START)/final.def.md5
	@if cmp -s $(START)/final.def.md5 eco/start.md5; then echo "check-start: $(START)/final.def is release 1.0's, MD5 $$(cat eco/start.md5)"; \
	  else echo "check-start: $(START)/final.def has MD5 $$(cat $(START)/final.def.md5), release 1.0's is $$(cat eco/start.md5)"; exit 1; fi

# Patch the netlist on the start layout, placing and routing only what changes.
# The chains and the grid's feed points are the start's.
$(ECO_RESULTS)/13_eco.inputs: flow/eco.tcl $(EDIT_SCRIPTS) flow/settings.tcl constraints/func.sdc eco/start.md5 FORCE
	$(MAKE) --no-print-directory start
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(START)/final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_RESULTS)/13_eco.odb: $(ECO_RESULTS)/13_eco.inputs
	@echo "layout: 13_eco"
	rm -f $(ECO_RESULTS)/13_eco_routed.def
	cp $(START)/scan_chains.txt $(START)/ir_sources.toml $(START)/ir_sources_VDD.vsrc $(START)/ir_sources_VSS.vsrc $(ECO_RESULTS)/
	RESULTS=$(ECO_RESULTS) START=$(START) $(call layout,$(PLACE_THREADS),flow/eco.tcl) > $(ECO_RESULTS)/13_eco.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/13_eco.log; exit 1)
	@grep -E '^eco:|^Design area' $(ECO_RESULTS)/13_eco.log || true
	$(call restore,$(ECO_RESULTS),$(START)/final.def,13_eco)
	$(call picture,13_eco)

# Extract the patched layout, swap the cells of any failing setup path to
# SLVT in place, and repair hold where it falls short, as on release 1.0
$(ECO_RESULTS)/14_hold_eco.inputs: $(ECO_RESULTS)/13_eco.odb flow/extract.tcl flow/setup_swap.tcl flow/hold_eco.tcl \
  $(EDIT_SCRIPTS) flow/settings.tcl $(GRADE_INPUTS) $(SDC_FILES) FORCE
	$(inputs)
$(ECO_RESULTS)/14_hold_eco.odb: $(ECO_RESULTS)/14_hold_eco.inputs
	@echo "layout: 14_hold_eco"
	RESULTS=$(ECO_RESULTS) STAGE=13_eco $(call layout,$(THREADS),flow/extract.tcl) > $(ECO_RESULTS)/13_extract.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/13_extract.log; exit 1)
	RESULTS=$(ECO_RESULTS) SWAP_FROM=13_eco SWAP_TO=13_eco_swapped $(call layout,$(PLACE_THREADS),flow/setup_swap.tcl) \
	  > $(ECO_RESULTS)/13_setup_swap.log 2>&1 || (tail -20 $(ECO_RESULTS)/13_setup_swap.log; exit 1)
	@grep -E '^setup_swap:' $(ECO_RESULTS)/13_setup_swap.log || true
	rm -f $(ECO_RESULTS)/14_hold_eco_routed.def
	RESULTS=$(ECO_RESULTS) HOLD_FROM=13_eco_swapped HOLD_TO=14_hold_eco $(call layout,$(PLACE_THREADS),flow/hold_eco.tcl) \
	  > $(ECO_RESULTS)/14_hold_eco.log 2>&1 || (tail -20 $(ECO_RESULTS)/14_hold_eco.log; exit 1)
	@grep -E '^hold_eco:|^Design area' $(ECO_RESULTS)/14_hold_eco.log || true
	$(call restore,$(ECO_RESULTS),$(ECO_RESULTS)/13_eco_swapped.def,14_hold_eco)
	$(call picture,14_hold_eco)

# The release 1.1 views: the final stage on the patched layout, and the
# synthesis of the patched RTL, which the equivalence of the patch is proved against
eco:
	$(MAKE) --no-print-directory RUN=$(ECO_RUN) final synth $(ECO_RESULTS)/design.json

# The hold repair on a forced case: the release 1.1 layout with the margin
# raised above its worst hold, so that the repair and its incremental routing run
HOLD_FORCED_MARGIN ?= 8
hold-eco-forced:
	$(MAKE) --no-print-directory RUN=$(ECO_RUN) final
	rm -f $(ECO_RESULTS)/hold_forced*
	RESULTS=$(ECO_RESULTS) HOLD_FROM=final HOLD_TO=hold_forced HOLD_MARGIN=$(HOLD_FORCED_MARGIN) \
	  $(call layout,$(PLACE_THREADS),flow/hold_eco.tcl) > $(ECO_RESULTS)/hold_forced.log 2>&1 \
	  || (tail -20 $(ECO_RESULTS)/hold_forced.log; exit 1)
	@grep -E '^hold_eco:|^Design area' $(ECO_RESULTS)/hold_forced.log
	@test -f $(ECO_RESULTS)/hold_forced_routed.def || { echo "hold-eco-forced: the repair did not run"; exit 1; }
	$(call restore,$(ECO_RESULTS),$(ECO_RESULTS)/final.def,hold_forced)

# Saturation of the error and drop counters, on the release 1.1 RTL that synthesis read, its
# netlist and the netlist of the run's final layout
COUNTER_RESULTS := $(if $(filter $(DERIVATIVE_RUN),$(RUN)),$(RESULTS),$(ECO_RESULTS))
counter-saturate:
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --rtl $(COUNTER_RESULTS)/rtl --work $(SIM_WORK)/counter_saturate_rtl
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --netlist $(COUNTER_RESULTS)/1_synth.v \
	  --work $(SIM_WORK)/counter_saturate_synth
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --netlist $(RESULTS)/final.v \
	  --work $(SIM_WORK)/counter_saturate_final

# The same on the release 1.1 RTL alone, before synthesis
counter-saturate-rtl: $(ECO_SOURCES)
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --rtl $(ECO_RESULTS)/source \
	  --work $(SIM_WORK)/counter_saturate_source

# The counter check on the release 1.0 RTL, whose counters wrap
check-counter-saturate-fail:
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --rtl rtl --work $(SIM_WORK)/bad_counter_saturate \
	  --must-fail 'COUNTER FAIL MEM_ERRORS from fffffffd, all three sources: read 00000000, expected ffffffff'
	@echo "check-counter-saturate-fail: the wrapping counters failed, as they must"

# The design description of release 1.1, which names the patched RTL
$(ECO_RESULTS)/design.json: design.json $(ECO_SOURCES)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [name.replace("rtl/", "$(ECO_RESULTS)/source/", 1) for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# Worst setup and hold into each counter's registers, in every mode at SS and
# FF on the extracted final layout, of release 1.0 (RUN=$(DESIGN)) or 1.1
counter-paths: $(RESULTS)/final.gds
	RESULTS=$(RESULTS) $(call layout,$(THREADS),flow/counter_paths.tcl) > $(RESULTS)/counter_paths.log 2>&1 \
	  || (tail -20 $(RESULTS)/counter_paths.log; exit 1)
	@grep '^counter_paths:' $(RESULTS)/counter_paths.log | tee $(RESULTS)/counter_paths.rpt
