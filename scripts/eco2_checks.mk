# The project's checks, the mode-switch simulation, the strobe-interval runs and the hold-off
# benches of ECO 2 on the low-power build

ifeq ($(origin run_check),undefined)
include scripts/checks.mk
endif

# The ECO is made in metal on the level's database, so the level's chain report and phase floor
# hold for it. Only its own final database is checked.
ECO2_FINAL_DIR := $(ECO2)/final
ECO2_CHECKS = CHECKS_DIR=$(ECO2)/checks CHECK_RTL=$(ECO2_SRC)/rtl CHECK_FINAL=$(ECO2_FINAL_DIR) CHECK_STAGE=final \
  SCAN_REPORT=$(LP_PLACE)/reports/scan_chains.txt CHECK_PHASE_FLOOR_PS=$(LP_PHASE_FLOOR_PS)

.PHONY: checks-eco2 mode-switch-eco2 strobe-interval-eco2 strobe-interval-eco2-selftest tone-gen-holdoff \
  tone-gen-holdoff-selftest holdoff-resets-eco2 holdoff-resets-eco2-selftest

checks-eco2: $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(ECO2_CHECKS)

# The level carries ECO 1, so some of its switches come with the strobes stopped.
mode-switch-eco2: $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory mode-switch $(ECO2_CHECKS) MODE_SWITCH_BENCH=$(ECO2_SRC)/tb/own/mode_switch_tb.sv \
	  MODE_SWITCH_ARGS=+stopped_strobes

# Strobe interval on the copy's RTL: the run strobe_interval and the workload at frame periods
# from 2,830 to 2,845 cycles, both at seeds 1 to 5. The run strobe_interval is not one of the
# sign-off bench's runs, which has its limit of twelve already.
STROBE_DIR := $(ECO2)/checks/strobe_interval
STROBE_MODELS := tb/unit/kit_cells.v $(sort $(wildcard models/*.v))
STROBE_JOBS ?= 6
STROBE_ARGS = --seeds 1-5 --periods 2830-2845 --interval --jobs $(STROBE_JOBS)
strobe_bench_files = $(STROBE_MODELS) $$($(PYTHON) scripts/seed_regression.py files $(ECO2_SRC)/design.json)

$(STROBE_DIR)/obj/iqc_tb: $(ECO2_SRC)/design.json $(ECO2_RTL) $(call content,$(STROBE_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(strobe_bench_files)) > $(STROBE_DIR)/build.log 2>&1 || { tail -20 $(STROBE_DIR)/build.log; false; }

strobe-interval-eco2: $(STROBE_DIR)/obj/iqc_tb
	@$(call run_check,strobe_interval,$(STROBE_DIR)/strobe_interval.txt) --input $(ECO2_SRC)/design.json --timeout 3600 \
	  -- $(PYTHON) scripts/strobe_interval.py --bench $< --out $(STROBE_DIR)/runs $(STROBE_ARGS)

# The same bench on the level's RTL without the hold-off must fail: a strobe three edges after a
# tone stops takes that tone's last loopback samples as the next one's.
STROBE_SELFTEST := $(STROBE_DIR)/selftest

$(STROBE_SELFTEST)/obj/iqc_tb: $(ECO2_SRC)/design.json $(LP_SRC)/design.json $(call content,$(STROBE_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(STROBE_MODELS) \
	  $$($(PYTHON) scripts/seed_regression.py files $(ECO2_SRC)/design.json | sed 's#$(ECO2_SRC)/rtl/#$(LP_SRC)/rtl/#g')) \
	  > $(STROBE_SELFTEST)/build.log 2>&1 || { tail -20 $(STROBE_SELFTEST)/build.log; false; }

strobe-interval-eco2-selftest: $(STROBE_SELFTEST)/obj/iqc_tb
	@$(call run_check,strobe_interval,$(STROBE_SELFTEST)/strobe_interval.txt) --input $(LP_SRC)/rtl --timeout 1800 \
	  --expect-fail "the level's RTL without the hold-off" \
	  -- $(PYTHON) scripts/strobe_interval.py --bench $< --out $(STROBE_SELFTEST)/runs --seeds 1 --periods 2835-2837 \
	  --interval --jobs $(STROBE_JOBS)

# Tone generator alone: a second stop, a start and a one-cycle reset at each edge from the stop to
# the first one at which a start is taken again, against the edges and samples of the
# specification. The level's tone generator, which holds tone_running for 10 edges only, must fail it.
TONE_HOLDOFF_DIR := $(ECO2)/checks/tone_gen_holdoff
tone_holdoff_files = tb/unit/kit_cells.v $(addprefix $(1)/rtl/,iqc_clock_gate.v iqc_cordic.v iqc_tone_gen.v) \
  tb/unit/tb_tone_gen_holdoff.sv

tone-gen-holdoff: $(ECO2_SRC)/design.json
	@$(call run_check,tone_gen_holdoff,$(TONE_HOLDOFF_DIR)/tone_gen_holdoff.txt) --input $(ECO2_SRC)/rtl/iqc_tone_gen.v \
	  -- $(call simulate,tb_tone_gen_holdoff,$(call tone_holdoff_files,$(ECO2_SRC)))

tone-gen-holdoff-selftest: $(LP_SRC)/design.json
	@$(call run_check,tone_gen_holdoff,$(TONE_HOLDOFF_DIR)/selftest.txt) --input $(LP_SRC)/rtl/iqc_tone_gen.v \
	  --expect-fail "the level's tone generator without the hold-off" \
	  -- $(call simulate,tb_tone_gen_holdoff,$(call tone_holdoff_files,$(LP_SRC)))

# Resets inside the hold-off: the ECO's testbench with the tests holdoff_resets and
# holdoff_settle0 added by a patch of its own, so that the ECO's patches and the sign-off bench
# stay as they are. Each run is a few seconds, and the seeds move the edges that the trials hit.
HOLDOFF_DIR := $(ECO2)/checks/holdoff_resets
HOLDOFF_PATCH := tb/own/holdoff_resets.patch
HOLDOFF_BENCH := $(HOLDOFF_DIR)/tb/iqc_tb.sv
HOLDOFF_SEEDS ?= 1-4
HOLDOFF_JOBS ?= 3
HOLDOFF_TESTS := --test holdoff_resets --test holdoff_settle0
holdoff_bench_files = $(STROBE_MODELS) $$($(PYTHON) scripts/seed_regression.py files $(ECO2_SRC)/design.json \
  | sed 's|$(ECO2_SRC)/tb/iqc_tb.sv|$(HOLDOFF_BENCH)|$(1)')

$(HOLDOFF_BENCH): $(ECO2_SRC)/design.json $(call content,$(HOLDOFF_PATCH))
	@mkdir -p $(@D)
	@cp $(ECO2_SRC)/tb/iqc_tb.sv $@.new && patch -s -d $(@D) $(@F).new < $(HOLDOFF_PATCH) && mv $@.new $@

$(HOLDOFF_DIR)/obj/iqc_tb: $(HOLDOFF_BENCH) $(ECO2_RTL) $(call content,$(STROBE_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(call holdoff_bench_files)) > $(HOLDOFF_DIR)/build.log 2>&1 \
	  || { tail -20 $(HOLDOFF_DIR)/build.log; false; }

holdoff-resets-eco2: $(HOLDOFF_DIR)/obj/iqc_tb
	@$(call run_check,holdoff_resets,$(HOLDOFF_DIR)/holdoff_resets.txt) --input "$(ECO2_SRC)/rtl $(HOLDOFF_PATCH)" \
	  --timeout 1200 -- $(PYTHON) scripts/strobe_interval.py --bench $< --out $(HOLDOFF_DIR)/runs \
	  --seeds $(HOLDOFF_SEEDS) $(HOLDOFF_TESTS) --jobs $(HOLDOFF_JOBS)

# The same bench on the level's RTL without the hold-off must fail: an abort lands after the
# short hold, and the whole runs after the trials see strobes one edge before the arming edge
# start tones on the stopped tone's last samples.
HOLDOFF_SELFTEST := $(HOLDOFF_DIR)/selftest

$(HOLDOFF_SELFTEST)/obj/iqc_tb: $(HOLDOFF_BENCH) $(LP_SRC)/design.json $(call content,$(STROBE_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(call holdoff_bench_files,; s|$(ECO2_SRC)/rtl/|$(LP_SRC)/rtl/|g)) \
	  > $(HOLDOFF_SELFTEST)/build.log 2>&1 || { tail -20 $(HOLDOFF_SELFTEST)/build.log; false; }

holdoff-resets-eco2-selftest: $(HOLDOFF_SELFTEST)/obj/iqc_tb
	@$(call run_check,holdoff_resets,$(HOLDOFF_SELFTEST)/holdoff_resets.txt) --input $(LP_SRC)/rtl --timeout 1200 \
	  --expect-fail "the level's RTL without the hold-off" \
	  -- $(PYTHON) scripts/strobe_interval.py --bench $< --out $(HOLDOFF_SELFTEST)/runs --seeds 1 $(HOLDOFF_TESTS) \
	  --jobs $(HOLDOFF_JOBS)
