# The rectangular derivative (level iqc_rect): ECO 3's patched RTL, synthesized afresh and laid out
# on a plain 1.4:1 rectangle with the low-power build's settings. Its stages run the release's
# layout scripts in a folder of the level's build (RECT_ROOT), where the grade's scan stitch, the
# low-power build's spare and tree stages and the rectangle's floorplan take their places.

RECT := $(BUILD)/rect
RECT_SYNTH := $(RECT)/synth
RECT_PLACE := $(RECT)/place
RECT_LAYOUT := $(RECT)/layout
RECT_FINAL_DIR := $(RECT)/final
RECT_ROOT := $(RECT)/run
RECT_SETTINGS := flow/rect/settings.tcl $(LP_SETTINGS)
rect_script = $(wildcard flow/$(1).tcl $(if $(filter scan_stitch,$(1)),flow/fast/$(1).tcl) flow/lp/$(1).tcl flow/rect/$(1).tcl)

$(RECT)/%: private STAGE_ROOT = $(abspath $(RECT_ROOT))

.PHONY: rect-root rect-synth rect-place rect-timing rect-final rect-gds rect-layout

# The level's folder: the release's scripts, also under flow/release/, the low-power build's under
# flow/lp/ and in their places, the grade's stitch, the rectangle's own, and copies of the
# low-power build's constraints
RECT_LP_OWN := $(notdir $(wildcard flow/lp/*.tcl))
RECT_OWN := $(notdir $(wildcard flow/rect/*.tcl))
rect-root:
	@mkdir -p $(RECT_ROOT)/flow/release $(RECT_ROOT)/flow/lp $(RECT_ROOT)/constraints $(RECT_ROOT)/tools
	@for file in flow/*.tcl; do ln -sf $(CURDIR)/$$file $(RECT_ROOT)/$$file; ln -sf $(CURDIR)/$$file $(RECT_ROOT)/flow/release/; done
	@ln -sf $(CURDIR)/flow/fast/scan_stitch.tcl $(RECT_ROOT)/flow/scan_stitch.tcl
	@for file in $(RECT_LP_OWN); do ln -sf $(CURDIR)/flow/lp/$$file $(RECT_ROOT)/flow/$$file; ln -sf $(CURDIR)/flow/lp/$$file $(RECT_ROOT)/flow/lp/; done
	@for file in $(RECT_OWN); do ln -sf $(CURDIR)/flow/rect/$$file $(RECT_ROOT)/flow/$$file; done
	@for name in $(sort $(notdir $(wildcard constraints/*.sdc constraints/lp/*.sdc))); do \
	  file=constraints/$$name; [ -f constraints/lp/$$name ] && file=constraints/lp/$$name; \
	  cmp -s $$file $(RECT_ROOT)/constraints/$$name || cp $$file $(RECT_ROOT)/constraints/; done
	@ln -sf $(CURDIR)/tools/stage.tcl $(CURDIR)/tools/synth.tcl $(RECT_ROOT)/tools/
	@find $(RECT_ROOT) -xtype l -delete

# Synthesis of ECO 3's copy to the final timing, with the release's stage rules
$(eval $(call stage_rules,$(RECT),$(ECO3_RTL),$(RECT_SETTINGS),$(LP_CONSTRAINTS),rect_script,,rect-root))
RECT_FINAL := $(call final_files,$(RECT_FINAL_DIR))
RECT_CORNER_TIMING := $(call corner_reports,$(RECT_FINAL_DIR))
$(RECT_SYNTH)/synth.v: RTL_FILES = $(ECO3_RTL)
# The copy's RTL enters through its checksums, so that a new copy with the same RTL, as after a
# change of the bench patch, redoes no synthesis and no layout.
$(RECT_SYNTH)/synth.v: | $(ECO3_SRC)/design.json

# Spare cell clusters on the stitched placement, which the level's clock tree reads
$(RECT_PLACE)/spares.odb $(RECT_PLACE)/spares.def $(RECT_PLACE)/reports/spares.txt &: $(RECT_PLACE)/placed.odb \
  $(call content,$(call rect_script,spares) $(RECT_SETTINGS)) | rect-root
	@$(call layout_stage,spares,$(RECT_PLACE))

$(RECT_LAYOUT)/cts.odb: $(RECT_PLACE)/spares.odb

rect-synth: $(RECT_SYNTH)/synth.v
rect-place: $(RECT_PLACE)/placed.def rect-timing $(RECT_PLACE)/spares.def
rect-timing: $(RECT_PLACE)/reports/func_A.summary.txt $(RECT_PLACE)/reports/func_B.summary.txt

$(RECT_FINAL_DIR)/$(DESIGN).gds: $(RECT_FINAL_DIR)/final.def $(call content,flow/gds.py)
	@$(call timed,rect_gds,$(call gds_merge,$(RECT_FINAL_DIR)))

rect-final: $(RECT_FINAL) $(RECT_CORNER_TIMING)
rect-gds: $(RECT_FINAL_DIR)/$(DESIGN).gds
rect-layout: rect-final rect-gds

$(RECT_FINAL_DIR)/layout.png: $(RECT_FINAL_DIR)/final.def $(call content,flow/picture.py)
	@$(call timed,rect_picture,$(call layout_picture,$(RECT_FINAL_DIR)))

doc/layout_rect.png: $(RECT_FINAL_DIR)/layout.png
	cp $< $@
