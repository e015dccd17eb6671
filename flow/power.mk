# Power and static IR drop of every mode

# Each mode's activity on the final netlist, its power and its drop on the final
# layout with extracted parasitics; the reports go to the build folder
IR_MODES ?= workload bist shift capture
IR_WORK ?= $(SIM_WORK)/ir_modes
IR_INPUTS = --simulator '$(SIMULATOR)' --layout '$(call layout,$(THREADS),{script})' \
  --netlist $(RESULTS)/final.v --db $(RESULTS)/final.odb --spef $(RESULTS)/final.spef \
  --config $(GRADE_CONFIG) --limits $(LIMITS_FILE)

.PHONY: ir-modes check-ir-modes-fail ir-signoff check-ir-signoff-fail

ir-modes:
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns $(CORE_PERIOD_NS) --modes '$(IR_MODES)' --work $(IR_WORK) \
	  --reports $(RESULTS)

# The check on each bad input, where it must fail with the failure named
check-ir-modes-fail:
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns $(CORE_PERIOD_NS) --modes bist --work $(IR_WORK)_truncated \
	  --sim-source tests/cases/workload_power_truncated.sv --must-fail 'activity of bist ends at .* before the window'
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns $(CORE_PERIOD_NS) --modes bist --work $(IR_WORK)_dump_off \
	  --sim-source tests/cases/ir_modes_dump_off.sv --must-fail '^bist: no activity in the window'
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns $(CORE_PERIOD_NS) --modes capture --work $(IR_WORK)_renamed \
	  --layout-edit tests/cases/ir_modes_renamed_nets.tcl --must-fail 'pins annotated from the activity .* under 95 %'
	$(PYTHON) tests/ir_modes.py --work $(IR_WORK)_unparsed --parse-report tests/cases/ir_report_unparsed.rpt \
	  --must-fail 'the IR report has no Worstcase IR drop'
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns $(CORE_PERIOD_NS) --modes bist --work $(IR_WORK)_weak_grid \
	  --layout-edit tests/cases/ir_modes_weak_grid.tcl --must-fail '^bist: drop above'
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns 0.909 --modes bist --work $(IR_WORK)_period \
	  --must-fail 'core_clk simulated at 910 ps'
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns $(CORE_PERIOD_NS) --modes capture --work $(IR_WORK)_upper_power \
	  --layout-edit tests/cases/ir_modes_upper_power.tcl --must-fail 'the solver took .* \(upper\)'
	@echo "check-ir-modes-fail: every check failed on its bad input"

# The own solver on the sign-off command's IR workload, window and macro power, against the figures of a
# sign-off run of power and ir in IR_SIGNOFF_REPORT (its --out folder)
IR_SIGNOFF_REPORT ?=
ir-signoff:
	$(if $(IR_SIGNOFF_REPORT),,$(error ir-signoff: set IR_SIGNOFF_REPORT to the folder of a sign-off run of power and ir))
	$(PYTHON) tests/ir_modes.py $(IR_INPUTS) --period-ns $(CORE_PERIOD_NS) --modes signoff \
	  --work $(SIM_WORK)/ir_signoff_$(RUN) --signoff-report $(IR_SIGNOFF_REPORT)

# The comparison on sign-off folders that lack a report, a rail or a figure, where it must fail
check-ir-signoff-fail:
	$(PYTHON) tests/ir_modes.py --config $(GRADE_CONFIG) --work $(SIM_WORK)/ir_signoff_bad --modes signoff --parse-signoff \
	  --signoff-report tests/cases/ir_signoff_missing --must-fail 'cannot read the sign-off report'
	$(PYTHON) tests/ir_modes.py --config $(GRADE_CONFIG) --work $(SIM_WORK)/ir_signoff_bad --modes signoff --parse-signoff \
	  --signoff-report tests/cases/ir_signoff_no_vss --must-fail 'no drop/VSS item'
	$(PYTHON) tests/ir_modes.py --config $(GRADE_CONFIG) --work $(SIM_WORK)/ir_signoff_bad --modes signoff --parse-signoff \
	  --signoff-report tests/cases/ir_signoff_no_average --must-fail 'VSS.log: the IR report has no Average IR drop'
	@echo "check-ir-signoff-fail: every bad sign-off folder failed"
