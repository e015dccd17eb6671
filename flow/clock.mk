# Clock structure of the final layout, and timing summary of a sign-off run

.PHONY: clock-structure check-clock-structure-fail timing-summary check-timing-summary-fail

FINAL_VIEWS := $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.spef
MACRO_LEFS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef)

# Run the clock structure script at one corner: $(call clock_structure,CORNER,LOG,SETTINGS)
define clock_structure
	RESULTS=$(RESULTS) CORNER=$(1) $(3) $(call layout,$(THREADS),flow/clock_structure.tcl) > $(2) 2>&1
endef

# Time each corner in a session of its own; the slow one writes the report
$(RESULTS)/clock_structure_ff.figures: $(FINAL_VIEWS) flow/clock_structure.tcl flow/settings.tcl $(GRADE_INPUTS) $(SDC_DIR)/func.sdc
	$(call clock_structure,ff,$(RESULTS)/clock_structure_ff.log,SPEF=$(RESULTS)/final.spef) \
	  || (tail -5 $(RESULTS)/clock_structure_ff.log; exit 1)
	@grep '^clock_structure:' $(RESULTS)/clock_structure_ff.log
$(RESULTS)/clock_structure.rpt: $(RESULTS)/clock_structure_ff.figures
	$(call clock_structure,ss,$(RESULTS)/clock_structure_ss.log,SPEF=$(RESULTS)/final.spef) \
	  || (tail -5 $(RESULTS)/clock_structure_ss.log; exit 1)
	@grep '^clock_structure:' $(RESULTS)/clock_structure_ss.log

# Draw the core_clk tree on the floorplan
$(RESULTS)/clock_structure.png: $(RESULTS)/final.def flow/clock_picture.py
	$(KLAYOUT_PYTHON) flow/clock_picture.py --def $(RESULTS)/final.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --clock core_clk --out $@

clock-structure: $(RESULTS)/clock_structure.rpt $(RESULTS)/clock_structure.png

# The clock structure script on an input where it must fail: $(call clock_structure_must_fail,CASE,SETTINGS,MESSAGE)
CLOCK_CASES := $(RESULTS)/clock_structure_cases
define clock_structure_must_fail
	@mkdir -p $(CLOCK_CASES)
	@$(call clock_structure,ff,$(CLOCK_CASES)/$(1).log,OUTPUT=$(CLOCK_CASES) $(2)); status=$$?; \
	  grep '^clock_structure: ERROR' $(CLOCK_CASES)/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -qE '^clock_structure: ERROR $(3)' $(CLOCK_CASES)/$(1).log; then \
	    echo "check-clock-structure-fail: $(1) did not fail as it must"; tail -5 $(CLOCK_CASES)/$(1).log; exit 1; fi; \
	  echo "check-clock-structure-fail: $(1) failed, as it must"
endef

# No parasitics, and a core_clk root buffer cut from its port
check-clock-structure-fail: $(RESULTS)/final.odb
	$(call clock_structure_must_fail,no_parasitics,SPEF=$(CLOCK_CASES)/missing.spef,no parasitics for the ff corner)
	$(call clock_structure_must_fail,cut_root,SPEF=$(RESULTS)/final.spef EDIT=tests/cases/clock_structure_cut_root.tcl,core_clk has no tree)

# Timing summary of a finished sign-off run, read from its reports
SIGNOFF_OUT ?= build/signoff-full
TIMING_SUMMARY ?= $(SIGNOFF_OUT).timing.rpt
timing-summary:
	$(PYTHON) flow/timing_summary.py $(SIGNOFF_OUT) --out $(TIMING_SUMMARY)

# The summary on a copy of the run whose func SS setup report is cut short, and on one whose
# report starts with a warning other than the timer's note on clocks with no common period,
# where it must fail. tests/cases/timing_summary_truncated_setup.rpt holds the first 392 lines
# of a run's func/SS setup.rpt, which end inside the worst core_clk path.
TIMING_CASE := $(RESULTS)/timing_summary_case
check-timing-summary-fail:
	rm -rf $(TIMING_CASE) && mkdir -p $(TIMING_CASE)/timing
	cp -rs $(abspath $(SIGNOFF_OUT))/timing/. $(TIMING_CASE)/timing/
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(TIMING_CASE)/report.json
	rm $(TIMING_CASE)/timing/func/SS/setup.rpt
	cp tests/cases/timing_summary_truncated_setup.rpt $(TIMING_CASE)/timing/func/SS/setup.rpt
	@output=$$($(PYTHON) flow/timing_summary.py $(TIMING_CASE) 2>&1); status=$$?; \
	  printf '%s\n' "$$output" | grep '^timing_summary: ERROR'; \
	  if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q '^timing_summary: ERROR .*func/SS/setup.rpt, path 11 has'; then \
	    echo "check-timing-summary-fail: the truncated report did not fail as it must"; exit 1; fi; \
	  echo "check-timing-summary-fail: the truncated report failed, as it must"
	rm $(TIMING_CASE)/timing/func/SS/setup.rpt
	cat tests/cases/timing_summary_other_warning.txt $(abspath $(SIGNOFF_OUT))/timing/func/SS/setup.rpt \
	  > $(TIMING_CASE)/timing/func/SS/setup.rpt
	@output=$$($(PYTHON) flow/timing_summary.py $(TIMING_CASE) 2>&1); status=$$?; \
	  printf '%s\n' "$$output" | grep '^timing_summary: ERROR'; \
	  if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q '^timing_summary: ERROR .*text before the first path: ..WARNING STA-1554'; then \
	    echo "check-timing-summary-fail: the report with another warning did not fail as it must"; exit 1; fi; \
	  echo "check-timing-summary-fail: the report with another warning failed, as it must"
