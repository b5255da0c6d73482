# The project's checks and the mode-switch simulation on the low-power build's database, netlist and RTL

# The level has its own placement and stitch, so its chain report, and only its final database is
# checked: without one the checks fail rather than fall back to the release's placement. Its clocks
# and constraints are the release's.
LP_CHECKS = CHECKS_DIR=$(LP)/checks CHECK_RTL=$(LP_SRC)/rtl CHECK_FINAL=$(LP_FINAL_DIR) CHECK_STAGE=final \
  SCAN_REPORT=$(LP_PLACE)/reports/scan_chains.txt

.PHONY: checks-lp mode-switch-lp

checks-lp: $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(LP_CHECKS)

# The level carries ECO 1, so some of its switches come with the strobes stopped.
mode-switch-lp: $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory mode-switch $(LP_CHECKS) MODE_SWITCH_BENCH=$(LP_SRC)/tb/own/mode_switch_tb.sv \
	  MODE_SWITCH_ARGS=+stopped_strobes
