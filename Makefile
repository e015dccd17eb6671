# Fujairah-ITS build

DESIGN := fujairah_its
RUN ?= $(DESIGN)
RESULTS := build/$(RUN)
THREADS ?= 4
PLACE_THREADS ?= 8
RTL_SOURCES := rtl/its_pkg.sv $(filter-out rtl/its_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The 8000 grade is the RTL laid out in the strip. The speed grade 8800 is its
# layout repaired for the grade's clocks, with settings and constraints that
# only its run reads.
START := build/$(DESIGN)
GRADE_RUN := $(DESIGN)_8800
GRADE_RESULTS := build/$(GRADE_RUN)
# The derivative 2:1 is the same RTL laid out afresh in an outline twice
# as long as it is tall, with layout settings that only its run reads
DERIVATIVE_RUN := $(DESIGN)_2to1
DERIVATIVE_RESULTS := build/$(DERIVATIVE_RUN)
MODES := func shift capture bist
ifeq ($(RUN),$(GRADE_RUN))
SOURCES ?= $(RTL_SOURCES)
ROUTED := 16_hold_grade
FLOORPLAN := $(START)/2_floorplan
export GRADE_SETTINGS := flow/grade_8800.tcl
export LAYOUT_SETTINGS :=
SDC_DIR := constraints/8800
GRADE_CONFIG := signoff/grade_8800.toml
LIMITS_FILE := signoff/fujairah_its_8800.limits.toml
HANDOFF_SHARED := func,bist
else ifeq ($(RUN),$(DERIVATIVE_RUN))
SOURCES ?= $(RTL_SOURCES)
ROUTED := 11_hold_eco
FLOORPLAN := $(RESULTS)/2_floorplan
export GRADE_SETTINGS :=
export LAYOUT_SETTINGS := flow/derivative_2to1.tcl
LIMITS_FILE := signoff/fujairah_its_2to1.limits.toml
else
SOURCES ?= $(RTL_SOURCES)
ROUTED := 11_hold_eco
FLOORPLAN := $(RESULTS)/2_floorplan
export GRADE_SETTINGS :=
export LAYOUT_SETTINGS :=
# The models of func and bist are equal on the strip's layouts
HANDOFF_SHARED := func,bist
endif
# The mode constraints of the run. The layout scripts read the grade's
# settings from GRADE_SETTINGS, which the release builds clear for their own sub-makes.
SDC_DIR ?= constraints
GRADE_CONFIG ?= signoff/grade_8000.toml
LIMITS_FILE ?= signoff/fujairah_its.limits.toml
# The core clock period of the runs at speed, in ns, from the run's constraints
CORE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_clk_period" && $$3 ~ /^[0-9]+$$/ {print $$3 / 1000; exit}' $(SDC_DIR)/$(if $(filter constraints,$(SDC_DIR)),func,period).sdc)
SDC_FILES := $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc) constraints/base.sdc \
  $(if $(filter $(GRADE_RUN),$(RUN)),$(SDC_DIR)/period.sdc $(SDC_DIR)/crossings.sdc constraints/shift.sdc)
GRADE_INPUTS := flow/grade.tcl $(GRADE_SETTINGS) $(LAYOUT_SETTINGS)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(PLATFORM)/lib/NLDM/$(macro).lib)
PYTHON ?= python3
export THREADS FLOW_HOME

include tools/tools.mk

.PHONY: all synth floorplan pdn place_global place cts route final signoff clock-report clock-report-final ci-flow equivalence timing ir slvt \
  scan-wire check-scan-wire-case check-scan-wire-fail check-route-opens-fail floorplan-final slvt-final \
  check-floorplan check-cases check-clock-case clean FORCE
.DELETE_ON_ERROR:

all: place

# Record the content of a stage's inputs, and touch the record only when it changes
define inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Draw the layout of a stage
define picture
	QT_QPA_PLATFORM=offscreen DEF=$(@D)/$(1).def IMAGE=$(@D)/$(1).png \
	  openroad -no_splash -exit flow/picture.tcl > $(@D)/$(1).picture.log 2>&1
endef

# Synthesis, from a copy of the sources so that the equivalence check reads the same text
SNAPSHOT := $(RESULTS)/rtl
$(RESULTS)/1_synth.inputs: $(SOURCES) tools/synth.tcl $(SDC_FILES) FORCE
	$(inputs)
$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.inputs
	@echo "synthesis: $(words $(SOURCES)) sources"
	rm -rf $(RESULTS)/stages $(SNAPSHOT) && mkdir -p $(SNAPSHOT)
	cp $(SOURCES) $(SNAPSHOT)/
	$(call synthesize,$(RESULTS),constraints/func.sdc,$(addprefix $(SNAPSHOT)/,$(notdir $(SOURCES)))) \
	  > $(RESULTS)/1_synth.log 2>&1 || (tail -20 $(RESULTS)/1_synth.log; exit 1)
	mv $(RESULTS)/synth.v $@
	@grep -E '^(cells|registers|area|worst slack|cpu)' $(RESULTS)/1_synth.log

# Layout stages, each from the checkpoint of the one before
STAGES := 2_floorplan 3_pdn 4_scan_swap 5_place_global 6_scan_stitch 7_place_detail 8_cts 9_route_global 10_route_detail
stage_script = flow/$(subst $(space),_,$(wordlist 2,3,$(subst _, ,$(1)))).tcl
stage_threads = $(if $(filter 5_place_global 7_place_detail 8_cts 9_route_global 10_route_detail,$(1)),$(PLACE_THREADS),$(THREADS))

$(RESULTS)/2_floorplan.inputs: $(RESULTS)/1_synth.v flow/floorplan.tcl
$(RESULTS)/3_pdn.inputs: $(RESULTS)/2_floorplan.odb flow/pdn.tcl
$(RESULTS)/4_scan_swap.inputs: $(RESULTS)/3_pdn.odb flow/scan_swap.tcl
$(RESULTS)/5_place_global.inputs: $(RESULTS)/4_scan_swap.odb flow/place_global.tcl
$(RESULTS)/6_scan_stitch.inputs: $(RESULTS)/5_place_global.odb flow/scan_stitch.tcl
$(RESULTS)/7_place_detail.inputs: $(RESULTS)/6_scan_stitch.odb flow/place_detail.tcl
$(RESULTS)/8_cts.inputs: $(RESULTS)/7_place_detail.odb flow/cts.tcl flow/scan_restitch.tcl
$(RESULTS)/9_route_global.inputs: $(RESULTS)/8_cts.odb flow/route_global.tcl
$(RESULTS)/10_route_detail.inputs: $(RESULTS)/9_route_global.odb flow/route_detail.tcl

$(foreach stage,$(STAGES),$(RESULTS)/$(stage).inputs): $(RESULTS)/%.inputs: flow/settings.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) FORCE
	$(inputs)

$(foreach stage,$(STAGES),$(RESULTS)/$(stage).odb): $(RESULTS)/%.odb: $(RESULTS)/%.inputs
	@echo "layout: $*"
	RESULTS=$(RESULTS) NETLIST=$(RESULTS)/1_synth.v $(call layout,$(call stage_threads,$*),$(call stage_script,$*)) \
	  > $(RESULTS)/$*.log 2>&1 || (tail -20 $(RESULTS)/$*.log; exit 1)
	@grep -E '^(floorplan|pdn|scan_swap|scan_stitch|scan_restitch|cts|route_global|route_detail|hold_eco):|^worst slack|^tns|^Design area' $(RESULTS)/$*.log || true
	$(call picture,$*)

# Take back the start wires of untouched nets that an edit's routing left
# open, and check the result: $(call restore,FOLDER,START_DEF,STAGE)
EDIT_SCRIPTS := flow/incremental_route.tcl flow/restore_wires.py flow/read_restored.tcl
define restore
	if [ -f $(1)/$(3)_routed.def ]; then \
	  $(PYTHON) flow/restore_wires.py --start $(2) --routed $(1)/$(3)_routed.def --nets $(1)/$(3)_restore.txt \
	    --touched $(1)/$(3)_touched.txt --out $(1)/$(3).def > $(1)/$(3)_restore.log 2>&1 \
	    || { tail -5 $(1)/$(3)_restore.log; exit 1; }; \
	  RESULTS=$(1) STAGE=$(3) $(call layout,$(THREADS),flow/read_restored.tcl) >> $(1)/$(3)_restore.log 2>&1 \
	    || { tail -20 $(1)/$(3)_restore.log; exit 1; }; \
	  grep -E '^(restore_wires|restored):' $(1)/$(3)_restore.log; \
	fi
endef

# Hold repair on the routed layout, from its wires extracted in a session
# before. The detailed router can leave a wire end short of a via's pad and
# still count the net as joined, so every net is traced first, and a wire
# that stops short of its via on the same track is extended to it and the
# layout read back and checked by the router.
$(RESULTS)/11_hold_eco.inputs: $(RESULTS)/10_route_detail.odb flow/extract.tcl flow/hold_eco.tcl $(EDIT_SCRIPTS) \
  flow/route_opens.py flow/scan_wire.py flow/settings.tcl $(GRADE_INPUTS) $(SDC_FILES) FORCE
	$(inputs)
$(RESULTS)/11_hold_eco.odb: $(RESULTS)/11_hold_eco.inputs
	@echo "layout: 11_hold_eco"
	rm -f $(RESULTS)/10_route_patched.* $(RESULTS)/11_hold_eco_routed.def
	$(ROUTE_OPENS) --def $(RESULTS)/10_route_detail.def --out $(RESULTS)/10_route_opens.txt --patch $(RESULTS)/10_route_patched.def \
	  > $(RESULTS)/10_route_opens.log 2>&1 || (tail -20 $(RESULTS)/10_route_opens.log; exit 1)
	@grep -E '^route_opens: (open|patch|[0-9]+ routed)' $(RESULTS)/10_route_opens.log
	if [ -s $(RESULTS)/10_route_opens.txt ]; then from=10_route_patched; \
	  RESULTS=$(RESULTS) STAGE=$$from $(call layout,$(THREADS),flow/read_restored.tcl) > $(RESULTS)/$$from.log 2>&1 \
	    || { tail -20 $(RESULTS)/$$from.log; exit 1; }; grep '^restored:' $(RESULTS)/$$from.log; \
	else from=10_route_detail; fi; \
	RESULTS=$(RESULTS) STAGE=$$from $(call layout,$(THREADS),flow/extract.tcl) > $(RESULTS)/10_extract.log 2>&1 \
	  || { tail -20 $(RESULTS)/10_extract.log; exit 1; }; \
	RESULTS=$(RESULTS) HOLD_FROM=$$from $(call layout,$(PLACE_THREADS),flow/hold_eco.tcl) > $(RESULTS)/11_hold_eco.log 2>&1 \
	  || { tail -20 $(RESULTS)/11_hold_eco.log; exit 1; }; \
	grep -E '^hold_eco:|^Design area' $(RESULTS)/11_hold_eco.log; \
	$(call restore,$(RESULTS),$(RESULTS)/$$from.def,11_hold_eco)
	$(ROUTE_OPENS) --def $(RESULTS)/11_hold_eco.def --out $(RESULTS)/11_route_opens.txt > $(RESULTS)/11_route_opens.log 2>&1 \
	  || (tail -20 $(RESULTS)/11_route_opens.log; exit 1)
	@grep -E '^route_opens: (open|[0-9]+ routed)' $(RESULTS)/11_route_opens.log
	@test ! -s $(RESULTS)/11_route_opens.txt || { echo "11_hold_eco: nets still open"; exit 1; }
	$(call picture,11_hold_eco)

# The hold repair on a forced case: the final layout with the margin raised
# above its worst hold, so that the repair and its incremental routing run
HOLD_FORCED_MARGIN ?= 8
.PHONY: hold-eco-forced
hold-eco-forced: $(RESULTS)/final.gds
	rm -f $(RESULTS)/hold_forced*
	RESULTS=$(RESULTS) HOLD_FROM=final HOLD_TO=hold_forced HOLD_MARGIN=$(HOLD_FORCED_MARGIN) \
	  $(call layout,$(PLACE_THREADS),flow/hold_eco.tcl) > $(RESULTS)/hold_forced.log 2>&1 \
	  || (tail -20 $(RESULTS)/hold_forced.log; exit 1)
	@grep -E '^hold_eco:|^Design area' $(RESULTS)/hold_forced.log
	@test -f $(RESULTS)/hold_forced_routed.def || { echo "hold-eco-forced: the repair did not run"; exit 1; }
	$(call restore,$(RESULTS),$(RESULTS)/final.def,hold_forced)

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place_global: $(RESULTS)/6_scan_stitch.odb
place: $(RESULTS)/7_place_detail.odb timing slvt check-floorplan
cts: $(RESULTS)/8_cts.odb clock-report
route: $(RESULTS)/$(ROUTED).odb
final: $(RESULTS)/final.gds

# Final views, extracted timing and the GDS, merged with the cells' layout
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
$(RESULTS)/12_final.inputs: $(RESULTS)/$(ROUTED).odb flow/final.tcl flow/gds_merge.py flow/settings.tcl \
  $(GRADE_INPUTS) $(SDC_FILES) FORCE
	$(inputs)
$(RESULTS)/final.gds: $(RESULTS)/12_final.inputs
	@echo "layout: 12_final"
	RESULTS=$(RESULTS) ROUTED=$(ROUTED) $(call layout,$(PLACE_THREADS),flow/final.tcl) > $(RESULTS)/12_final.log 2>&1 \
	  || (tail -20 $(RESULTS)/12_final.log; exit 1)
	@grep -E '^final:' $(RESULTS)/12_final.log || true
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(RESULTS)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef),--lef $(lef)) \
	  $(foreach gds,$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds),--gds $(gds)) \
	  --allow-empty fakeram --out $@.new > $(RESULTS)/gds_merge.log 2>&1 || (tail -20 $(RESULTS)/gds_merge.log; exit 1)
	@cat $(RESULTS)/gds_merge.log
	mv $@.new $@
	$(call picture,final)

# Clock tree: skew over every core_clk sink, macros included, and the reg_clk balance,
# on the tree's estimates and on the extracted final layout
define clock_report
	RESULTS=$(RESULTS) STAGE=$(1) SPEF=$(2) $(call layout,$(THREADS),flow/clock_report.tcl) > $(RESULTS)/clock_report_$(1).log 2>&1; \
	  status=$$?; grep '^clock_report:' $(RESULTS)/clock_report_$(1).log > $@.new; cat $@.new; \
	  if [ $$status -ne 0 ]; then tail -5 $(RESULTS)/clock_report_$(1).log; exit 1; fi; mv $@.new $@
endef
$(RESULTS)/clock_report_8_cts.rpt: $(RESULTS)/8_cts.odb flow/clock_report.tcl
	$(call clock_report,8_cts,)
$(RESULTS)/clock_report_final.rpt: $(RESULTS)/final.gds flow/clock_report.tcl
	$(call clock_report,final,$(RESULTS)/final.spef)
clock-report: $(RESULTS)/clock_report_8_cts.rpt
clock-report-final: $(RESULTS)/clock_report_final.rpt

# Scan chain wire against the routed signal wire, traced on the routed DEF
LAYOUT_LEFS := $(foreach lef,$(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef),--lef $(lef))
SCAN_WIRE := $(PYTHON) flow/scan_wire.py $(LAYOUT_LEFS)
ROUTE_OPENS := $(PYTHON) flow/route_opens.py $(LAYOUT_LEFS)
scan-wire: $(RESULTS)/final.gds
	$(SCAN_WIRE) --def $(RESULTS)/final.def

# The scan wire check on an input where it must fail: exit status $(2) and the message $(3)
define scan_wire_must_fail
	@output=$$($(SCAN_WIRE) --def $(1) 2>&1); status=$$?; printf '%s\n' "$$output" | grep -E '^scan_wire: (ERROR|PASS|FAIL)'; \
	  if [ $$status -ne $(2) ] || ! printf '%s\n' "$$output" | grep -qE '$(3)'; then \
	    echo "$@: $(1) did not fail as it must"; exit 1; fi; \
	  echo "$@: $(1) failed, as it must"
endef

# The scan wire check on the placed layout, which has no routing
check-scan-wire-case: $(RESULTS)/7_place_detail.odb
	$(call scan_wire_must_fail,$(RESULTS)/7_place_detail.def,2,^scan_wire: ERROR [0-9]+ nets with two or more pins have no routing)

# The scan wire check on a layout whose scan branch to one SI pin detours
check-scan-wire-fail:
	$(call scan_wire_must_fail,tests/cases/scan_wire_detour.def,1,^scan_wire: FAIL )

# The wiring trace on a layout with one wire end short of its via, where it
# must find that net open, and the patch that extends the wire to the via
check-route-opens-fail:
	@mkdir -p build
	@$(ROUTE_OPENS) --def tests/cases/route_open.def --out build/route_open_case.txt --must-find | grep '^route_opens: open' \
	  || { echo "$@: the trace found no open net"; exit 1; }
	@grep -qx ff0_qn build/route_open_case.txt || { echo "$@: ff0_qn is not listed open"; exit 1; }
	@$(ROUTE_OPENS) --def tests/cases/route_open.def --out build/route_open_case.txt --patch build/route_open_patched.def \
	  | grep '^route_opens: patch: wrote .*, 1 of 1 open nets joined' || { echo "$@: the patch did not join ff0_qn"; exit 1; }
	@echo "$@: tests/cases/route_open.def has net ff0_qn open, as it must, and the patch joins it"

# The clock report on a tree with one macro clocked late, where it must fail
check-clock-case: $(RESULTS)/8_cts.odb
	@RESULTS=$(RESULTS) STAGE=8_cts EDIT=tests/cases/clock_late_macro.tcl $(call layout,$(THREADS),flow/clock_report.tcl) \
	  > $(RESULTS)/clock_case.log 2>&1; status=$$?; grep '^clock_report:' $(RESULTS)/clock_case.log; \
	  if [ $$status -eq 0 ]; then echo "check-clock-case: the late macro passed"; exit 1; fi; \
	  if ! grep -q '^clock_report: FAIL .*core_clk skew' $(RESULTS)/clock_case.log; then \
	    echo "check-clock-case: the report failed for another reason"; tail -5 $(RESULTS)/clock_case.log; exit 1; fi; \
	  echo "check-clock-case: the late macro failed, as it must"

# The whole sign-off of the current release, from a clean checkout to GDS,
# then the project's own checks: the 8000 grade by default,
# SIGNOFF_RUN=$(GRADE_RUN) the speed grade 8800, which builds the 8000 grade
# first, and SIGNOFF_RUN=$(DERIVATIVE_RUN) the derivative.
SIGNOFF_RUN ?= $(DESIGN)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_RUN).toml
SIGNOFF_OUT ?= build/signoff-full
# --record writes the run's figures to runs/signoff.csv; --release then compares a run with them
SIGNOFF_ARGS ?=
LAYOUT_CHECKS := clock-report-final clock-structure floorplan-final slvt-final scan-wire workload-power ir-modes reset-x \
  scan-shift netlist-bist handoff counter-saturate $(if $(filter $(GRADE_RUN),$(SIGNOFF_RUN)),pin-order-8000)
SHIPPED_RUNS := $(DESIGN) $(GRADE_RUN) $(DERIVATIVE_RUN)
PROJECT_CHECKS := $(LAYOUT_CHECKS) timing-summary $(if $(filter $(SHIPPED_RUNS),$(SIGNOFF_RUN)),ir-signoff)

# Run one project check into its log and note the result: $(call project_check,CHECK)
define project_check
	if $(MAKE) --no-print-directory RUN=$(SIGNOFF_RUN) $(1) > $(SIGNOFF_OUT)-checks/$(1).log 2>&1; \
	then echo "signoff: $(1) passed" >> $(SIGNOFF_OUT).checks; \
	else echo "signoff: $(1) FAILED" >> $(SIGNOFF_OUT).checks; fi; \
	tail -2 $(SIGNOFF_OUT)-checks/$(1).log
endef

# The hand-off views are built before the sign-off command, which compares
# them with the kit. The checks of the layout run beside it, and the timing
# summary and the IR comparison read its reports after it.
signoff:
	rm -rf $(START) $(GRADE_RESULTS) $(DERIVATIVE_RESULTS) $(SIM_WORK) $(SIGNOFF_OUT).checks $(SIGNOFF_OUT)-checks
	$(MAKE) RUN=$(SIGNOFF_RUN) final $(if $(filter $(GRADE_RUN),$(SIGNOFF_RUN)),$(GRADE_RESULTS)/design.json,synth) \
	  $(if $(filter $(DERIVATIVE_RUN),$(SIGNOFF_RUN)),$(DERIVATIVE_RESULTS)/design.json $(DERIVATIVE_RESULTS)/ir_sources_signoff.toml)
	$(if $(filter $(SHIPPED_RUNS),$(SIGNOFF_RUN)),$(MAKE) RUN=$(SIGNOFF_RUN) handoff-views)
	@mkdir -p $(SIGNOFF_OUT)-checks; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & run=$$!; \
	  $(foreach check,$(LAYOUT_CHECKS),$(call project_check,$(check));) \
	  wait $$run; tail -3 $(SIGNOFF_OUT).log
	@$(call project_check,timing-summary)
	@$(if $(filter $(SHIPPED_RUNS),$(SIGNOFF_RUN)),export IR_SIGNOFF_REPORT=$(SIGNOFF_OUT); $(call project_check,ir-signoff))
	@cat $(SIGNOFF_OUT).checks
	@grep -h '^SIGNOFF' $(SIGNOFF_OUT).log
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT).log && ! grep -q FAILED $(SIGNOFF_OUT).checks

# Floorplan, scan and SLVT checks on the final layout
floorplan-final: $(RESULTS)/final.gds
	$(PYTHON) flow/check_floorplan.py --floorplan $(FLOORPLAN).def --placed $(RESULTS)/final.def --legal
slvt-final: $(RESULTS)/final.gds
	$(PYTHON) flow/slvt_share.py $(RESULTS)/final.def

# Checks of the placed design
$(foreach mode,$(MODES),$(RESULTS)/timing_$(mode).rpt): $(RESULTS)/timing_%.rpt: $(RESULTS)/7_place_detail.odb \
  flow/report_timing.tcl $(SDC_FILES)
	RESULTS=$(RESULTS) MODE=$* $(call layout,$(THREADS),flow/report_timing.tcl) > $(RESULTS)/timing_$*.log 2>&1 \
	  || (tail -20 $(RESULTS)/timing_$*.log; exit 1)
timing: $(foreach mode,$(MODES),$(RESULTS)/timing_$(mode).rpt)
	@grep -h -A1 '^# Placed' $^ | grep -v '^#\|^--'

slvt: $(RESULTS)/7_place_detail.odb
	$(PYTHON) flow/slvt_share.py $(RESULTS)/7_place_detail.def

check-floorplan: $(RESULTS)/7_place_detail.odb
	$(PYTHON) flow/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/7_place_detail.def --legal

$(RESULTS)/ir.rpt: $(RESULTS)/7_place_detail.odb flow/ir_estimate.tcl
	RESULTS=$(RESULTS) $(call layout,$(THREADS),flow/ir_estimate.tcl) > $(RESULTS)/ir.log 2>&1 || (tail -20 $(RESULTS)/ir.log; exit 1)
	@cat $@
ir: $(RESULTS)/ir.rpt

# The project's own checks on inputs that break their rules; each must fail
check-cases: $(RESULTS)/6_scan_stitch.odb
	@if $(PYTHON) flow/check_floorplan.py --floorplan tests/cases/bad_floorplan.def \
	  --placed tests/cases/bad_floorplan.def --legal; then echo "check-cases: the bad floorplan passed"; exit 1; \
	  else echo "check-cases: the bad floorplan failed, as it must"; fi
	@if $(PYTHON) flow/slvt_share.py tests/cases/slvt_over_limit.def; then echo "check-cases: the SLVT case passed"; exit 1; \
	  else echo "check-cases: the SLVT case failed, as it must"; fi
	@RESULTS=$(RESULTS) STAGE=6_scan_stitch MODE=func SDC=tests/cases/bad_constraints.sdc \
	  $(call layout,$(THREADS),flow/check_flow.tcl) > $(RESULTS)/check_cases.log 2>&1; status=$$?; \
	  grep '^check_flow:' $(RESULTS)/check_cases.log; \
	  if $(call unmatched_constraints,$(RESULTS)/check_cases.log) > /dev/null; then echo "check-cases: a constraint matches nothing"; status=1; fi; \
	  if [ $$status -eq 0 ]; then echo "check-cases: the bad constraints passed"; exit 1; fi; \
	  echo "check-cases: the bad constraints failed, as they must"

# The flow as CI runs it, through global placement and scan stitching
ci-flow: $(RESULTS)/6_scan_stitch.odb
	@for mode in $(MODES); do \
	  RESULTS=$(RESULTS) STAGE=6_scan_stitch MODE=$$mode $(call layout,$(THREADS),flow/check_flow.tcl) \
	    > $(RESULTS)/check_flow_$$mode.log 2>&1 || { grep '^check_flow:' $(RESULTS)/check_flow_$$mode.log; tail -5 $(RESULTS)/check_flow_$$mode.log; exit 1; }; \
	  grep '^check_flow:' $(RESULTS)/check_flow_$$mode.log; \
	  if $(call unmatched_constraints,$(RESULTS)/check_flow_$$mode.log); then echo "ci-flow: $$mode: a constraint matches nothing"; exit 1; fi; \
	done
	$(PYTHON) flow/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/6_scan_stitch.def

# Equivalence of the last netlist of the CI flow with the RTL
equivalence: $(RESULTS)/6_scan_stitch.odb
	$(call equivalence,$(realpath build)/$(RUN)/equivalence,$(RESULTS)/6_scan_stitch.v,$(RESULTS)/stages,\
	  $(addprefix $(SNAPSHOT)/,$(notdir $(SOURCES))),$(LIBERTY))

clean:
	rm -rf $(RESULTS)

FORCE:

# Simulation checks: reset from X, scan shift, and memory BIST on the netlist
SIM_WORK := build/simchecks
SIMULATOR = $(call simulate,{files},{top},{seed})
STITCHED_NETLIST := $(if $(wildcard $(RESULTS)/final.v),$(RESULTS)/final.v,$(RESULTS)/6_scan_stitch.v)
SIM_NETLIST ?= $(if $(wildcard $(RESULTS)/final.v),$(RESULTS)/final.v,$(RESULTS)/7_place_detail.v)

.PHONY: reset-x scan-shift netlist-bist doorbell-once ports-in-reset check-sims-fail workload-power check-power-fail

reset-x:
	$(PYTHON) tests/reset_x.py --simulator '$(SIMULATOR)' --netlist $(STITCHED_NETLIST) --work $(SIM_WORK)/reset_x

scan-shift:
	$(PYTHON) tests/scan_shift.py --simulator '$(SIMULATOR)' --netlist $(SIM_NETLIST) --work $(SIM_WORK)/scan_shift

netlist-bist:
	$(PYTHON) tests/netlist_bist.py --simulator '$(SIMULATOR)' --netlist $(SIM_NETLIST) --work $(SIM_WORK)/netlist_bist \
	  --period-ns $(CORE_PERIOD_NS)

# The command unit's doorbell rule on the run's RTL: a request is dropped once
# doorbell rung is set, and rung clears only when the vPE is resident again
doorbell-once: $(SOURCES)
	$(PYTHON) tests/doorbell_once.py --simulator '$(SIMULATOR)' --rtl $(dir $(firstword $(SOURCES))) \
	  --work $(SIM_WORK)/doorbell_once

# The ready outputs of the core and register domains with each reset alone,
# from its first cycle, at the run's core period
ports-in-reset: $(SOURCES)
	$(PYTHON) tests/ports_in_reset.py --simulator '$(SIMULATOR)' --rtl $(dir $(firstword $(SOURCES))) \
	  --period-ns $(CORE_PERIOD_NS) --work $(SIM_WORK)/ports_in_reset

# Power of the all-hit workload and of memory BIST from the netlist's activity, to choose the
# IR workload: on the final layout with its parasitics, or on the placed one before final exists
POWER_STAGE ?= $(if $(wildcard $(RESULTS)/final.odb),final,7_place_detail)
POWER_WORK ?= $(SIM_WORK)/workload_power
POWER_INPUTS = --simulator '$(SIMULATOR)' --layout '$(call layout,$(THREADS),{script})' \
  --netlist $(RESULTS)/$(POWER_STAGE).v --db $(RESULTS)/$(POWER_STAGE).odb \
  $(if $(filter final,$(POWER_STAGE)),--spef $(RESULTS)/final.spef) --config $(GRADE_CONFIG)

workload-power:
	$(PYTHON) tests/workload_power.py $(POWER_INPUTS) --period-ns $(CORE_PERIOD_NS) --work $(POWER_WORK)

# The power check on an activity run that stops halfway through the BIST window, where it must fail
check-power-fail:
	$(PYTHON) tests/workload_power.py $(POWER_INPUTS) --period-ns $(CORE_PERIOD_NS) --work $(POWER_WORK)_bad --workloads bist \
	  --sim-source tests/cases/workload_power_truncated.sv --must-fail 'activity of bist ends at .* before the window'
	$(PYTHON) tests/workload_power.py $(POWER_INPUTS) --period-ns 0.909 --work $(POWER_WORK)_period --workloads bist \
	  --must-fail 'core_clk simulated at 910 ps'

# Each check on its bad input, where it must fail with the failure named
check-sims-fail:
	$(PYTHON) tests/reset_x.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_reset_x_rtl \
	  --rtl-patch tests/cases/reset_x_tdo_unreset.patch --must-fail 'tap_tdo is x'
	$(PYTHON) tests/reset_x.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_reset_x_netlist --skip-rtl \
	  --netlist $(STITCHED_NETLIST) --netlist-edit tests/cases/reset_x_tap_start_unreset.edit --must-fail '_ready is x'
	$(PYTHON) tests/scan_shift.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_scan_link \
	  --netlist $(SIM_NETLIST) --edit tests/cases/scan_broken_link.edit --must-fail 'SCAN FAIL chain 5: '
	$(PYTHON) tests/scan_shift.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_scan_lockup \
	  --netlist $(SIM_NETLIST) --edit tests/cases/scan_lockups_bypassed.edit --must-fail 'SCAN FAIL chain [0-9]+: '
	$(PYTHON) tests/netlist_bist.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_netlist_bist \
	  --netlist $(SIM_NETLIST) --edit tests/cases/netlist_bist_fail_bit_stuck.edit --period-ns $(CORE_PERIOD_NS) \
	  --must-fail 'BIST status .*expected fail bits 00001000000'
	$(PYTHON) tests/netlist_bist.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_netlist_bist_period \
	  --netlist $(SIM_NETLIST) --period-ns 0.909 --must-fail 'core_clk simulated at 910 ps'
	@echo "check-sims-fail: every check failed on its bad input"

# Protocol models, outside CI
.PHONY: model ci
model:
	$(MAKE) -C proto

# The test command of the README, as CI runs it
ci:
	RESULTS=$(RESULTS) bash tests/run_ci.sh

# The README's layout picture, from the last stage built
LAST_DEF = $(lastword $(sort $(wildcard $(RESULTS)/[0-9]_*.def)) $(sort $(wildcard $(RESULTS)/1[0-9]_*.def)) $(wildcard $(RESULTS)/final.def))
PICTURE ?= doc/$(if $(filter $(DERIVATIVE_RUN),$(RUN)),layout_2to1,layout).png
picture:
	QT_QPA_PLATFORM=offscreen DEF=$(LAST_DEF) IMAGE=$(RESULTS)/readme_picture.png \
	  openroad -no_splash -exit flow/picture.tcl > $(RESULTS)/readme_picture.log 2>&1
	convert $(RESULTS)/readme_picture.png -resize 900x $(PICTURE)
	@echo "picture: $(PICTURE) from $(LAST_DEF)"

# Clock structure, timing summary, power and IR drop of every mode, and the hand-off views
include flow/clock.mk flow/power.mk flow/handoff.mk flow/counters.mk flow/grade.mk flow/derivative.mk
include tests/directed.mk
