# The low-power build (level iqc_lp): ECO 1's design with clock gates on register groups while they
# are idle, at the release's clocks, in the release's outline, pins and macro places. Its stages run
# the release's layout scripts, with the grade's floorplan and scan stitch, in a folder of the
# level's build (LP_ROOT) where flow/lp/ and constraints/lp/ add to them.

LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_SYNTH := $(LP)/synth
LP_PLACE := $(LP)/place
LP_LAYOUT := $(LP)/layout
LP_FINAL_DIR := $(LP)/final
LP_ROOT := $(LP)/run
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_SETTINGS := flow/lp/settings.tcl $(SETTINGS)
LP_CONSTRAINTS := $(CONSTRAINTS) $(wildcard constraints/lp/*.sdc)
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL_FILES))
# A stage's scripts: the release's, the grade's floorplan and stitch, and the level's own
LP_GRADE_SCRIPTS := floorplan release_floorplan scan_stitch
lp_script = $(wildcard flow/$(1).tcl $(if $(filter $(1),$(LP_GRADE_SCRIPTS)),flow/fast/$(1).tcl) flow/lp/$(1).tcl)

$(LP)/%: private STAGE_ROOT = $(abspath $(LP_ROOT))

.PHONY: lp-copy lp-synth lp-root lp-place lp-timing lp-final lp-gds lp-layout

# The copy: the release's sources, bench, model and cases with ECO 1's patches, then the level's.
# ECO 1's bench reads its cases from ECO 1's copy, so that copy is made too.
lp-copy: $(LP_SRC)/design.json

$(LP_SRC)/design.json: $(call content,$(ECO1_PATCHES) $(LP_PATCHES) $(ECO1_INPUTS) scripts/eco_design.py) | $(ECO1_SRC)/design.json
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/tests
	@cp -r rtl tb model design.json $(LP_SRC)/ && cp -r tests/cases $(LP_SRC)/tests/
	@for patch in $(ECO1_PATCHES) $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/eco_design.py --root $(LP_SRC)
	@echo "low-power copy in $(LP_SRC): $(notdir $(ECO1_PATCHES) $(LP_PATCHES))"

lp-synth: $(LP_SYNTH)/synth.v

$(LP_SYNTH)/synth.v: RTL_FILES = $(LP_RTL)
# The copy's RTL enters through its checksums, so that a new copy with the same RTL redoes no synthesis.
$(LP_RTL): $(LP_SRC)/design.json ;

# The level's folder: links to the release's layout scripts, also under flow/release/, to the
# grade's floorplan and stitch, and to the level's own scripts, and copies of the constraints,
# since synthesis reads an SDC only beside its own file. It is brought up to date in place on
# every call, so that a stage running there keeps its files.
LP_FLOW_OWN := $(notdir $(wildcard flow/lp/*.tcl))
lp-root:
	@mkdir -p $(LP_ROOT)/flow/release $(LP_ROOT)/constraints $(LP_ROOT)/tools
	@for file in flow/*.tcl; do ln -sf $(CURDIR)/$$file $(LP_ROOT)/$$file; ln -sf $(CURDIR)/$$file $(LP_ROOT)/flow/release/; done
	@for name in $(LP_GRADE_SCRIPTS); do ln -sf $(CURDIR)/flow/fast/$$name.tcl $(LP_ROOT)/flow/$$name.tcl; done
	@for file in $(LP_FLOW_OWN); do ln -sf $(CURDIR)/flow/lp/$$file $(LP_ROOT)/flow/$$file; done
	@for name in $(sort $(notdir $(wildcard constraints/*.sdc constraints/lp/*.sdc))); do \
	  file=constraints/$$name; [ -f constraints/lp/$$name ] && file=constraints/lp/$$name; \
	  cmp -s $$file $(LP_ROOT)/constraints/$$name || cp $$file $(LP_ROOT)/constraints/; done
	@ln -sf $(CURDIR)/tools/stage.tcl $(CURDIR)/tools/synth.tcl $(LP_ROOT)/tools/
	@find $(LP_ROOT) -xtype l -delete

# The release's floorplan as a DEF, on which the level's floorplan places its netlist
$(LP_PLACE)/release_floorplan.def: $(PLACE_DIR)/floorplan.odb $(call content,flow/fast/release_floorplan.tcl $(LP_SETTINGS)) | lp-root
	@$(call layout_stage,release_floorplan,$(LP_PLACE))

# Synthesis to the final timing, with the release's stage rules
$(eval $(call stage_rules,$(LP),$(LP_RTL),$(LP_SETTINGS),$(LP_CONSTRAINTS),lp_script,$(LP_PLACE)/release_floorplan.def,lp-root))
LP_FINAL := $(call final_files,$(LP_FINAL_DIR))
LP_CORNER_TIMING := $(call corner_reports,$(LP_FINAL_DIR))

# Spare cell clusters on the stitched placement, which the level's clock tree reads in its place
$(LP_PLACE)/spares.odb $(LP_PLACE)/spares.def $(LP_PLACE)/reports/spares.txt &: $(LP_PLACE)/placed.odb \
  $(call content,$(call lp_script,spares) $(LP_SETTINGS)) | lp-root
	@$(call layout_stage,spares,$(LP_PLACE))

$(LP_LAYOUT)/cts.odb: $(LP_PLACE)/spares.odb

# Placed timing in each functional mode at SS, the measure of every change before the tree, and
# the spare clusters on that placement
lp-place: $(LP_PLACE)/placed.def lp-timing $(LP_PLACE)/spares.def
lp-timing: $(LP_PLACE)/reports/func_A.summary.txt $(LP_PLACE)/reports/func_B.summary.txt

$(LP_FINAL_DIR)/$(DESIGN).gds: $(LP_FINAL_DIR)/final.def $(call content,flow/gds.py)
	@$(call timed,lp_gds,$(call gds_merge,$(LP_FINAL_DIR)))

lp-final: $(LP_FINAL) $(LP_CORNER_TIMING)
lp-gds: $(LP_FINAL_DIR)/$(DESIGN).gds
lp-layout: lp-final lp-gds

$(LP_FINAL_DIR)/layout.png: $(LP_FINAL_DIR)/final.def $(call content,flow/picture.py)
	@$(call timed,lp_picture,$(call layout_picture,$(LP_FINAL_DIR)))

doc/layout_lp.png: $(LP_FINAL_DIR)/layout.png
	cp $< $@

# Unit proofs against ECO 1, for each unit whose gates hold their registers. ECO 1's side takes
# 00_scan_enable.patch, whose ports read nothing. The tone generator's gate is not hold-equivalent
# (its scaling registers hold while ECO 1's follow tone_amp), so the bench stands for it.
.PHONY: lp-unit-proofs
LP_GOLDEN := $(LP)/golden
LP_PROVED_UNITS := solver fit sequencer coef_store
LP_UNIT_WRAPPERS := tests/equivalence/iqc_correlator_two_lanes.v
lp_unit_modules.correlator := iqc_correlator iqc_cordic iqc_clock_gate
lp_unit_modules.capture := iqc_capture iqc_sram_capture iqc_clock_gate
lp_unit_modules.solver := iqc_solver iqc_divider iqc_clock_gate
lp_unit_modules.fit := iqc_fit iqc_divider iqc_cordic_serial iqc_sram_normal iqc_clock_gate
lp_unit_modules.sequencer := iqc_sequencer iqc_sram_results iqc_sram_tones iqc_sync iqc_clock_gate
lp_unit_modules.coef_store := iqc_coef_store iqc_sram_coef iqc_sync iqc_clock_gate
lp_unit_top = $(if $(filter correlator,$*),iqc_correlator_two_lanes,iqc_$*)
lp_unit_clocks = clk $(if $(filter coef_store,$*),hclk)
lp_unit_files = $(patsubst %,$(1)/%.v,$(lp_unit_modules.$*)) $(if $(filter correlator,$*),$(abspath $(LP_UNIT_WRAPPERS)))

$(LP_GOLDEN)/rtl/iqc_top.v: $(ECO1_SRC)/design.json $(call content,lowpower/00_scan_enable.patch)
	@rm -rf $(LP_GOLDEN) && mkdir -p $(LP_GOLDEN) && cp -r $(ECO1_SRC)/rtl $(LP_GOLDEN)/
	@patch -s -p1 -d $(LP_GOLDEN) < lowpower/00_scan_enable.patch
