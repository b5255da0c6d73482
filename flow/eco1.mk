# ECO 1 layout stages on the released routed database

ECO1 ?= $(BUILD)/eco1
ECO1_LAYOUT := $(ECO1)/layout
ECO1_FINAL_DIR := $(ECO1)/final
ECO1_SETTINGS := flow/eco1_settings.tcl $(SETTINGS)
ECO1_CORNERS := SS FF
$(ECO1_LAYOUT)/% $(ECO1_FINAL_DIR)/%: PNR_THREADS = $(LAYOUT_THREADS)

.PHONY: eco1-edit eco1-layout eco1-gds

# New cells, their pins and places, and the edited netlist before routing
$(ECO1_LAYOUT)/eco1_edit.odb $(ECO1_LAYOUT)/eco1_edit.v &: $(FINAL_DIR)/final.odb \
  $(call content,flow/eco1_edit.tcl $(ECO1_SETTINGS))
	@$(call layout_stage,eco1_edit,$(ECO1_LAYOUT))

# Incremental route of the nets whose pins changed, and its parasitics
$(ECO1_LAYOUT)/eco1_route.odb $(ECO1_LAYOUT)/eco1_route.spef &: $(ECO1_LAYOUT)/eco1_edit.odb \
  $(call content,flow/eco1_route.tcl $(ECO1_SETTINGS) constraints/flow.sdc)
	@$(call layout_stage,eco1_route,$(ECO1_LAYOUT))

# Final database, DEF, netlist and parasitics
ECO1_FINAL := $(call final_files,$(ECO1_FINAL_DIR))
$(ECO1_FINAL) &: $(ECO1_LAYOUT)/eco1_route.odb $(call content,flow/eco1_final.tcl $(ECO1_SETTINGS) constraints/flow.sdc)
	@$(call layout_stage,eco1_final,$(ECO1_FINAL_DIR))

# Each sign-off mode at each corner on the final parasitics, as the release reports them
ECO1_CORNER_TIMING := $(call corner_reports,$(ECO1_FINAL_DIR))
$(ECO1_FINAL_DIR)/reports/%.summary.txt: $(ECO1_FINAL) $(call content,flow/corner_timing.tcl $(CONSTRAINTS))
	@$(call layout_stage,corner_timing,$(ECO1_FINAL_DIR),$*)

# Timing of the release and the routed stages at SS and FF in every mode: the whole design, the
# edited D pins and the paths from the registers the change reads
ECO1_TIMING_INPUTS = $(call content,flow/eco1_timing.tcl $(ECO1_SETTINGS) $(CONSTRAINTS))
ECO1_STAGE_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(ECO1_CORNERS),\
  $(ECO1_LAYOUT)/reports/release.$(mode).$(corner).timing.txt $(ECO1_LAYOUT)/reports/eco1_route.$(mode).$(corner).timing.txt \
  $(ECO1_FINAL_DIR)/reports/final.$(mode).$(corner).timing.txt))

$(ECO1_LAYOUT)/reports/release.%.timing.txt: $(FINAL) $(FINAL_DIR)/reports/%.summary.txt $(ECO1_TIMING_INPUTS)
	@$(call layout_stage,eco1_timing,$(ECO1_LAYOUT),release.$*)

$(ECO1_LAYOUT)/reports/eco1_route.%.timing.txt: $(ECO1_LAYOUT)/eco1_route.odb $(ECO1_LAYOUT)/eco1_route.spef \
  $(FINAL_DIR)/reports/%.summary.txt $(ECO1_TIMING_INPUTS)
	@$(call layout_stage,eco1_timing,$(ECO1_LAYOUT),eco1_route.$*)

$(ECO1_FINAL_DIR)/reports/final.%.timing.txt: $(ECO1_FINAL) $(FINAL_DIR)/reports/%.summary.txt $(ECO1_TIMING_INPUTS)
	@$(call layout_stage,eco1_timing,$(ECO1_FINAL_DIR),final.$*)

# GDS: the final DEF with the kit's cells, as the release makes it
$(ECO1_FINAL_DIR)/$(DESIGN).gds: $(ECO1_FINAL_DIR)/final.def $(call content,flow/gds.py)
	@$(call timed,eco1_gds,$(call gds_merge,$(ECO1_FINAL_DIR)))

eco1-edit: $(ECO1_LAYOUT)/eco1_edit.v

eco1-layout: $(ECO1_FINAL) $(ECO1_CORNER_TIMING) $(ECO1_STAGE_TIMING)

eco1-gds: $(ECO1_FINAL_DIR)/$(DESIGN).gds
