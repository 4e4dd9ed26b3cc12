# SETTINGS
SHELL := /bin/bash
FLOW_BUILD := build/flow
RESULTS := $(FLOW_BUILD)/results/asap7/osimo_ipf/base
STAMPS := $(FLOW_BUILD)/stamps
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = TMPDIR=/tmp openroad -no_splash -threads $(NUM_CORES) -exit

# The ECO stage repairs the routed database into a variant of its own, the database of record.
include flow/eco.mk

# STAGE INPUTS
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/common.sdc constraints/ports.sdc constraints/scan_ports.sdc constraints/flow.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS := flow/netlist.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/detail_place_post.tcl
CTS_INPUTS := flow/netlist.tcl flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_INPUTS :=
FINAL_INPUTS := flow/final_pre.tcl

.PHONY: all synth floorplan place cts route final gds ci-flow flow-checks clock-tree clock-tests power-sources flow-tests clean-flow FORCE
all: gds

# CONTENT STAMPS
# A stamp file changes only when the hash of its inputs changes, so a fresh checkout with new dates redoes nothing.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(STAMPS)
	@(cat /dev/null $(STAGE_INPUTS); grep -E '^export [A-Z_]*($(STAGE_SETTINGS))' flow/config.mk; echo '$(DONT_USE)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(STAMPS)/synth.hash: STAGE_INPUTS = $(SYNTH_INPUTS)
$(STAMPS)/synth.hash: STAGE_SETTINGS = DESIGN|PLATFORM|VERILOG|SDC_FILE|ADDITIONAL|CORNER|ASAP7|SYNTH|ABC|ADDER
$(STAMPS)/floorplan.hash: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(STAMPS)/floorplan.hash: STAGE_SETTINGS = DIE_AREA|CORE_AREA|MACRO|FLOORPLAN|TAPCELL|PDN
$(STAMPS)/place.hash: STAGE_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/place.hash: STAGE_SETTINGS = PLACE|GPL|ASYNC|SCAN|SLEW|CAP
$(STAMPS)/cts.hash: STAGE_INPUTS = $(CTS_INPUTS)
$(STAMPS)/cts.hash: STAGE_SETTINGS = CTS|HOLD|SETUP|SRAM|OSIMO
$(STAMPS)/route.hash: STAGE_INPUTS = $(ROUTE_INPUTS)
$(STAMPS)/route.hash: STAGE_SETTINGS = ROUTING|ROUTE|SLEW|CAP|SETUP|HOLD
$(STAMPS)/final.hash: STAGE_INPUTS = $(FINAL_INPUTS)
$(STAMPS)/final.hash: STAGE_SETTINGS = FINAL|GDS

# STAGES
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.hash
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.hash
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.hash
	$(ORFS) do-route

final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.hash
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# CI: FLOW THROUGH PLACEMENT
ci-flow: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory flow-checks
	signoff run signoff/osimo_ipf.toml --early $(RESULTS)/3_place.odb

# PLACED DESIGN CHECKS
flow-checks: $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_place.odb SDC=constraints/flow.sdc $(OPENROAD) scripts/check_placed.tcl
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	DESIGN_FILE=$(RESULTS)/3_place.odb $(OPENROAD) scripts/slvt_share.tcl

clock-tree: $(ECO_RESULTS)/6_final.gds
	for corner in SS TT FF; do ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef CORNER=$$corner \
	  $(OPENROAD) scripts/clock_tree.tcl || exit 1; done

power-sources: $(RESULTS)/2_floorplan.odb
	ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl | sed -n '/^# Generated/,$$p' > $(FLOW_BUILD)/power_sources.toml
	@echo "wrote $(FLOW_BUILD)/power_sources.toml"

# IR MAPS
# The drop maps of runs/ir: the grid trials on run 3's database and run 3's sign-off against the sign-off of the
# design of record. The trial and run 3 inputs exist only on the machine that made them (runs/ir/README.rst).
IR_SIGNOFF ?= build/signoff/osimo_ipf
IR_RUN ?= 6
.PHONY: ir-maps
ir-maps:
	scripts/ir_maps.sh $(IR_SIGNOFF) $(IR_RUN)

# LAYOUT PICTURES
$(FLOW_BUILD)/pictures/%.png: $(RESULTS)/%.odb
	@mkdir -p $(FLOW_BUILD)/pictures
	ODB=$< DEF=$(FLOW_BUILD)/pictures/$*.def $(OPENROAD) scripts/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/pictures/$*.def -rd png_file=$@ -r scripts/layout_picture.py

# CHECK TESTS
# Each check of the flow must fail on a damaged copy or a bad input, with the expected message.
TESTS := $(FLOW_BUILD)/tests

define expect_failure
	@if $(2) > $(TESTS)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(TESTS)/$(1).log || { echo "$(1): '$(3)' missing from $(TESTS)/$(1).log"; exit 1; }
	@echo "$(1): fails as expected"
endef

flow-tests: $(RESULTS)/3_place.odb
	@mkdir -p $(TESTS)
	ODB=$(RESULTS)/3_place.odb OUT=$(TESTS)/floorplan_faults.odb $(OPENROAD) tests/cases/floorplan_faults.tcl > $(TESTS)/floorplan_faults.log 2>&1
	$(call expect_failure,floorplan,ODB=$(TESTS)/floorplan_faults.odb $(OPENROAD) scripts/check_floorplan.tcl,FAIL port miss0_valid)
	ODB=$(RESULTS)/3_place.odb OUT=$(TESTS)/placement_faults.odb $(OPENROAD) tests/cases/placement_faults.tcl > $(TESTS)/placement_faults.log 2>&1
	$(call expect_failure,placement,ODB=$(TESTS)/placement_faults.odb SDC=constraints/flow.sdc $(OPENROAD) scripts/check_placed.tcl,FAIL macro)
	$(call expect_failure,unmatched,ODB=$(RESULTS)/3_place.odb SDC=tests/cases/unmatched.sdc $(OPENROAD) scripts/check_placed.tcl,not found)
	$(call expect_failure,unconstrained,ODB=$(RESULTS)/3_place.odb SDC=tests/cases/unconstrained.sdc $(OPENROAD) scripts/check_placed.tcl,FAIL check_setup)
	$(call expect_failure,router_markers,tclsh scripts/router_markers.tcl tests/cases/router_markers.rpt,FAIL 2 router markers)
	$(call expect_failure,ir_map,python3 scripts/ir_map.py --outlines runs/ir/macros_run6.txt --out $(TESTS)/ir_map_bad.png \
	  --panel tests/cases/ir_map_bad.csv 0.7 damaged tests/cases,FAIL tests/cases/ir_map_bad.csv:4)
	$(call expect_failure,slvt,DESIGN_FILE=tests/cases/slvt_heavy.v $(OPENROAD) scripts/slvt_share.tcl,FAIL SLVT share)
	python3 tests/cases/power_pair_vcd.py $(TESTS)/power_workload.vcd 50
	python3 tests/cases/power_pair_vcd.py $(TESTS)/power_virus.vcd 60
	$(call expect_failure,power,DESIGN_FILE=tests/cases/power_pair.v TOP=power_pair SDC=tests/cases/power_pair.sdc SCOPE=tb/dut \
	  WORKLOAD_ACTIVITY=$(TESTS)/power_workload.vcd VIRUS_ACTIVITY=$(TESTS)/power_virus.vcd $(OPENROAD) scripts/power_ratio.tcl,FAIL the virus)

# The clock-tree check needs a built tree, so its test runs with make signoff, not in CI.
clock-tests: $(RESULTS)/4_cts.odb
	@mkdir -p $(TESTS)
	ODB=$(RESULTS)/4_cts.odb OUT=$(TESTS)/clock_faults.odb $(OPENROAD) tests/cases/clock_faults.tcl > $(TESTS)/clock_faults.log 2>&1
	$(call expect_failure,clock,ODB=$(TESTS)/clock_faults.odb CORNER=SS $(OPENROAD) scripts/clock_tree.tcl,FAIL skew)

clean-flow:
	rm -rf $(FLOW_BUILD)

# SIGN-OFF
SIGNOFF := signoff run signoff/osimo_ipf.toml -j $(NUM_CORES)

.PHONY: ci bench signoff signoff-record
# The test command of the README: checks of the sources, the flow through placement, the early
# constraint check and the tests of the project's own scripts.
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory flow-tests
	$(MAKE) --no-print-directory reset-xcheck scan-flush checks-tests SCAN_DATABASE=$(RESULTS)/3_place.odb

bench:
	$(SIGNOFF) --only design,bench --out build/signoff_bench

# Every level from a clean checkout to GDS, the project's own scripts, the hand-off views, then every check of
# the sign-off. make signoff writes the sign-off record; make release holds the run to the release bars instead
# (nothing may be open) and compares its figures with the committed record.
SIGNED := -D results=$(ECO_RESULTS) -D final=6_final
SIGNOFF_FLAGS ?= --record

.PHONY: release
signoff: eco
	$(MAKE) --no-print-directory clock-tests
	$(MAKE) --no-print-directory clock-tree
	$(MAKE) --no-print-directory reset-xcheck scan-flush checks-tests
	DESIGN_FILE=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl
	$(MAKE) --no-print-directory power-ratio
	$(MAKE) --no-print-directory power-corners
	$(MAKE) --no-print-directory views
	$(SIGNOFF) $(SIGNED) $(SIGNOFF_FLAGS)

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff-record: eco
	$(SIGNOFF) $(SIGNED) --record

# POWER RATIO
# Virus and workload activity on the final netlist, and their standard-cell power at TT with extracted parasitics.
# The compressed activity files are handed over in runs/activity/.
POWER := build/power

.PHONY: power-ratio
power-ratio: $(ECO_RESULTS)/6_final.gds
	SPEF=$(POWER)/6_final.spef scripts/power_activity.sh $(ECO_RESULTS)/6_final.odb $(POWER) runs/activity
	set -o pipefail; DESIGN_FILE=$(ECO_RESULTS)/6_final.odb SDC=constraints/func.sdc SPEF=$(POWER)/6_final.spef \
	  SCOPE=power_trace_top/bench/dut WORKLOAD_ACTIVITY=$(POWER)/workload.saif VIRUS_ACTIVITY=$(POWER)/virus.saif \
	  $(OPENROAD) scripts/power_ratio.tcl 2>&1 | tee $(POWER)/ratio.log
	scripts/activity_readme.sh $(ECO_RESULTS)/6_final.odb $(POWER) runs/activity

# Power of both runs at SS, TT and FF, from the activity and parasitics that make power-ratio wrote.
.PHONY: power-corners
power-corners:
	@for file in $(POWER)/virus.saif $(POWER)/workload.saif $(POWER)/6_final.spef; do \
	  test -f $$file || { echo "FAIL $$file is missing: run make power-ratio first"; exit 1; }; done
	set -o pipefail; for corner in SS TT FF; do CORNER=$$corner DESIGN_FILE=$(ECO_RESULTS)/6_final.odb SDC=constraints/func.sdc \
	  SPEF=$(POWER)/6_final.spef SCOPE=power_trace_top/bench/dut VIRUS_ACTIVITY=$(POWER)/virus.saif \
	  WORKLOAD_ACTIVITY=$(POWER)/workload.saif $(OPENROAD) scripts/power_corners.tcl > $(POWER)/corner_$$corner.log 2>&1 \
	  || { tail -5 $(POWER)/corner_$$corner.log; exit 1; }; done
	grep -h '^POWER ' $(POWER)/corner_SS.log $(POWER)/corner_TT.log $(POWER)/corner_FF.log | tee $(POWER)/corners.txt
	@test $$(grep -c '^POWER ' $(POWER)/corners.txt) -eq 6 || { echo "FAIL expected 6 power lines"; exit 1; }
include flow/views.mk
include flow/checks.mk
