# The project's checks and the mode-switch simulation on the low-power build's database, netlist and RTL

# The level has its own placement and stitch, so its chain report, and only its final database is
# checked: without one the checks fail rather than fall back to the release's placement. Its clocks
# and constraints are the release's.
# The clock gates must not narrow clk_dp's phase at the sinks below the release's 419.1 ps.
LP_PHASE_FLOOR_PS := 419.1
LP_CHECKS = CHECKS_DIR=$(LP)/checks CHECK_RTL=$(LP_SRC)/rtl CHECK_FINAL=$(LP_FINAL_DIR) CHECK_STAGE=final \
  SCAN_REPORT=$(LP_PLACE)/reports/scan_chains.txt CHECK_PHASE_FLOOR_PS=$(LP_PHASE_FLOOR_PS)

.PHONY: checks-lp mode-switch-lp checks-lp-selftest

checks-lp: $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(LP_CHECKS)

# The level carries ECO 1, so some of its switches come with the strobes stopped.
mode-switch-lp: $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory mode-switch $(LP_CHECKS) MODE_SWITCH_BENCH=$(LP_SRC)/tb/own/mode_switch_tb.sv \
	  MODE_SWITCH_ARGS=+stopped_strobes

# The phase floor on the level's measured tree, raised to the mux's own 452.1 ps, which no tree
# reaches, must fail.
checks-lp-selftest: $(LP_FINAL)
	@ls $(LP)/checks/clock_tree/*.txt > /dev/null 2>&1 || $(MAKE) --no-print-directory $(LP)/checks/clock_tree $(LP_CHECKS)
	@mkdir -p $(LP)/checks/selftest
	@$(call run_check,clock_phase,$(LP)/checks/selftest/clock_phase_floor.txt) --input $(LP_FINAL_DIR)/final.odb \
	  --expect-fail "a phase floor of 452.1 ps" \
	  -- env CHECK_PHASE_FLOOR_PS=452.1 tclsh scripts/clock_tree_verdict.tcl phase $(LP)/checks/clock_tree/*.txt
	@head -1 $(LP)/checks/selftest/clock_phase_floor.txt
