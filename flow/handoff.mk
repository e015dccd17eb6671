# Fujairah-ITS hand-off views, each built from the final layout and read back

HANDOFF := $(RESULTS)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss ff
# Every mode has a model of its own: model_modes.py checks that modes meant to
# share one (a comma-separated list in HANDOFF_SHARED) have equal port timing.
# On the closing layout func and bist differ at cmd_valid.
HANDOFF_SHARED :=
HANDOFF_MODELS := func capture shift bist
# Model against flat timing at SS in func, in ps (*Fujairah-ITS integration notes*, "Hand-off views")
HANDOFF_TOLERANCE := 1.0
HANDOFF_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef)
HANDOFF_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/fujairah_its_$(mode)_$(corner).sdc))
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/fujairah_its_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/fujairah_its.gds $(HANDOFF)/fujairah_its.lef $(HANDOFF)/fujairah_its.v $(HANDOFF)/fujairah_its.spef \
  $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF)/fujairah_its.stil $(HANDOFF)/fujairah_its_tap.json \
  $(HANDOFF)/pins_root_complex.csv $(HANDOFF)/pins_mesh_stop.csv
HANDOFF_CHECKS := gds libs lef-lib netlist sdc spef scan tap pins
HANDOFF_CHECK = RESULTS=$(RESULTS) $(call layout,$(THREADS),flow/handoff_check.tcl)

.PHONY: handoff handoff-views $(addprefix handoff-check-,$(HANDOFF_CHECKS)) check-handoff-fail

handoff: handoff-views
	@failed=; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-$$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "handoff: FAIL, read-back failed:$$failed"; exit 1; fi; \
	  echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), every read-back passed"

handoff-views: $(HANDOFF_VIEWS)

# Layout, netlist and parasitics, as the final stage wrote them. No view
# names final.gds as a prerequisite, since its rule would check every stage
# back to synthesis; the merged GDS is written after final.def.
$(HANDOFF)/fujairah_its.gds: $(RESULTS)/final.def
	@mkdir -p $(@D)
	@test -f $(RESULTS)/final.gds || { echo "handoff: no $(RESULTS)/final.gds, run make final"; exit 1; }
	cp $(RESULTS)/final.gds $@
$(HANDOFF)/fujairah_its.v: $(RESULTS)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/fujairah_its.spef: $(RESULTS)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Abstract with the pins and the metal of the routed layout
$(HANDOFF)/fujairah_its.lef: $(RESULTS)/final.def flow/abstract.py
	@mkdir -p $(HANDOFF_WORK)
	$(KLAYOUT_PYTHON) flow/abstract.py --def $< $(foreach lef,$(HANDOFF_LEFS),--lef $(lef)) --out $@.new \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	@grep '^abstract:' $(HANDOFF_WORK)/abstract.log
	mv $@.new $@

# Stand-alone constraints and the timing model of one mode at one corner, in a session of their own
define timing_views
$(HANDOFF)/sdc/fujairah_its_$(1)_$(2).sdc: $(RESULTS)/final.odb $(RESULTS)/final.spef $(RESULTS)/final_$(1).sdc \
  flow/timing_model.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	RESULTS=$(RESULTS) HANDOFF=$(HANDOFF) MODE=$(1) CORNER=$(2) $(call layout,$(THREADS),flow/timing_model.tcl) \
	  > $(HANDOFF_WORK)/timing_model_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/timing_model_$(1)_$(2).log; exit 1)
	@grep '^timing_model: .*\(compared\|differ\|worst\|wrote\)' $(HANDOFF_WORK)/timing_model_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_views,$(mode),$(corner)))))

# One model for each group of modes with the same port timing, at each corner
define corner_models
$(HANDOFF_WORK)/modes_$(1).rpt: $(foreach mode,$(MODES),$(HANDOFF)/sdc/fujairah_its_$(mode)_$(1).sdc) flow/model_modes.py
	$(PYTHON) flow/model_modes.py $(foreach mode,$(MODES),$(mode)=$(HANDOFF_WORK)/fujairah_its_$(mode)_$(1).lib) \
	  $(if $(HANDOFF_SHARED),--same $(HANDOFF_SHARED)) --report $$@.new
	mv $$@.new $$@
$(foreach mode,$(HANDOFF_MODELS),$(HANDOFF)/lib/fujairah_its_$(mode)_$(1).lib): $(HANDOFF)/lib/fujairah_its_%_$(1).lib: \
  $(HANDOFF_WORK)/modes_$(1).rpt
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/fujairah_its_$$*_$(1).lib $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_models,$(corner))))

# Scan chains traced on the hand-off netlist
$(HANDOFF)/fujairah_its.stil: $(HANDOFF)/fujairah_its.v flow/scan_description.py
	$(PYTHON) flow/scan_description.py --netlist $< --out $@.new $(if $(wildcard $(RESULTS)/scan_chains.txt),--stitched $(RESULTS)/scan_chains.txt)
	mv $@.new $@

# TAP and BIST from the frozen RTL
$(HANDOFF)/fujairah_its_tap.json: rtl/its_tap.sv rtl/its_mbist.sv rtl/its_sync.sv rtl/its_pkg.sv rtl/fujairah_its.sv flow/tap_description.py
	@mkdir -p $(@D)
	$(PYTHON) flow/tap_description.py --out $@.new
	mv $@.new $@

# Pin order of the north and south edges
$(HANDOFF)/pins_root_complex.csv $(HANDOFF)/pins_mesh_stop.csv &: $(RESULTS)/final.def flow/pin_order.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) flow/pin_order.py --def $< --north $(HANDOFF)/pins_root_complex.csv --south $(HANDOFF)/pins_mesh_stop.csv

# Read-back of each view by the tool that consumes it
handoff-check-gds: $(HANDOFF)/fujairah_its.gds
	$(KLAYOUT_PYTHON) flow/gds_check.py --gds $< --def $(RESULTS)/final.def

# The block as one cell of its abstract and SS model in a top of its own, against flat timing in func
$(HANDOFF_WORK)/block_top.v: $(HANDOFF)/fujairah_its.v flow/block_wrapper.py
	$(PYTHON) flow/block_wrapper.py --netlist $< --out $@
define model_check
	CHECK=model WRAPPER=$(HANDOFF_WORK)/block_top.v LEF=$(1) LIB=$(2) SDC=$(HANDOFF_WORK)/model_func_ss.sdc \
	  FLAT=$(HANDOFF_WORK)/flat_ports_func_ss.txt REPORT=$(HANDOFF_WORK)/model_against_flat$(3).txt TOLERANCE=$(HANDOFF_TOLERANCE) \
	  $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check_model$(3).log 2>&1; status=$$?; grep '^handoff_check:' $(HANDOFF_WORK)/check_model$(3).log; \
	  grep -q '^handoff_check: \(PASS\|FAIL\)' $(HANDOFF_WORK)/check_model$(3).log || { echo "handoff_check: FAIL model, no verdict"; tail -5 $(HANDOFF_WORK)/check_model$(3).log; status=1; }
endef
handoff-check-lef-lib: $(HANDOFF)/fujairah_its.lef $(HANDOFF)/lib/fujairah_its_func_ss.lib $(HANDOFF_WORK)/block_top.v
	@$(call model_check,$(HANDOFF)/fujairah_its.lef,$(HANDOFF)/lib/fujairah_its_func_ss.lib,); exit $$status

handoff-check-libs: $(HANDOFF_LIBS)
	@CHECK=libs LIBS="$^" $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check_libs.log 2>&1; status=$$?; \
	  grep '^handoff_check:' $(HANDOFF_WORK)/check_libs.log || tail -5 $(HANDOFF_WORK)/check_libs.log; exit $$status

handoff-check-netlist: $(HANDOFF)/fujairah_its.v
	@CHECK=netlist NETLIST=$< $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check_netlist.log 2>&1; status=$$?; \
	  grep '^handoff_check:' $(HANDOFF_WORK)/check_netlist.log || tail -5 $(HANDOFF_WORK)/check_netlist.log; exit $$status

# Every constraint file reads on the netlist, and no name in it matches nothing
define sdc_check
	CHECK=sdc CORNER=$(2) NETLIST=$(HANDOFF)/fujairah_its.v SDC="$(1)" $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check_sdc$(3)_$(2).log 2>&1; \
	  status=$$?; grep '^handoff_check:' $(HANDOFF_WORK)/check_sdc$(3)_$(2).log || tail -5 $(HANDOFF_WORK)/check_sdc$(3)_$(2).log; \
	  if $(call unmatched_constraints,$(HANDOFF_WORK)/check_sdc$(3)_$(2).log); then \
	    echo "handoff_check: FAIL sdc at $(2): a name matches nothing"; status=1; fi
endef
handoff-check-sdc: $(HANDOFF_SDCS) $(HANDOFF)/fujairah_its.v
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call sdc_check,$$(ls $(HANDOFF)/sdc/fujairah_its_*_$$corner.sdc),$$corner,); [ $$status -eq 0 ] || exit 1; done

handoff-check-spef: $(HANDOFF)/fujairah_its.spef $(HANDOFF)/fujairah_its.v $(HANDOFF)/sdc/fujairah_its_func_ss.sdc
	@CHECK=spef NETLIST=$(HANDOFF)/fujairah_its.v SPEF=$< SDC=$(HANDOFF)/sdc/fujairah_its_func_ss.sdc $(HANDOFF_CHECK) \
	  > $(HANDOFF_WORK)/check_spef.log 2>&1; status=$$?; grep '^handoff_check:' $(HANDOFF_WORK)/check_spef.log; exit $$status

handoff-check-scan: $(HANDOFF)/fujairah_its.stil $(HANDOFF)/fujairah_its.v
	$(PYTHON) flow/scan_check.py --simulator '$(SIMULATOR)' --netlist $(HANDOFF)/fujairah_its.v --stil $< --work $(HANDOFF_WORK)/scan

handoff-check-tap: $(HANDOFF)/fujairah_its_tap.json $(HANDOFF)/fujairah_its.v
	$(PYTHON) flow/tap_check.py --simulator '$(SIMULATOR)' --netlist $(HANDOFF)/fujairah_its.v --description $< --work $(HANDOFF_WORK)/tap

handoff-check-pins: $(HANDOFF)/pins_root_complex.csv $(HANDOFF)/pins_mesh_stop.csv $(HANDOFF)/fujairah_its.lef
	$(PYTHON) flow/pin_order.py --north $(HANDOFF)/pins_root_complex.csv --south $(HANDOFF)/pins_mesh_stop.csv \
	  --check-lef $(HANDOFF)/fujairah_its.lef

# Each read-back on a bad input, where it must fail with the failure named
BAD := $(HANDOFF_WORK)/bad
define must_fail
	@output=$$($(1) 2>&1); status=$$?; printf '%s\n' "$$output" | grep -E '$(2)' | head -3; \
	  if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -qE '$(2)'; then \
	    echo "check-handoff-fail: $(3) did not fail as it must"; printf '%s\n' "$$output" | tail -5; exit 1; fi; \
	  echo "check-handoff-fail: $(3) failed, as it must"
endef

check-handoff-fail: handoff-views $(HANDOFF_WORK)/block_top.v
	@mkdir -p $(BAD)
	head -c 50000000 $(HANDOFF)/fujairah_its.gds > $(BAD)/truncated.gds
	$(call must_fail,$(KLAYOUT_PYTHON) flow/gds_check.py --gds $(BAD)/truncated.gds --def $(RESULTS)/final.def,^gds_check: FAIL .*cannot be read,a truncated GDS)
	head -c 1000000 $(HANDOFF)/lib/fujairah_its_shift_ff.lib > $(BAD)/fujairah_its_shift_ff.lib
	$(call must_fail,CHECK=libs LIBS="$(filter-out %_shift_ff.lib,$(HANDOFF_LIBS)) $(BAD)/fujairah_its_shift_ff.lib" $(HANDOFF_CHECK),^handoff_check: FAIL libs,a timing model cut short)
	sed -f tests/cases/handoff_lef_pin_removed.sed $(HANDOFF)/fujairah_its.lef > $(BAD)/pin_removed.lef
	$(call must_fail,$(call model_check,$(BAD)/pin_removed.lef,$(HANDOFF)/lib/fujairah_its_func_ss.lib,_bad_lef); exit $$status,^handoff_check: FAIL model,a LEF without the pin msi_valid)
	$(call must_fail,$(call model_check,$(HANDOFF)/fujairah_its.lef,$(HANDOFF)/lib/fujairah_its_func_ff.lib,_bad_lib); exit $$status,^handoff_check: FAIL model .*largest difference,the FF model in place of the SS one)
	sed -f tests/cases/handoff_netlist_unknown_cell.sed $(HANDOFF)/fujairah_its.v > $(BAD)/unknown_cell.v
	$(call must_fail,CHECK=netlist NETLIST=$(BAD)/unknown_cell.v $(HANDOFF_CHECK),^handoff_check: FAIL netlist,a netlist with a cell that no library has)
	sed -f tests/cases/handoff_sdc_misspelled_port.sed $(HANDOFF)/sdc/fujairah_its_func_ss.sdc > $(BAD)/fujairah_its_func_ss.sdc
	$(call must_fail,$(call sdc_check,$(BAD)/fujairah_its_func_ss.sdc,ss,_bad); exit $$status,^handoff_check: FAIL sdc,an SDC with a misspelled port)
	awk '/^\*D_NET/ { nets++ } nets <= 40000' $(HANDOFF)/fujairah_its.spef > $(BAD)/truncated.spef
	$(call must_fail,CHECK=spef NETLIST=$(HANDOFF)/fujairah_its.v SPEF=$(BAD)/truncated.spef SDC=$(HANDOFF)/sdc/fujairah_its_func_ss.sdc $(HANDOFF_CHECK),^handoff_check: FAIL spef .*with loads not annotated,a SPEF cut after 40000 nets)
	awk -f tests/cases/handoff_stil_reversed_cells.awk $(HANDOFF)/fujairah_its.stil > $(BAD)/reversed.stil
	$(call must_fail,$(PYTHON) flow/scan_check.py --simulator '$(SIMULATOR)' --netlist $(HANDOFF)/fujairah_its.v --stil $(BAD)/reversed.stil --work $(BAD)/scan,^scan-description: +SCAN FAIL chain 3,a STIL with 20 cells of chain 3 in reverse order)
	sed -f tests/cases/handoff_tap_wrong_code.sed $(HANDOFF)/fujairah_its_tap.json > $(BAD)/wrong_code.json
	$(call must_fail,$(PYTHON) flow/tap_check.py --simulator '$(SIMULATOR)' --netlist $(HANDOFF)/fujairah_its.v --description $(BAD)/wrong_code.json --work $(BAD)/tap,^tap-description: +TAP FAIL,a TAP description with a wrong BIST_STATUS code)
	awk -f tests/cases/handoff_pins_swapped.awk $(HANDOFF)/pins_root_complex.csv > $(BAD)/pins_root_complex.csv
	$(call must_fail,$(PYTHON) flow/pin_order.py --north $(BAD)/pins_root_complex.csv --south $(HANDOFF)/pins_mesh_stop.csv --check-lef $(HANDOFF)/fujairah_its.lef,^pin_order: FAIL,a north pin order with two pins swapped)
	$(call must_fail,$(PYTHON) flow/model_modes.py $(foreach mode,$(MODES),$(mode)=$(HANDOFF_WORK)/fujairah_its_$(mode)_ss.lib) --same func$(comma)capture,^model_modes: FAIL func and capture,func and capture taken as one model)
	@echo "check-handoff-fail: every read-back failed on its bad input"
