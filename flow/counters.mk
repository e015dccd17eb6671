# Error and drop counters

.PHONY: counter-saturate counter-saturate-rtl check-counter-saturate-fail

# Saturation of the error and drop counters, on the RTL that synthesis read,
# its netlist and the netlist of the run's final layout. The speed grade's
# synthesis is the 8000 grade's.
COUNTER_RESULTS := $(if $(filter $(GRADE_RUN),$(RUN)),$(START),$(RESULTS))
counter-saturate:
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --rtl $(COUNTER_RESULTS)/rtl --work $(SIM_WORK)/counter_saturate_rtl
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --netlist $(COUNTER_RESULTS)/1_synth.v \
	  --work $(SIM_WORK)/counter_saturate_synth
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --netlist $(RESULTS)/final.v \
	  --work $(SIM_WORK)/counter_saturate_final

# The same on the RTL alone, before synthesis
counter-saturate-rtl:
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --rtl rtl --work $(SIM_WORK)/counter_saturate_source

# The counter check on a copy of the RTL whose counters wrap
COUNTERS_WRAP := $(SIM_WORK)/counters_wrap
check-counter-saturate-fail:
	rm -rf $(COUNTERS_WRAP) && mkdir -p $(COUNTERS_WRAP)
	cp $(RTL_SOURCES) $(COUNTERS_WRAP)/
	patch -s -d $(COUNTERS_WRAP) -p1 < tests/cases/counters_wrap.patch
	$(PYTHON) tests/counter_saturate.py --simulator '$(SIMULATOR)' --rtl $(COUNTERS_WRAP) --work $(SIM_WORK)/bad_counter_saturate \
	  --must-fail 'COUNTER FAIL MEM_ERRORS from fffffffd, all three sources: read 00000000, expected ffffffff'
	@echo "check-counter-saturate-fail: the wrapping counters failed, as they must"
