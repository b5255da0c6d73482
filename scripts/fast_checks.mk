# The project's checks and the mode-switch simulation on the grade's database, netlist and RTL

# clk_dp pulse limit: half the grade's clk_a period
FAST_PULSE_LIMIT_NS := 0.4069

# The grade has its own placement and stitch, so its chain report, and only its final database
# is checked: without one the checks fail rather than fall back to the release's placement.
FAST_CHECKS = CHECKS_DIR=$(FAST)/checks CHECK_RTL=$(FAST_SRC)/rtl CHECK_FINAL=$(FAST_FINAL_DIR) CHECK_STAGE=final \
  CHECK_SDC_DIR=constraints/fast SCAN_REPORT=$(FAST_PLACE)/reports/scan_chains.txt \
  CHECK_CLK_A_PERIOD_NS=$(FAST_PERIOD_NS) CHECK_PULSE_LIMIT_NS=$(FAST_PULSE_LIMIT_NS)

.PHONY: checks-fast mode-switch-fast

checks-fast: $(FAST_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(FAST_CHECKS)

# The grade carries ECO 1, so some of its switches come with the strobes stopped.
mode-switch-fast: $(FAST_SRC)/design.json
	@$(MAKE) --no-print-directory mode-switch $(FAST_CHECKS) MODE_SWITCH_BENCH=$(FAST_SRC)/tb/own/mode_switch_tb.sv \
	  MODE_SWITCH_ARGS=+stopped_strobes
