# ECO
# The ECO repairs the routed database of the base variant and writes its own variant, so that the
# base results stay as routed. ECO_SOURCE may name the results of another build.
ECO_VARIANT := eco
ECO_SOURCE ?= $(RESULTS)
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/osimo_ipf/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# The stage is redone when the content of its scripts changes (see CONTENT STAMPS in the Makefile).
$(STAMPS)/eco.hash: STAGE_INPUTS = flow/eco.tcl scripts/router_markers.tcl
$(STAMPS)/eco.hash: STAGE_SETTINGS = ECO
$(STAMPS)/round3.hash: STAGE_INPUTS = flow/eco_round3.tcl scripts/router_markers.tcl
$(STAMPS)/round3.hash: STAGE_SETTINGS = ECO
$(STAMPS)/trim.hash: STAGE_INPUTS = flow/eco_clock_trim.tcl
$(STAMPS)/trim.hash: STAGE_SETTINGS = CLOCK_TRIM

# The clock trim chooses its buffers in a run of its own, on the routed database and its extraction.
$(ECO_RESULTS)/6_0_clock_trim.txt: $(ECO_SOURCE)/6_final.odb $(STAMPS)/trim.hash
	$(ECO_ORFS) ECO_SOURCE=$(abspath $(ECO_SOURCE)) RUN_SCRIPT=$(CURDIR)/flow/eco_clock_trim.tcl RUN_LOG_NAME_STEM=6_0_clock_trim run

# Round 1 repairs the routed database after the clock trim. Round 2 repairs round 1's result on its extraction,
# since round 1 times the nets that it changes from their global routes (flow/eco.tcl, section ROUNDS).
$(ECO_RESULTS)/6_0_eco1.odb: $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_0_clock_trim.txt $(STAMPS)/eco.hash
	$(ECO_ORFS) ECO_SOURCE=$(abspath $(ECO_SOURCE)) ECO_ROUND=1 ECO_INPUT=$(abspath $(ECO_SOURCE))/6_final \
	  ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_0_eco1 RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco1 run

$(ECO_RESULTS)/6_0_eco2.odb: $(ECO_RESULTS)/6_0_eco1.odb
	$(ECO_ORFS) ECO_SOURCE=$(abspath $(ECO_SOURCE)) ECO_ROUND=2 ECO_INPUT=$(abspath $(ECO_RESULTS))/6_0_eco1 \
	  ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_0_eco2 RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco2 run

# Round 3 mends on round 2's extraction what rounds 1 and 2 cannot see (flow/eco_round3.tcl): it trims the
# clock skew by the Vt of leaf clock buffers, which changes no wire, and gives a stronger driver to each net that
# misses a slew or capacitance limit. With nothing to mend it changes nothing and routes nothing.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco2.odb $(STAMPS)/round3.hash
	$(ECO_ORFS) ECO_INPUT=$(abspath $(ECO_RESULTS))/6_0_eco2 ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_1_fill \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_round3.tcl RUN_LOG_NAME_STEM=6_0_eco3 run

# The final report, the GDS and the hand-off files of the variant follow the stock final stage.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
