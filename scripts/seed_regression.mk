# Seed regression of the top-level testbench, outside CI

ifeq ($(origin bench_build),undefined)
include tools/checks.mk
endif

REGRESSION_JOBS ?= 10
REGRESSION_TIMEOUT ?= 300
REGRESSION_RUNS ?=
REGRESSION_GRADE_SEEDS ?= 1-40
REGRESSION_RELEASE_SEEDS ?= 1-10
BENCH_REV ?=
REGRESSION_BENCH := $(if $(BENCH_REV),$(BENCH_REV),worktree)
REGRESSION_DIR := $(BUILD)/regression/$(subst /,_,$(REGRESSION_BENCH))
REGRESSION_TABLE := $(BUILD)/regression/seed_regression_$(subst /,_,$(REGRESSION_BENCH))
REGRESSION_BENCH_FILES := tb/iqc_tb.sv tb/iqc_port_checker.sv tb/iqc_tone_monitor.sv
REGRESSION_BINARIES := $(REGRESSION_DIR)/grade/obj/iqc_tb $(REGRESSION_DIR)/release/obj/iqc_tb

.PHONY: seed-regression seed-regression-selftest

# Bench of another revision
# The commit is kept in a file rewritten only when it changes, so that the copies follow a moved tag.
ifneq ($(BENCH_REV),)
REGRESSION_REV := $(REGRESSION_DIR)/bench_commit.txt
$(REGRESSION_REV): regression-revision-read
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify --quiet '$(BENCH_REV)^{commit}') || { echo "seed regression: no revision $(BENCH_REV) in this repository"; exit 1; }; \
	echo $$commit > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }
regression-revision-read: ;
endif
regression_bench_files = $(if $(BENCH_REV),for file in $(REGRESSION_BENCH_FILES); do \
  git show '$(BENCH_REV)':$$file > $(1)/$$file || exit 1; done,true)

# Copies
# Both take the bench files of BENCH_REV where it is set. The grade's then gets ECO 1's patches and
# the grade's, in the order of grade/fast.mk, and keeps the release's clk_a in its design.json.
REGRESSION_COPY_INPUTS := $(call content,$(ECO1_INPUTS) scripts/eco_design.py) $(REGRESSION_REV)

$(REGRESSION_DIR)/release/src/design.json: $(REGRESSION_COPY_INPUTS)
	@rm -rf $(@D) && mkdir -p $(@D)/tests
	@cp -r rtl tb model design.json $(@D)/ && cp -r tests/cases $(@D)/tests/
	@$(call regression_bench_files,$(@D))
	@$(PYTHON) scripts/eco_design.py --root $(@D)

$(REGRESSION_DIR)/grade/src/design.json: $(REGRESSION_COPY_INPUTS) $(call content,$(ECO1_PATCHES) $(FAST_PATCHES))
	@rm -rf $(@D) && mkdir -p $(@D)/tests
	@cp -r rtl tb model design.json $(@D)/ && cp -r tests/cases $(@D)/tests/
	@$(call regression_bench_files,$(@D))
	@for patch in $(ECO1_PATCHES) $(FAST_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@$(PYTHON) scripts/eco_design.py --root $(@D)

# One bench build a copy
REGRESSION_MODELS := tb/unit/kit_cells.v $(sort $(wildcard models/*.v))

$(REGRESSION_DIR)/%/obj/iqc_tb: $(REGRESSION_DIR)/%/src/design.json $(call content,$(REGRESSION_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(REGRESSION_MODELS) $$($(PYTHON) scripts/seed_regression.py files $<)) \
	  > $(@D)/../build.log 2>&1 || { tail -20 $(@D)/../build.log; false; }
	@echo "bench built in $(@D)"

# Every run of each list over its seeds, the grade's at both clk_a periods. A copy or build that
# fails leaves its set's runs failed in the table rather than stopping the target.
regression_command = make seed-regression$(if $(BENCH_REV), BENCH_REV=$(BENCH_REV))$(if $(REGRESSION_RUNS), REGRESSION_RUNS="$(REGRESSION_RUNS)") REGRESSION_JOBS=$(REGRESSION_JOBS)
regression_options = --bench $(REGRESSION_BENCH) --jobs $(REGRESSION_JOBS) --timeout $(REGRESSION_TIMEOUT) \
  --tool-errors '$(BENCH_TOOL_ERRORS)'

seed-regression:
	@mkdir -p $(REGRESSION_DIR) && date +%s > $(REGRESSION_DIR)/started.txt
	-@$(MAKE) --no-print-directory -k -j2 $(REGRESSION_BINARIES)
	@$(PYTHON) scripts/seed_regression.py run $(regression_options) --out $(REGRESSION_DIR) --table $(REGRESSION_TABLE) \
	  --set grade $(REGRESSION_DIR)/grade $(REGRESSION_GRADE_SEEDS) design,$(FAST_PERIOD_NS) \
	  --set release $(REGRESSION_DIR)/release $(REGRESSION_RELEASE_SEEDS) design \
	  --runs '$(REGRESSION_RUNS)' --started $$(cat $(REGRESSION_DIR)/started.txt) --command '$(regression_command)'

# Two passing runs of the release, then one log cut before its verdict and the other removed
seed-regression-selftest: $(REGRESSION_DIR)/release/obj/iqc_tb
	@$(PYTHON) scripts/seed_regression.py selftest $(regression_options) --out $(REGRESSION_DIR)/selftest \
	  --table $(REGRESSION_DIR)/selftest/seed_regression --set release $(REGRESSION_DIR)/release 1-2 design \
	  --runs status --command 'make seed-regression-selftest$(if $(BENCH_REV), BENCH_REV=$(BENCH_REV))'
