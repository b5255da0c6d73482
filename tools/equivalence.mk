# Equivalence rules (eqcheck), read after the stage rules. The job runs in the real folder,
# since eqcheck refuses paths through a link, and build/ may be one.
EQCHECK_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence/work

# A proof's recipe: $(call prove,FUNCTION,NAME,...), where FUNCTION is equivalence or
# netlist_equivalence and takes NAME and the rest. The verdict line must be in the job's output
# before the pass file is written.
define prove
$(call $(1),$(2),$(3),$(4),$(5),$(6))
grep Verdict $(EQCHECK_DIR)/$(2)/eqcheck.out
touch $@
endef

# The synthesized netlist with the RTL, then the placed, stitched netlist with the synthesized one
$(EQUIVALENCE)/synth.pass: $(SYNTH_DIR)/synth.v $(call content,tools/eqcheck.yaml)
	@$(call prove,equivalence,synth,$(SYNTH_DIR)/synth.v,$(SYNTH_DIR)/stages)

$(EQUIVALENCE)/placed.pass: $(PLACE_DIR)/placed.v $(EQUIVALENCE)/synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,placed,$(SYNTH_DIR)/synth.v,$(PLACE_DIR)/placed.v)

# The final netlist with the synthesized one, register by register
$(EQUIVALENCE)/final.pass: $(FINAL_DIR)/final.v $(EQUIVALENCE)/synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,final,$(SYNTH_DIR)/synth.v,$(FINAL_DIR)/final.v)

# ECO 1: the synthesized patched RTL with the patched RTL, then the ECO's final netlist with it
$(EQUIVALENCE)/eco1_synth.pass: RTL_FILES = $(ECO1_RTL)
$(EQUIVALENCE)/eco1_synth.pass: $(ECO1)/synth/synth.v $(call content,tools/eqcheck.yaml)
	@$(call prove,equivalence,eco1_synth,$(ECO1)/synth/synth.v,$(ECO1)/synth/stages)

$(EQUIVALENCE)/eco1_final.pass: $(ECO1)/final/final.v $(EQUIVALENCE)/eco1_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,eco1_final,$(ECO1)/synth/synth.v,$(ECO1)/final/final.v)

# The 1,228.8 MHz grade: its synthesis with its RTL, then its final netlist with that synthesis
$(EQUIVALENCE)/fast_synth.pass: RTL_FILES = $(FAST_RTL)
$(EQUIVALENCE)/fast_synth.pass: $(FAST_SYNTH)/synth.v $(call content,tools/eqcheck.yaml)
	@$(call prove,equivalence,fast_synth,$(FAST_SYNTH)/synth.v,$(FAST_SYNTH)/stages)

$(EQUIVALENCE)/fast_placed.pass: $(FAST_PLACE)/placed.v $(EQUIVALENCE)/fast_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,fast_placed,$(FAST_SYNTH)/synth.v,$(FAST_PLACE)/placed.v)

$(EQUIVALENCE)/fast_final.pass: $(FAST_FINAL_DIR)/final.v $(EQUIVALENCE)/fast_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,fast_final,$(FAST_SYNTH)/synth.v,$(FAST_FINAL_DIR)/final.v)

# The low-power build: its synthesis with its RTL, its placed and final netlists with that synthesis
$(EQUIVALENCE)/lp_synth.pass: RTL_FILES = $(LP_RTL)
$(EQUIVALENCE)/lp_synth.pass: $(LP_SYNTH)/synth.v $(call content,tools/eqcheck.yaml)
	@$(call prove,equivalence,lp_synth,$(LP_SYNTH)/synth.v,$(LP_SYNTH)/stages)

$(EQUIVALENCE)/lp_placed.pass: $(LP_PLACE)/placed.v $(EQUIVALENCE)/lp_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,lp_placed,$(LP_SYNTH)/synth.v,$(LP_PLACE)/placed.v)

$(EQUIVALENCE)/lp_final.pass: $(LP_FINAL_DIR)/final.v $(EQUIVALENCE)/lp_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,lp_final,$(LP_SYNTH)/synth.v,$(LP_FINAL_DIR)/final.v)

# Each unit whose gates hold their registers, against ECO 1's with the level's scan_en ports
$(EQUIVALENCE)/lp_unit_%.pass: $(LP_GOLDEN)/rtl/iqc_top.v $(LP_SRC)/design.json $(call content,tools/eqcheck_unit.yaml $(LP_UNIT_WRAPPERS))
	@$(call prove,unit_equivalence,lp_unit_$*,$(lp_unit_top),$(lp_unit_clocks),$(call lp_unit_files,$(LP_GOLDEN)/rtl),$(call lp_unit_files,$(LP_SRC)/rtl))

lp-unit-proofs: $(foreach unit,$(LP_PROVED_UNITS),$(EQUIVALENCE)/lp_unit_$(unit).pass)

# ECO 2 on the low-power build: its synthesis with its patched RTL, its final netlist with that
# synthesis
$(EQUIVALENCE)/eco2_synth.pass: RTL_FILES = $(ECO2_RTL)
$(EQUIVALENCE)/eco2_synth.pass: $(ECO2)/synth/synth.v $(call content,tools/eqcheck.yaml)
	@$(call prove,equivalence,eco2_synth,$(ECO2)/synth/synth.v,$(ECO2)/synth/stages)

$(EQUIVALENCE)/eco2_final.pass: $(ECO2)/final/final.v $(EQUIVALENCE)/eco2_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,eco2_final,$(ECO2)/synth/synth.v,$(ECO2)/final/final.v)

# The rectangular derivative: its synthesis with ECO 3's patched RTL, its placed and final netlists
# with that synthesis
$(EQUIVALENCE)/rect_synth.pass: RTL_FILES = $(ECO3_RTL)
$(EQUIVALENCE)/rect_synth.pass: $(RECT_SYNTH)/synth.v $(call content,tools/eqcheck.yaml)
	@$(call prove,equivalence,rect_synth,$(RECT_SYNTH)/synth.v,$(RECT_SYNTH)/stages)

$(EQUIVALENCE)/rect_placed.pass: $(RECT_PLACE)/placed.v $(EQUIVALENCE)/rect_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,rect_placed,$(RECT_SYNTH)/synth.v,$(RECT_PLACE)/placed.v)

$(EQUIVALENCE)/rect_final.pass: $(RECT_FINAL_DIR)/final.v $(EQUIVALENCE)/rect_synth.pass $(call content,tools/eqcheck_netlists.yaml)
	@$(call prove,netlist_equivalence,rect_final,$(RECT_SYNTH)/synth.v,$(RECT_FINAL_DIR)/final.v)
