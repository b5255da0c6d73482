# Mode-switch simulation of the final netlist: clk_dp phases and results against the model

ifeq ($(origin run_check),undefined)
include scripts/checks.mk
endif

MODE_SWITCH_NETLIST ?= $(CHECK_FINAL)/final.v
MODE_SWITCH_BENCH ?= tb/own/mode_switch_tb.sv
MODE_SWITCH_ARGS ?=
MODE_SWITCH_ROUNDS ?= 20

# One simulator thread. With four, the run spent minutes with its workers idle and its main
# thread alone, and ECO 2's took 172 to 876 s, against 92 to 306 s on one thread.
MODE_SWITCH_THREADS ?= 1

# Wall-time limit, from the longest run measured (306 s) scaled to the release's heavier run,
# with a margin of two (Mode-switch simulation, Run time). A run that reaches it fails.
MODE_SWITCH_LIMIT ?= 1200
MODE_SWITCH_SELFTESTS := mode_switch_clock_mux mode_switch_result_at_switch

.PHONY: mode-switch mode-switch-selftest $(addprefix selftest-,$(MODE_SWITCH_SELFTESTS))

mode-switch mode-switch-selftest $(addprefix selftest-,$(MODE_SWITCH_SELFTESTS)): \
  CHECK_THREADS = $(MODE_SWITCH_THREADS)

mode_switch_run = $(call run_check,mode_switch,$(1)) --timeout $(MODE_SWITCH_LIMIT)

# One rate switch a round, alternately A to B and B to A, each followed by a whole run
mode-switch: $(cell_models)
	@$(call mode_switch_run,$(CHECKS_DIR)/mode_switch.txt) --input $(MODE_SWITCH_NETLIST) \
	  -- sh -c '$(call clk_dp_net,$(MODE_SWITCH_NETLIST)) && exec $(call simulate,mode_switch_tb,$(call netlist_files,$(MODE_SWITCH_NETLIST)) $(MODE_SWITCH_BENCH),+define+CLK_DP=dut.$$net +rounds=$(MODE_SWITCH_ROUNDS) $(MODE_SWITCH_ARGS) $(bench_defines))'

# Self-tests on RTL copies: a clock mux without break-before-make, and normal equations that a
# rate-switch restart does not clear, so the fit after the switch takes the tones before it too
selftest-mode_switch_clock_mux: $(cell_models) $(CHECKS_DIR)/selftest/mux_without_break_before_make/rtl
	@$(call mode_switch_run,$(CHECKS_DIR)/selftest/mode_switch_clock_mux.txt) --input $(word 2,$^) \
	  --expect-fail "a clock mux whose sides do not wait for each other" \
	  -- $(call simulate,mode_switch_tb,$(call rtl_files,$(word 2,$^)) tb/own/mode_switch_tb.sv,+rounds=$(MODE_SWITCH_ROUNDS) $(bench_defines))

selftest-mode_switch_result_at_switch: $(cell_models) $(CHECKS_DIR)/selftest/restart_keeps_normal_equations/rtl
	@$(call mode_switch_run,$(CHECKS_DIR)/selftest/mode_switch_result_at_switch.txt) --input $(word 2,$^) \
	  --expect-fail "normal equations kept across a rate-switch restart" \
	  -- $(call simulate,mode_switch_tb,$(call rtl_files,$(word 2,$^)) tb/own/mode_switch_tb.sv,+rounds=$(MODE_SWITCH_ROUNDS) $(bench_defines))

mode-switch-selftest:
	@$(call run_selftests,$(MODE_SWITCH_SELFTESTS))
