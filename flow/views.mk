# Hand-off views and their read-back, for the release, ECO 1, the 1,228.8 MHz grade, the low-power
# build, ECO 2 and the rectangular derivative

READBACK_CORNERS := SS FF
READBACK_TOLERANCE_PS := 5

view_files = $(addprefix $(1)/$(DESIGN),.lef .v .gds $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),_$(mode)_$(corner).lib)) $(foreach corner,$(CORNERS),_$(corner).spef))

# Target names: views and views-readback for the release, views-eco1 and views-readback-eco1 for
# iqc_eco1, and so on
views_suffix = $(subst _,-,$(patsubst iqc%,%,$(1)))

# One level's views: $(call views_level,LEVEL,FINAL_DIR,VIEWS_DIR,WORK_DIR,CONSTRAINTS[,STAGE_ROOT,ROOT_TARGET,POWER_REPORT])
# The views are the LEF abstract, each mode's SDC and Liberty at each corner, the netlist, the
# GDS, and the parasitics under each corner's name, since one extraction serves them all. Each
# SDC and Liberty view is written in a session of its own corner. The sessions log to WORK_DIR and
# read the final database where FLOW_FINAL points. With STAGE_ROOT they run in that folder, which
# ROOT_TARGET makes, and read its flow/ and constraints/. With POWER_REPORT, a sign-off report, each
# Liberty view also carries the workload power of that report.
define views_level
$(3)/%: PNR_THREADS = $$(LAYOUT_THREADS)
$(3)/% $(4)/%: export FLOW_VIEWS = $(if $(6),$(abspath $(3)),$(3))
$(3)/% $(4)/%: export FLOW_FINAL = $(if $(6),$(abspath $(2)),$(2))
$(if $(6),$(3)/% $(4)/%: private STAGE_ROOT = $(6))

$(3)/$(DESIGN).lef: $(2)/final.odb $(call content,flow/views.tcl flow/views_abstract.tcl) $(if $(7),| $(7))
	@$$(call layout_stage,views,$(4),abstract)

# The port delays refer to the register nearest the mean clock arrival, which the constraints
# choose again in every session. Only a session of the corner itself chooses the register that
# the final report of that corner uses, so each corner has its own SDC view.
$(3)/$(DESIGN)_%.sdc: $(call final_files,$(2)) $(call content,flow/views.tcl $(5)) $(if $(7),| $(7))
	@$$(call layout_stage,views,$(4),sdc.$$(subst _$$(lastword $$(subst _, ,$$*)),,$$*).$$(lastword $$(subst _, ,$$*)))

$(3)/$(DESIGN)_%.lib: $(call final_files,$(2)) $(call content,flow/views.tcl $(5)) $(if $(8),$(8) $(call content,scripts/liberty_power.py)) \
  $(if $(7),| $(7))
	@$$(call layout_stage,views,$(4),liberty.$$(subst _$$(lastword $$(subst _, ,$$*)),,$$*).$$(lastword $$(subst _, ,$$*)))
	$(if $(8),@$$(PYTHON) scripts/liberty_power.py --report $(8) $$(call liberty_power_pin,$$*) $$@)

$(3)/$(DESIGN).v: $(2)/final.odb $(call content,flow/views.tcl) $(if $(7),| $(7))
	@$$(call layout_stage,views,$(4),netlist)

$(3)/$(DESIGN)_%.spef: $(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(DESIGN).gds: $(2)/$(DESIGN).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Manifest: each view's checksum, the checksums of the database files it came from, and the checkout
$(3)/MANIFEST.json: $(call view_files,$(3)) $(call final_files,$(2)) $(call content,scripts/views_manifest.py)
	python3 scripts/views_manifest.py --final $(2) --level $(1) --out $$@ $(call view_files,$(3))

# Read-back of the views as the chip reads them: the abstract with each Liberty view as a macro in an
# empty top, and the netlist with its parasitics and each mode's SDC in the timer at SS and FF. The
# comparison with the final reports goes to the views folder and fails beyond the tolerance.
$(4)/macro.%.txt: $(call view_files,$(3)) $(call content,flow/views_readback.tcl) $(if $(7),| $(7))
	@$$(call layout_stage,views,$(4),macro.$$*)

$(4)/timing.%.summary.txt: $(call view_files,$(3)) $(call content,flow/views_readback.tcl) $(if $(7),| $(7))
	@$$(call layout_stage,views,$(4),timing.$$*)

.PHONY: views$(call views_suffix,$(1)) views-readback$(call views_suffix,$(1))
views$(call views_suffix,$(1)): $(3)/MANIFEST.json

views-readback$(call views_suffix,$(1)): $(3)/MANIFEST.json \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(4)/macro.$(mode).$(corner).txt)) \
  $(foreach mode,$(MODES),$(foreach corner,$(READBACK_CORNERS),$(4)/timing.$(mode).$(corner).summary.txt)) \
  $(call corner_reports,$(2)) $(call content,scripts/views_readback.py)
	python3 scripts/views_readback.py --final $(2)/reports --readback $(4) --manifest $(3)/MANIFEST.json \
	  --modes $(MODES) --corners $(READBACK_CORNERS) --macro-corners $(CORNERS) --tolerance $(READBACK_TOLERANCE_PS) --out $(3)/readback.txt
endef

# The release and ECO 1 read their own final databases with the release's scripts and constraints.
VIEWS_WORK := $(BUILD)/views_work
$(eval $(call views_level,iqc,$(FINAL_DIR),$(VIEWS_DIR),$(VIEWS_WORK),$(CONSTRAINTS)))
$(eval $(call views_level,iqc_eco1,$(BUILD)/eco1/final,$(BUILD)/eco1/views,$(BUILD)/eco1/views_work,$(CONSTRAINTS)))

# The grade's sessions run in its own folder, where the release's constraints are overlaid by the
# grade's. Its make include is read after this one, so the folder is named here.
$(eval $(call views_level,iqc_fast,$(BUILD)/fast/final,$(BUILD)/fast/views,$(BUILD)/fast/views_work,\
  $(CONSTRAINTS) $(wildcard constraints/fast/*.sdc),$(abspath $(BUILD)/fast/run),fast-root))

# The low-power build's sessions run in its own folder, with the release's constraints. Its Liberty
# views carry the workload power of its sign-off run: the energy of a clk_dp cycle on each rise of
# that mode's clock (clk_b's from the run at clk_a), and leakage alone in shift.
liberty_power_pin = $(if $(filter func_A_%,$(1)),--clock clk_a,$(if $(filter func_B_%,$(1)),--clock clk_b,--clock scan_clk --leakage-only))
$(eval $(call views_level,iqc_lp,$(BUILD)/lp/final,$(BUILD)/lp/views,$(BUILD)/lp/views_work,\
  $(CONSTRAINTS) $(wildcard constraints/lp/*.sdc),$(abspath $(BUILD)/lp/run),lp-root,$(BUILD)/signoff/iqc_lp/report.json))

# ECO 2 is made on the low-power build's database and runs in its folder, and its Liberty views
# carry the power of its own sign-off run.
$(eval $(call views_level,iqc_lp_eco2,$(BUILD)/eco2/final,$(BUILD)/eco2/views,$(BUILD)/eco2/views_work,\
  $(CONSTRAINTS) $(wildcard constraints/lp/*.sdc),$(abspath $(BUILD)/lp/run),lp-root,$(BUILD)/signoff/iqc_lp_eco2/report.json))

# The rectangular derivative runs in its own folder, and its Liberty views carry the power of its
# own sign-off run.
$(eval $(call views_level,iqc_rect,$(BUILD)/rect/final,$(BUILD)/rect/views,$(BUILD)/rect/views_work,\
  $(CONSTRAINTS) $(wildcard constraints/lp/*.sdc),$(abspath $(BUILD)/rect/run),rect-root,$(BUILD)/signoff/iqc_rect/report.json))
