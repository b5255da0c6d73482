# The 1,228.8 MHz grade (level iqc_fast): ECO 1's design with the grade's own RTL patches, clk_a at
# 813.8 ps, in the release's outline, pins and macro places. Its stages run the release's layout
# scripts in a folder of the grade's build (FAST_ROOT) whose flow/ and constraints/ link to the
# release's files, except where the grade has its own: flow/fast/ and constraints/fast/.

FAST := $(BUILD)/fast
FAST_SRC := $(FAST)/src
FAST_SYNTH := $(FAST)/synth
FAST_PLACE := $(FAST)/place
FAST_LAYOUT := $(FAST)/layout
FAST_FINAL_DIR := $(FAST)/final
FAST_ROOT := $(FAST)/run
FAST_PERIOD_NS := 0.8138
FAST_PATCHES := $(sort $(wildcard grade/fast/*.patch))
FAST_SETTINGS := flow/fast/settings.tcl $(SETTINGS)
FAST_CONSTRAINTS := $(wildcard constraints/fast/*.sdc) constraints/common.sdc constraints/ports.sdc
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
# A stage's scripts: the release's, and the grade's own where it has one
fast_script = $(wildcard flow/$(1).tcl flow/fast/$(1).tcl)

# Only the grade's targets run in its folder; what they need of the release's build does not.
$(FAST)/%: private STAGE_ROOT = $(abspath $(FAST_ROOT))

.PHONY: fast-copy fast-synth fast-root fast-place fast-timing fast-final fast-gds fast-layout

# The copy: the release's sources, bench, model and cases with ECO 1's patches, then the grade's,
# and its design.json at the grade's clk_a, so that the bench runs there
fast-copy: $(FAST_SRC)/design.json

$(FAST_SRC)/design.json: $(call content,$(ECO1_PATCHES) $(FAST_PATCHES) $(ECO1_INPUTS) scripts/eco_design.py)
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)/tests
	@cp -r rtl tb model design.json $(FAST_SRC)/ && cp -r tests/cases $(FAST_SRC)/tests/
	@for patch in $(ECO1_PATCHES) $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/eco_design.py --root $(FAST_SRC) --period clk_a=$(FAST_PERIOD_NS) --sdc constraints/fast/func_A.sdc
	@echo "grade's copy in $(FAST_SRC): $(notdir $(ECO1_PATCHES) $(FAST_PATCHES))"

# Synthesis of the grade's RTL with the grade's flow constraints
fast-synth: $(FAST_SYNTH)/synth.v

$(FAST_SYNTH)/synth.v: RTL_FILES = $(FAST_RTL)
# The copy's RTL files enter through their checksums, so that a new copy with the same RTL (after a
# change to the bench or model alone) redoes no synthesis.
$(FAST_RTL): $(FAST_SRC)/design.json ;

# The grade's folder: links to the release's layout scripts, also under flow/release/ for the
# grade's scripts that add to them, links to the grade's own scripts, and copies of the constraints,
# since synthesis reads an SDC only beside its own file. It is brought up to date on every call,
# in place, so that a stage running there meanwhile keeps its files, and changes no result by itself.
FAST_FLOW_OWN := $(notdir $(wildcard flow/fast/*.tcl))
fast-root:
	@mkdir -p $(FAST_ROOT)/flow/release $(FAST_ROOT)/constraints $(FAST_ROOT)/tools
	@for file in flow/*.tcl; do ln -sf $(CURDIR)/$$file $(FAST_ROOT)/$$file; ln -sf $(CURDIR)/$$file $(FAST_ROOT)/flow/release/; done
	@for file in $(FAST_FLOW_OWN); do ln -sf $(CURDIR)/flow/fast/$$file $(FAST_ROOT)/flow/$$file; done
	@for name in $(sort $(notdir $(wildcard constraints/*.sdc constraints/fast/*.sdc))); do \
	  file=constraints/$$name; [ -f constraints/fast/$$name ] && file=constraints/fast/$$name; \
	  cmp -s $$file $(FAST_ROOT)/constraints/$$name || cp $$file $(FAST_ROOT)/constraints/; done
	@ln -sf $(CURDIR)/tools/stage.tcl $(CURDIR)/tools/synth.tcl $(FAST_ROOT)/tools/
	@find $(FAST_ROOT) -xtype l -delete

# The release's floorplan as a DEF, on which the grade's floorplan places its netlist
$(FAST_PLACE)/release_floorplan.def: $(PLACE_DIR)/floorplan.odb $(call content,flow/fast/release_floorplan.tcl $(FAST_SETTINGS)) | fast-root
	@$(call layout_stage,release_floorplan,$(FAST_PLACE))

# Synthesis to the final timing, in the grade's folder with the release's stage rules
$(eval $(call stage_rules,$(FAST),$(FAST_RTL),$(FAST_SETTINGS),$(FAST_CONSTRAINTS),fast_script,$(FAST_PLACE)/release_floorplan.def,fast-root))
FAST_FINAL := $(call final_files,$(FAST_FINAL_DIR))
FAST_CORNER_TIMING := $(call corner_reports,$(FAST_FINAL_DIR))

# Placed timing in each functional mode at SS, the measure of every change before the tree
fast-place: $(FAST_PLACE)/placed.def fast-timing
fast-timing: $(FAST_PLACE)/reports/func_A.summary.txt $(FAST_PLACE)/reports/func_B.summary.txt

# GDS, as the release's
$(FAST_FINAL_DIR)/$(DESIGN).gds: $(FAST_FINAL_DIR)/final.def $(call content,flow/gds.py)
	@$(call timed,fast_gds,$(call gds_merge,$(FAST_FINAL_DIR)))

fast-final: $(FAST_FINAL) $(FAST_CORNER_TIMING)
fast-gds: $(FAST_FINAL_DIR)/$(DESIGN).gds
fast-layout: fast-final fast-gds

# Picture of the grade's placement, drawn as the release's
$(FAST_FINAL_DIR)/layout.png: $(FAST_FINAL_DIR)/final.def $(call content,flow/picture.py)
	@$(call timed,fast_picture,$(call layout_picture,$(FAST_FINAL_DIR)))

doc/layout_fast.png: $(FAST_FINAL_DIR)/layout.png
	cp $< $@
