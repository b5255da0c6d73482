# The project's checks and the mode-switch simulation on the low-power build's database, netlist and RTL

# The level has its own placement and stitch, so its chain report, and only its final database is
# checked: without one the checks fail rather than fall back to the release's placement. Its clocks
# and constraints are the release's.
# The clock gates must not narrow clk_dp's phase at the sinks below the release's 419.1 ps.
LP_PHASE_FLOOR_PS := 419.1
LP_CHECKS = CHECKS_DIR=$(LP)/checks CHECK_RTL=$(LP_SRC)/rtl CHECK_FINAL=$(LP_FINAL_DIR) CHECK_STAGE=final \
  SCAN_REPORT=$(LP_PLACE)/reports/scan_chains.txt CHECK_PHASE_FLOOR_PS=$(LP_PHASE_FLOOR_PS)

.PHONY: checks-lp mode-switch-lp checks-lp-selftest check-spare_cells selftest-spare_cells_removed selftest-spare_cells_moved

checks-lp: $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(LP_CHECKS) CHECK_NAMES="$(CHECK_NAMES) spare_cells"

# Spare clusters of the DEF under check against the spare stage's list: every row site within the
# reach of a cluster, and every cluster whole, with its masters. A level built on this one gives
# its own settings files, in the order they are sourced, and its own list.
SPARE_SETTINGS ?= flow/lp/settings.tcl
SPARE_CLUSTERS ?= $(LP_PLACE)/reports/spares.txt
spare_check = $(PYTHON) scripts/spare_check.py --def $(1) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  $(addprefix --settings ,$(SPARE_SETTINGS)) --clusters $(SPARE_CLUSTERS)

check-spare_cells:
	@$(call run_check,spare_cells,$(CHECKS_DIR)/spare_cells.txt) --input $(CHECK_DEF) -- $(call spare_check,$(CHECK_DEF))

# The level carries ECO 1, so some of its switches come with the strobes stopped.
mode-switch-lp: $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory mode-switch $(LP_CHECKS) MODE_SWITCH_BENCH=$(LP_SRC)/tb/own/mode_switch_tb.sv \
	  MODE_SWITCH_ARGS=+stopped_strobes

# The phase floor on the level's measured tree, raised to the mux's own 452.1 ps, which no tree
# reaches, must fail, and so must the spare check on copies of the final DEF without cluster 00
# and with every spare cell moved onto cluster 00's tie cell.
checks-lp-selftest: $(LP_FINAL) selftest-spare_cells_removed selftest-spare_cells_moved
	@ls $(LP)/checks/clock_tree/*.txt > /dev/null 2>&1 || $(MAKE) --no-print-directory $(LP)/checks/clock_tree $(LP_CHECKS)
	@mkdir -p $(LP)/checks/selftest
	@$(call run_check,clock_phase,$(LP)/checks/selftest/clock_phase_floor.txt) --input $(LP_FINAL_DIR)/final.odb \
	  --expect-fail "a phase floor of 452.1 ps" \
	  -- env CHECK_PHASE_FLOOR_PS=452.1 tclsh scripts/clock_tree_verdict.tcl phase $(LP)/checks/clock_tree/*.txt
	@head -1 $(LP)/checks/selftest/clock_phase_floor.txt

$(LP)/checks/selftest/spares_removed.def: $(LP_FINAL_DIR)/final.def
	@mkdir -p $(@D)
	sed -e '/^ *- spare_c00_[a-z0-9_]* /d' $< > $@
	@! cmp -s $< $@

$(LP)/checks/selftest/spares_moved.def: $(LP_FINAL_DIR)/final.def
	@mkdir -p $(@D)
	awk 'NR == FNR { if ($$2 == "spare_c00_tie") { match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); place = substr($$0, RSTART, RLENGTH) } next } \
	  /^ *- spare_c[0-9]+_/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, place) } { print }' $< $< > $@
	@! cmp -s $< $@

selftest-spare_cells_removed: $(LP)/checks/selftest/spares_removed.def
	@$(call run_check,spare_cells,$(LP)/checks/selftest/spare_cells_removed.txt) --input $< \
	  --expect-fail "cluster 00 taken out" -- $(call spare_check,$<)
	@head -1 $(LP)/checks/selftest/spare_cells_removed.txt

selftest-spare_cells_moved: $(LP)/checks/selftest/spares_moved.def
	@$(call run_check,spare_cells,$(LP)/checks/selftest/spare_cells_moved.txt) --input $< \
	  --expect-fail "every spare cell moved onto cluster 00" -- $(call spare_check,$<)
	@head -1 $(LP)/checks/selftest/spare_cells_moved.txt
