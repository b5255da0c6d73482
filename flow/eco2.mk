# ECO 2 layout stages on the low-power build's routed database, in metal alone. They run in the
# level's folder, so that they read its settings and constraints.

ECO2 ?= $(BUILD)/eco2
ECO2_LAYOUT := $(ECO2)/layout
ECO2_FINAL_DIR := $(ECO2)/final
ECO2_SETTINGS := flow/eco2_settings.tcl $(LP_SETTINGS)
$(ECO2_LAYOUT)/% $(ECO2_FINAL_DIR)/%: PNR_THREADS = $(LAYOUT_THREADS)
$(ECO2_LAYOUT)/% $(ECO2_FINAL_DIR)/%: private STAGE_ROOT = $(abspath $(LP_ROOT))

.PHONY: eco2-edit eco2-layout eco2-gds

# Spare cells taken into the change, their pins moved, and the edited netlist before routing
$(ECO2_LAYOUT)/eco2_edit.odb $(ECO2_LAYOUT)/eco2_edit.v &: $(LP_FINAL_DIR)/final.odb \
  $(call content,flow/eco2_edit.tcl $(ECO2_SETTINGS)) | lp-root
	@$(call layout_stage,eco2_edit,$(ECO2_LAYOUT))

# Incremental route of the nets whose pins changed, and its parasitics
$(ECO2_LAYOUT)/eco2_route.odb $(ECO2_LAYOUT)/eco2_route.spef &: $(ECO2_LAYOUT)/eco2_edit.odb \
  $(call content,flow/eco2_route.tcl $(ECO2_SETTINGS) constraints/flow.sdc) | lp-root
	@$(call layout_stage,eco2_route,$(ECO2_LAYOUT))

# Final database, DEF, netlist and parasitics
ECO2_FINAL := $(call final_files,$(ECO2_FINAL_DIR))
$(ECO2_FINAL) &: $(ECO2_LAYOUT)/eco2_route.odb $(call content,flow/eco2_final.tcl $(ECO2_SETTINGS) constraints/flow.sdc) | lp-root
	@$(call layout_stage,eco2_final,$(ECO2_FINAL_DIR))

# Each sign-off mode at each corner on the final parasitics, as the level reports them
ECO2_CORNER_TIMING := $(call corner_reports,$(ECO2_FINAL_DIR))
$(ECO2_FINAL_DIR)/reports/%.summary.txt: $(ECO2_FINAL) $(call content,flow/corner_timing.tcl $(LP_SETTINGS) $(LP_CONSTRAINTS)) | lp-root
	@$(call layout_stage,corner_timing,$(ECO2_FINAL_DIR),$*)
	@cat $@

$(ECO2_FINAL_DIR)/$(DESIGN).gds: $(ECO2_FINAL_DIR)/final.def $(call content,flow/gds.py)
	@$(call timed,eco2_gds,$(call gds_merge,$(ECO2_FINAL_DIR)))

eco2-edit: $(ECO2_LAYOUT)/eco2_edit.v

eco2-layout: $(ECO2_FINAL) $(ECO2_CORNER_TIMING)

eco2-gds: $(ECO2_FINAL_DIR)/$(DESIGN).gds

# The ECO's final files, which its views and sign-off read
ECO2_OUTPUTS = $(ECO2_FINAL) $(ECO2_FINAL_DIR)/$(DESIGN).gds

# Worst slack into the change's endpoints, on the level's database and on the ECO's, in every mode
# at SS and FF
ECO2_PATHS := $(foreach level,lp eco2,$(foreach mode,$(MODES),$(foreach corner,SS FF,$(ECO2_LAYOUT)/reports/paths.$(level).$(mode).$(corner).txt)))
$(ECO2_LAYOUT)/reports/paths.lp.%.txt: export FLOW_FINAL = $(abspath $(LP_FINAL_DIR))
$(ECO2_LAYOUT)/reports/paths.lp.%.txt: $(LP_FINAL) $(call content,flow/eco2_paths.tcl $(LP_CONSTRAINTS)) | lp-root
	@$(call layout_stage,eco2_paths,$(ECO2_LAYOUT),lp.$*)
$(ECO2_LAYOUT)/reports/paths.eco2.%.txt: export FLOW_FINAL = $(abspath $(ECO2_FINAL_DIR))
$(ECO2_LAYOUT)/reports/paths.eco2.%.txt: $(ECO2_FINAL) $(call content,flow/eco2_paths.tcl $(LP_CONSTRAINTS)) | lp-root
	@$(call layout_stage,eco2_paths,$(ECO2_LAYOUT),eco2.$*)

.PHONY: eco2-paths
eco2-paths: $(ECO2_PATHS)
	@cat $^
