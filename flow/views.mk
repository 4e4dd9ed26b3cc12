# HAND-OFF VIEWS
# The views are taken from the database of record, the ECO stage's result, so make eco comes first.
# ECO_RESULTS can name the same results in the build folder of another checkout, such as a release run's.
VIEWS := build/views
VIEWS_SCRATCH := build/views_scratch
RAW := $(VIEWS_SCRATCH)/raw
DATABASE := $(abspath $(ECO_RESULTS))/6_final
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STA = sta -no_splash -threads $(NUM_CORES) -exit

# The headers name the database by its place in a checkout, where make eco writes it.
DATABASE_NAME := build/flow/results/asap7/osimo_ipf/$(ECO_VARIANT)/6_final

FUNC_CORNERS := SS TT FF
SHIFT_CORNERS := SS FF
SPEF_VIEWS := $(foreach corner,$(FUNC_CORNERS),$(VIEWS)/osimo_ipf_$(corner).spef)
LIBERTY_VIEWS := $(foreach corner,$(FUNC_CORNERS),$(VIEWS)/osimo_ipf_func_$(corner).lib) \
                 $(foreach corner,$(SHIFT_CORNERS),$(VIEWS)/osimo_ipf_shift_$(corner).lib)
SDC_VIEWS := $(VIEWS)/osimo_ipf_func.sdc $(VIEWS)/osimo_ipf_shift.sdc
VIEW_FILES := $(VIEWS)/osimo_ipf.gds $(VIEWS)/osimo_ipf.lef $(SPEF_VIEWS) \
              $(VIEWS)/osimo_ipf.v $(VIEWS)/osimo_ipf_lvs.v $(SDC_VIEWS) $(LIBERTY_VIEWS)

.PHONY: views views-check views-tests views-manifest views-commit
views: views-check views-manifest

# DATABASE HASH
# The views depend on this hash, not on the database's files, so make never redoes a flow stage for a view
# and writes the views again only when the content of the database changes.
DATABASE_HASH := $(VIEWS_SCRATCH)/database.sha256

$(DATABASE_HASH): FORCE
	@mkdir -p $(@D)
	@cd $(dir $(DATABASE)) && sha256sum 6_final.odb 6_final.gds > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "database changed: $(DATABASE).odb"; fi

# Each view is written in a session of its own, timed, with its log and the tool's own output in the scratch folder.
define write_view
	@mkdir -p $(VIEWS) $(RAW)
	@TIMEFORMAT='$(@F): %R s'; time ($(1) > $(VIEWS_SCRATCH)/$(@F).log 2>&1) \
	  || { tail -n 20 $(VIEWS_SCRATCH)/$(@F).log; exit 1; }
endef

# HEADERS
# The rules that write the headers are in this file, so every view but the GDS depends on it.
# Each text view opens with what it holds, its rule, its script and its database, and carries no date, host or
# absolute path, so that a rebuild from the same database gives the same bytes.
# Arguments: comment start, comment end, the view's file, what it holds, its script.
define view_header
printf '$(1) %s$(2)\n' \
  '$(4)' \
  'Written by make views: rule $(3) in flow/views.mk, script $(5).' \
  'Database: $(DATABASE_NAME).odb (size and SHA-256 in views/MANIFEST.csv).'
endef

# RUN-TIME COPIES
# The timing models leave the input drivers and loads to the top level, whose own cells drive the block's pins.
MODEL_CONSTRAINTS := $(patsubst constraints/%,$(VIEWS_SCRATCH)/constraints/%,$(wildcard constraints/*.sdc))

$(VIEWS_SCRATCH)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' -e '/^ *set_load .*\[all_inputs\]/d' $< > $@

# The kit's clock gates have a GCLK fall arc conditioned on ENA or SE, which hides their rising arc from OpenSTA
# while scan_en is held at 1, so the registers behind every gate go untimed in scan shift. The copies drop that condition.
SEQUENTIAL_LIBS := $(foreach corner,SS TT FF,$(foreach flavour,L R SL,$(VIEWS_SCRATCH)/lib/asap7sc7p5t_SEQ_$(flavour)VT_$(corner)_nldm_220123.lib))

$(VIEWS_SCRATCH)/lib/%.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# LAYOUT
# The GDS is a copy, so it has the database's bytes.
$(VIEWS)/osimo_ipf.gds: $(DATABASE_HASH)
	$(call write_view,cp $(DATABASE).gds $@)

# write_abstract_lef writes no date and no path.
LEF_ABOUT = Abstract of osimo_ipf with signal pins, supply straps and obstructions.

$(VIEWS)/osimo_ipf.lef: $(DATABASE_HASH) flow/views_lef.tcl flow/views.mk
	$(call write_view,ODB=$(DATABASE).odb OUT=$(RAW)/$(@F) $(OPENROAD) flow/views_lef.tcl)
	{ $(call view_header,#,,$@,$(LEF_ABOUT),flow/views_lef.tcl); cat $(RAW)/$(@F); } > $@

# PARASITICS
# One extraction a corner, each in a session of its own, with the cut resistances of the platform's setRC.tcl.
# write_spef dates its header, so the *DATE field is left empty.
SPEF_ABOUT = Parasitics of osimo_ipf at $*, extracted by OpenRCX with rcx_patterns.rules of the ASAP7 platform.

$(SPEF_VIEWS): $(VIEWS)/osimo_ipf_%.spef: $(DATABASE_HASH) flow/views_spef.tcl flow/views.mk
	$(call write_view,CORNER=$* ODB=$(DATABASE).odb OUT=$(RAW)/$(@F) $(OPENROAD) flow/views_spef.tcl)
	{ $(call view_header,//,,$@,$(SPEF_ABOUT),flow/views_spef.tcl); \
	  echo '// The kit has one set of extraction rules, so the SS, TT and FF files hold the same parasitics.'; \
	  sed -n 's|^cut resistance|// Cut resistance|p' $(VIEWS_SCRATCH)/$(@F).log; \
	  sed 's/^\*DATE .*/*DATE ""/' $(RAW)/$(@F); } > $@

# NETLISTS
# write_verilog writes no date and no path.
SIMULATION_ABOUT = Netlist of osimo_ipf for simulation, without supply pins and without fill, decap or tap cells.
LVS_ABOUT = Netlist of osimo_ipf for LVS, with supply pins and every cell of the layout.

$(VIEWS)/osimo_ipf.v $(VIEWS)/osimo_ipf_lvs.v &: $(DATABASE_HASH) flow/views_netlist.tcl flow/views.mk
	$(call write_view,ODB=$(DATABASE).odb SIMULATION=$(RAW)/osimo_ipf.v LVS=$(RAW)/osimo_ipf_lvs.v $(OPENROAD) flow/views_netlist.tcl)
	{ $(call view_header,//,,$(VIEWS)/osimo_ipf.v,$(SIMULATION_ABOUT),flow/views_netlist.tcl); \
	  cat $(RAW)/osimo_ipf.v; } > $(VIEWS)/osimo_ipf.v
	{ $(call view_header,//,,$(VIEWS)/osimo_ipf_lvs.v,$(LVS_ABOUT),flow/views_netlist.tcl); \
	  cat $(RAW)/osimo_ipf_lvs.v; } > $(VIEWS)/osimo_ipf_lvs.v

# CONSTRAINTS
# The mode's constraints as read at SS with the extracted parasitics, written flat.
# write_sdc writes no path, and -no_timestamp leaves out its date.
SDC_ABOUT = Constraints of osimo_ipf in $* mode, read at SS with the extracted parasitics and written flat.

$(SDC_VIEWS): $(VIEWS)/osimo_ipf_%.sdc: $(DATABASE_HASH) $(VIEWS)/osimo_ipf_SS.spef $(wildcard constraints/*.sdc) \
  $(SEQUENTIAL_LIBS) flow/views_sdc.tcl flow/views_libraries.tcl flow/views.mk
	$(call write_view,MODE=$* CORNER=SS ODB=$(DATABASE).odb SPEF=$(VIEWS)/osimo_ipf_SS.spef SEQUENTIAL_LIBS=$(VIEWS_SCRATCH)/lib \
	  OUT=$(RAW)/$(@F) $(OPENROAD) flow/views_sdc.tcl)
	{ $(call view_header,#,,$@,$(SDC_ABOUT),flow/views_sdc.tcl); cat $(RAW)/$(@F); } > $@

# TIMING MODELS
# One corner a session: with several corners loaded, write_timing_model gives the fast view the slow clock-to-output.
# write_timing_model writes no date and no path.
$(LIBERTY_VIEWS): VIEW_MODE = $(word 1,$(subst _, ,$*))
$(LIBERTY_VIEWS): VIEW_CORNER = $(word 2,$(subst _, ,$*))
LIBERTY_ABOUT = Timing model of osimo_ipf in $(VIEW_MODE) mode at $(VIEW_CORNER).

$(LIBERTY_VIEWS): $(VIEWS)/osimo_ipf_%.lib: $(DATABASE_HASH) $(SPEF_VIEWS) $(MODEL_CONSTRAINTS) $(SEQUENTIAL_LIBS) \
  flow/views_liberty.tcl flow/views_libraries.tcl flow/views.mk
	$(call write_view,MODE=$(VIEW_MODE) CORNER=$(VIEW_CORNER) ODB=$(DATABASE).odb \
	  SPEF=$(abspath $(VIEWS)/osimo_ipf_$(VIEW_CORNER).spef) CONSTRAINTS=$(VIEWS_SCRATCH) \
	  SEQUENTIAL_LIBS=$(abspath $(VIEWS_SCRATCH)/lib) OUT=$(abspath $(RAW)/$(@F)) $(OPENROAD) flow/views_liberty.tcl)
	{ $(call view_header,/*, */,$@,$(LIBERTY_ABOUT),flow/views_liberty.tcl); cat $(RAW)/$(@F); } > $@

# MANIFEST
# The views too large to commit and the database of record, by size and SHA-256.
LARGE_VIEWS := $(VIEWS)/osimo_ipf.gds $(SPEF_VIEWS) $(VIEWS)/osimo_ipf.v $(VIEWS)/osimo_ipf_lvs.v

views-manifest: $(VIEWS)/MANIFEST.csv
$(VIEWS)/MANIFEST.csv: $(LARGE_VIEWS) $(DATABASE_HASH) flow/views.mk
	{ echo '# Views of osimo_ipf too large to commit, and the database they come from.'; \
	  echo '# Written by make views-manifest: rule $@ in flow/views.mk.'; \
	  echo file,bytes,sha256; \
	  for file in $(LARGE_VIEWS); do echo "$$file,$$(stat -c %s $$file),$$(sha256sum < $$file | cut -d ' ' -f 1)"; done; \
	  echo "$(DATABASE_NAME).odb,$$(stat -c %s $(DATABASE).odb),$$(awk '$$2 == "6_final.odb" {print $$1}' $(DATABASE_HASH))"; } > $@

# COMMITTED VIEWS
# After a release run, the checked views and the manifest are copied to views/ and committed.
COMMITTED_VIEWS := $(VIEWS)/osimo_ipf.lef $(LIBERTY_VIEWS) $(SDC_VIEWS) $(VIEWS)/MANIFEST.csv

views-commit: views
	cp $(COMMITTED_VIEWS) views/

# CHECKS
# The abstract against the technology and the timing model; each mode's models read back in OpenSTA.
views-check: $(VIEW_FILES)
	VIEWS=$(VIEWS) $(OPENROAD) flow/views_check_lef.tcl
	VIEWS=$(VIEWS) MODE=func CORNERS='$(FUNC_CORNERS)' SCRATCH=$(VIEWS_SCRATCH) $(STA) flow/views_check_liberty.tcl
	VIEWS=$(VIEWS) MODE=shift CORNERS='$(SHIFT_CORNERS)' SCRATCH=$(VIEWS_SCRATCH) $(STA) flow/views_check_liberty.tcl

# Each check must fail on a damaged copy of the views: an abstract without its VDD pin, and slow and fast models swapped.
DAMAGED := $(VIEWS_SCRATCH)/damaged

views-tests: TESTS := $(VIEWS_SCRATCH)/tests
views-tests: $(VIEW_FILES)
	@mkdir -p $(TESTS) $(DAMAGED)/supply $(DAMAGED)/corners
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(VIEWS)/osimo_ipf.lef > $(DAMAGED)/supply/osimo_ipf.lef
	cp $(VIEWS)/osimo_ipf_func_SS.lib $(DAMAGED)/supply/
	$(call expect_failure,views_supply,VIEWS=$(DAMAGED)/supply $(OPENROAD) flow/views_check_lef.tcl,FAIL VDD has no pin)
	cp $(VIEWS)/osimo_ipf_func_SS.lib $(DAMAGED)/corners/osimo_ipf_func_FF.lib
	cp $(VIEWS)/osimo_ipf_func_TT.lib $(DAMAGED)/corners/osimo_ipf_func_TT.lib
	cp $(VIEWS)/osimo_ipf_func_FF.lib $(DAMAGED)/corners/osimo_ipf_func_SS.lib
	$(call expect_failure,views_corners,VIEWS=$(DAMAGED)/corners MODE=func CORNERS='$(FUNC_CORNERS)' SCRATCH=$(VIEWS_SCRATCH) \
	  $(STA) flow/views_check_liberty.tcl,FAIL pf0_valid: clock-to-output at TT)
