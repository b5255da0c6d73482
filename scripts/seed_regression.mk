# Seed regression of the top-level testbench, outside CI

ifeq ($(origin bench_build),undefined)
include tools/checks.mk
endif

REGRESSION_JOBS ?= 10
REGRESSION_TIMEOUT ?= 300
REGRESSION_RUNS ?=
REGRESSION_LEVELS ?= grade release
REGRESSION_GRADE_SEEDS ?= 1-40
REGRESSION_RELEASE_SEEDS ?= 1-10
REGRESSION_LP_SEEDS ?= 1-40
REGRESSION_ECO2_SEEDS ?= 1-40
BENCH_REV ?=
REGRESSION_BENCH := $(if $(BENCH_REV),$(BENCH_REV),worktree)
REGRESSION_DIR := $(BUILD)/regression/$(subst /,_,$(REGRESSION_BENCH))
REGRESSION_BENCH_FILES := tb/iqc_tb.sv tb/iqc_port_checker.sv tb/iqc_tone_monitor.sv
REGRESSION_BINARIES := $(foreach level,$(REGRESSION_LEVELS),$(REGRESSION_DIR)/$(level)/obj/iqc_tb)

# Seeds and clk_a periods of each level's set
regression_set_grade := $(REGRESSION_GRADE_SEEDS) design,$(FAST_PERIOD_NS)
regression_set_release := $(REGRESSION_RELEASE_SEEDS) design
regression_set_lp := $(REGRESSION_LP_SEEDS) design
regression_set_eco2 := $(REGRESSION_ECO2_SEEDS) design
REGRESSION_UNKNOWN := $(filter-out grade release lp eco2,$(REGRESSION_LEVELS))

# The release and the grade together keep their table's old name, and other levels add theirs.
REGRESSION_LEVEL_NAME := $(if $(filter-out grade release,$(REGRESSION_LEVELS))$(filter-out 2,$(words $(REGRESSION_LEVELS))),_$(subst $(space),_,$(strip $(REGRESSION_LEVELS))))
REGRESSION_TABLE := $(BUILD)/regression/seed_regression$(REGRESSION_LEVEL_NAME)_$(subst /,_,$(REGRESSION_BENCH))

.PHONY: seed-regression seed-regression-lp seed-regression-eco2 seed-regression-selftest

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
# Each takes the bench files of BENCH_REV where it is set. The grade's then gets ECO 1's patches and
# the grade's, in the order of grade/fast.mk, and keeps the release's clk_a in its design.json.
# The low-power build's and ECO 2's get the patches of lowpower/lp.mk and eco/eco2.mk, in that order.
REGRESSION_COPY_INPUTS := $(call content,$(ECO1_INPUTS) scripts/eco_design.py) $(REGRESSION_REV)

# $(call regression_copy,PATCHES)
define regression_copy
@rm -rf $(@D) && mkdir -p $(@D)/tests
@cp -r rtl tb model design.json $(@D)/ && cp -r tests/cases $(@D)/tests/
@$(call regression_bench_files,$(@D))
@for patch in $(1); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
@$(PYTHON) scripts/eco_design.py --root $(@D)
endef

$(REGRESSION_DIR)/release/src/design.json: $(REGRESSION_COPY_INPUTS)
	$(call regression_copy,)

$(REGRESSION_DIR)/grade/src/design.json: $(REGRESSION_COPY_INPUTS) $(call content,$(ECO1_PATCHES) $(FAST_PATCHES))
	$(call regression_copy,$(ECO1_PATCHES) $(FAST_PATCHES))

$(REGRESSION_DIR)/lp/src/design.json: $(REGRESSION_COPY_INPUTS) $(call content,$(ECO1_PATCHES) $(LP_PATCHES))
	$(call regression_copy,$(ECO1_PATCHES) $(LP_PATCHES))

$(REGRESSION_DIR)/eco2/src/design.json: $(REGRESSION_COPY_INPUTS) $(call content,$(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES))
	$(call regression_copy,$(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES))

# One bench build a copy
REGRESSION_MODELS := tb/unit/kit_cells.v $(sort $(wildcard models/*.v))

$(REGRESSION_DIR)/%/obj/iqc_tb: $(REGRESSION_DIR)/%/src/design.json $(call content,$(REGRESSION_MODELS) tools/checks.mk)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call bench_build,iqc_tb,$(@D),$(REGRESSION_MODELS) $$($(PYTHON) scripts/seed_regression.py files $<)) \
	  > $(@D)/../build.log 2>&1 || { tail -20 $(@D)/../build.log; false; }
	@echo "bench built in $(@D)"

# Every run of each list over its seeds, the grade's at both clk_a periods. A copy or build that
# fails leaves its set's runs failed in the table rather than stopping the target.
REGRESSION_TARGET ?= seed-regression
regression_command = make $(REGRESSION_TARGET)$(if $(BENCH_REV), BENCH_REV=$(BENCH_REV))$(if $(filter seed-regression,$(REGRESSION_TARGET)),$(if $(REGRESSION_LEVEL_NAME), REGRESSION_LEVELS="$(strip $(REGRESSION_LEVELS))"))$(if $(REGRESSION_RUNS), REGRESSION_RUNS="$(REGRESSION_RUNS)") REGRESSION_JOBS=$(REGRESSION_JOBS)
regression_options = --bench $(REGRESSION_BENCH) --jobs $(REGRESSION_JOBS) --timeout $(REGRESSION_TIMEOUT) \
  --tool-errors '$(BENCH_TOOL_ERRORS)'

seed-regression:
	@test -z "$(REGRESSION_UNKNOWN)" || { echo "seed regression: no level $(REGRESSION_UNKNOWN) (the levels are grade, release, lp and eco2)"; exit 1; }
	@mkdir -p $(REGRESSION_DIR) && date +%s > $(REGRESSION_DIR)/started$(REGRESSION_LEVEL_NAME).txt
	-@$(MAKE) --no-print-directory -k -j2 $(REGRESSION_BINARIES)
	@$(PYTHON) scripts/seed_regression.py run $(regression_options) --out $(REGRESSION_DIR) --table $(REGRESSION_TABLE) \
	  $(foreach level,$(REGRESSION_LEVELS),--set $(level) $(REGRESSION_DIR)/$(level) $(regression_set_$(level))) \
	  --runs '$(REGRESSION_RUNS)' --started $$(cat $(REGRESSION_DIR)/started$(REGRESSION_LEVEL_NAME).txt) --command '$(regression_command)'

# The low-power build and ECO 2 alone, each with its own table
seed-regression-lp seed-regression-eco2: seed-regression-%:
	@$(MAKE) --no-print-directory seed-regression REGRESSION_LEVELS=$* REGRESSION_TARGET=$@

# Two passing runs of the release, then one log cut before its verdict and the other removed
seed-regression-selftest: $(REGRESSION_DIR)/release/obj/iqc_tb
	@$(PYTHON) scripts/seed_regression.py selftest $(regression_options) --out $(REGRESSION_DIR)/selftest \
	  --table $(REGRESSION_DIR)/selftest/seed_regression --set release $(REGRESSION_DIR)/release 1-2 design \
	  --runs status --command 'make seed-regression-selftest$(if $(BENCH_REV), BENCH_REV=$(BENCH_REV))'
