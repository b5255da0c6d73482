# ABORT while clk_dp is stopped, on ECO 3's copy

ifeq ($(origin run_check),undefined)
include scripts/checks.mk
endif

.PHONY: abort-stopped-clock abort-stopped-clock-selftest

# The test abort_stopped_clock comes with the copy's bench, from the ECO's bench patch.
ABORT_DIR := $(ECO3)/checks/abort_stopped_clock
ABORT_MODELS := tb/unit/kit_cells.v $(sort $(wildcard models/*.v))
ABORT_SEEDS ?= 1-3
ABORT_JOBS ?= 3
abort_bench_files = $(ABORT_MODELS) $$($(PYTHON) scripts/seed_regression.py files $(ECO3_SRC)/design.json \
  | sed 's|$(ECO3_SRC)/rtl/|$(1)/|g')
abort_runs = $(PYTHON) scripts/strobe_interval.py --bench $(1) --out $(2) --test abort_stopped_clock \
  --jobs $(ABORT_JOBS)

$(ABORT_DIR)/obj/iqc_tb: $(ECO3_SRC)/design.json $(ECO3_RTL) $(call content,$(ABORT_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(call abort_bench_files,$(ECO3_SRC)/rtl)) > $(ABORT_DIR)/build.log 2>&1 \
	  || { tail -20 $(ABORT_DIR)/build.log; false; }

abort-stopped-clock: $(ABORT_DIR)/obj/iqc_tb
	@$(call run_check,abort_stopped_clock,$(ABORT_DIR)/abort_stopped_clock.txt) --input $(ECO3_SRC)/rtl \
	  --timeout 1200 -- $(call abort_runs,$<,$(ABORT_DIR)/runs) --seeds $(ABORT_SEEDS)

# The same bench on ECO 2's RTL must fail: there the abort crosses as a toggle, which a start in
# the same cycle consumes and a second ABORT cancels.
ABORT_SELFTEST := $(ABORT_DIR)/selftest

$(ABORT_SELFTEST)/obj/iqc_tb: $(ECO3_SRC)/design.json $(ECO2_SRC)/design.json \
  $(call content,$(ABORT_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(call abort_bench_files,$(ECO2_SRC)/rtl)) > $(ABORT_SELFTEST)/build.log 2>&1 \
	  || { tail -20 $(ABORT_SELFTEST)/build.log; false; }

abort-stopped-clock-selftest: $(ABORT_SELFTEST)/obj/iqc_tb
	@$(call run_check,abort_stopped_clock,$(ABORT_SELFTEST)/abort_stopped_clock.txt) --input $(ECO2_SRC)/rtl \
	  --timeout 1200 --expect-fail "ECO 2's RTL, whose abort crosses as a toggle" \
	  -- $(call abort_runs,$<,$(ABORT_SELFTEST)/runs) --seeds 1
