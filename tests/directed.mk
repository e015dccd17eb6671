# Directed checks of the slice at its ports

.PHONY: directed-tests deschedule-ack axi-core-reset fetch-error-kept tap-update-edge check-port-faults-fail

# The four in turn, since each simulation takes the run's threads
directed-tests:
	$(MAKE) --no-print-directory deschedule-ack
	$(MAKE) --no-print-directory axi-core-reset
	$(MAKE) --no-print-directory fetch-error-kept
	$(MAKE) --no-print-directory tap-update-edge

# A descheduled update from a redistributor other than the entry's is applied,
# and acknowledged to the redistributor that the update names
deschedule-ack: $(SOURCES)
	$(PYTHON) tests/deschedule_other_redistributor.py --simulator '$(SIMULATOR)' --rtl $(dir $(firstword $(SOURCES))) \
	  --work $(SIM_WORK)/deschedule_other_redistributor

# No AXI transfer from the first reg_clk edge after a core reset takes effect
# until it ends, for back-to-back writes and reads, at the run's core period
axi-core-reset: $(SOURCES)
	$(PYTHON) tests/axi_in_core_reset.py --simulator '$(SIMULATOR)' --rtl $(dir $(firstword $(SOURCES))) \
	  --period-ns $(CORE_PERIOD_NS) --work $(SIM_WORK)/axi_in_core_reset

# A pending line whose fetch failed never clears the bits that the
# redistributor wrote into the table
fetch-error-kept: $(SOURCES)
	$(PYTHON) tests/pending_fetch_error.py --simulator '$(SIMULATOR)' --rtl $(dir $(firstword $(SOURCES))) \
	  --work $(SIM_WORK)/pending_fetch_error

# The BIST start bit loads at the fall of TCK in Update-DR, timed by the close
# of the MSI and command ports, at the run's core period
tap-update-edge: $(SOURCES)
	$(PYTHON) tests/tap_update_edge.py --simulator '$(SIMULATOR)' --rtl $(dir $(firstword $(SOURCES))) \
	  --period-ns $(CORE_PERIOD_NS) --work $(SIM_WORK)/tap_update_edge

# Each check on a copy of the RTL with its fault put back, where it must fail with the fault named
check-port-faults-fail:
	$(PYTHON) tests/deschedule_other_redistributor.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_deschedule_ack \
	  --rtl-patch tests/cases/deschedule_other_redistributor_fault.patch \
	  --must-fail 'descheduled from the other redistributor: no acknowledgement of type 2 to redistributor 0456'
	$(PYTHON) tests/axi_in_core_reset.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_axi_core_reset \
	  --period-ns $(CORE_PERIOD_NS) --rtl-patch tests/cases/axi_in_core_reset_fault.patch \
	  --must-fail 'write address taken at edge [0-9]+, with the core in reset'
	$(PYTHON) tests/pending_fetch_error.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_fetch_error_kept \
	  --rtl-patch tests/cases/pending_fetch_error_fault.patch \
	  --must-fail 'write clears pending table byte 204: 10 becomes 00'
	$(PYTHON) tests/tap_update_edge.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_tap_update_edge \
	  --period-ns $(CORE_PERIOD_NS) --rtl-patch tests/cases/tap_update_edge_fault.patch \
	  --must-fail 'msi_ready closed [0-9]+ core edges after the fall of TCK in Update-DR'
	$(PYTHON) tests/tap_update_edge.py --simulator '$(SIMULATOR)' --work $(SIM_WORK)/bad_tap_instruction_edge \
	  --period-ns $(CORE_PERIOD_NS) --rtl-patch tests/cases/tap_instruction_edge_fault.patch \
	  --must-fail 'instruction became [01]+ at [0-9]+, not at a fall of TCK'
	@echo "check-port-faults-fail: every check failed on its fault"
