# Self-tests of the top-level testbench's own checkers

ifeq ($(origin run_check),undefined)
include scripts/checks.mk
endif

PORT_SELFTEST_BENCH := tb/own/port_checker_selftest_tb.sv
# Release 1.2 (commit 759f6bd), whose port checker gives a change at a shared edge to clk_a
RELEASE_BENCH_REF ?= 759f6bd
RELEASE_PORT_CHECKER := $(CHECKS_DIR)/selftest/release_port_checker/iqc_port_checker.sv

.PHONY: bench-selftest bench-selftest-v12 $(RELEASE_PORT_CHECKER)

# Port checker: changes at edges that clk_a and clk_b share, counted for the clk_dp clock
bench-selftest:
	@$(call run_check,port_checker,$(CHECKS_DIR)/port_checker.txt) --input tb/iqc_port_checker.sv \
	  -- $(call simulate,port_checker_selftest_tb,tb/iqc_port_checker.sv $(PORT_SELFTEST_BENCH))

$(RELEASE_PORT_CHECKER):
	@mkdir -p $(@D)
	git show $(RELEASE_BENCH_REF):tb/iqc_port_checker.sv > $@.new && mv $@.new $@

# The same bench on release 1.2's checker, which has no clk_dp clock input: only the case of a
# change at a shared edge during a clk_a tone with clk_dp on clk_b, which that checker must miss
bench-selftest-v12: $(RELEASE_PORT_CHECKER)
	@$(call run_check,port_checker_release,$(CHECKS_DIR)/selftest/port_checker_release.txt) --input $< \
	  --expect-fail "release 1.2's port checker, which counts a change at a shared edge for clk_a" \
	  -- $(call simulate,port_checker_selftest_tb,$< $(PORT_SELFTEST_BENCH),+define+CHECKER_WITHOUT_RATE +case=shared_tone_a)
