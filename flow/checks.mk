# NETLIST CHECKS
# A shift through every scan chain of the final database, and a four-state run through reset on the
# synthesised netlist and on the ECO netlist.
CHECKS_BUILD := build/scan_flush
# CI runs them on the placed database, whose chains are already stitched.
SCAN_DATABASE ?= $(ECO_RESULTS)/6_final.odb

# The ECO netlist adds the scan stitching, the clock tree and the repair buffers to the synthesised one,
# and the ECO stage writes it with its GDS. CI runs the checks on the placed database and has no ECO
# netlist, so there the four-state run reads the synthesised netlist only.
XCHECK_ECO :=
ifeq ($(SCAN_DATABASE),$(ECO_RESULTS)/6_final.odb)
XCHECK_ECO := $(ECO_RESULTS)/6_final.gds
endif

.PHONY: scan-flush reset-xcheck checks-tests

scan-flush: $(SCAN_DATABASE)
	NUM_CORES=$(NUM_CORES) scripts/scan_flush.sh $(SCAN_DATABASE) $(CHECKS_BUILD)/flush

reset-xcheck: $(RESULTS)/1_2_yosys.v $(XCHECK_ECO)
	scripts/reset_xcheck.sh $(RESULTS)/1_2_yosys.v $(CHECKS_BUILD)/xcheck
ifneq ($(XCHECK_ECO),)
	scripts/reset_xcheck.sh $(ECO_RESULTS)/6_final.v $(CHECKS_BUILD)/xcheck_eco
else
	@echo "reset-xcheck: the ECO netlist is not checked here, because the checks run on $(SCAN_DATABASE)"
endif

# CHECK TESTS
# A chain cut at its scan input fails the trace, a flop that never shifts fails the simulation,
# and an unknown acknowledge fails the four-state run, on the ECO netlist too with physical cells added.
checks-tests: $(SCAN_DATABASE) $(RESULTS)/1_2_yosys.v $(XCHECK_ECO)
	@mkdir -p $(TESTS)
	ODB=$(SCAN_DATABASE) OUT=$(TESTS) $(OPENROAD) tests/cases/scan_faults.tcl > $(TESTS)/scan_faults.log 2>&1
	$(call expect_failure,scan_input,NUM_CORES=$(NUM_CORES) scripts/scan_flush.sh $(TESTS)/scan_input.odb $(TESTS)/scan_input,FAIL chain 3:)
	$(call expect_failure,scan_enable,NUM_CORES=$(NUM_CORES) scripts/scan_flush.sh $(TESTS)/scan_enable.odb $(TESTS)/scan_enable,FLUSH FAIL chain 7 )
	sed -f tests/cases/xcheck_fault.sed $(RESULTS)/1_2_yosys.v > $(TESTS)/xcheck_fault.v
	$(call expect_failure,reset_xcheck,scripts/reset_xcheck.sh $(TESTS)/xcheck_fault.v $(TESTS)/reset_xcheck,FAIL reg_ack is unknown)
ifneq ($(XCHECK_ECO),)
	sed -f tests/cases/xcheck_fault_eco.sed $(ECO_RESULTS)/6_final.v > $(TESTS)/xcheck_fault_eco.v
	$(call expect_failure,reset_xcheck_eco,scripts/reset_xcheck.sh $(TESTS)/xcheck_fault_eco.v $(TESTS)/reset_xcheck_eco,FAIL reg_ack is unknown)
endif
