# Holsworthy-IQC: RTL to the GDS

# A recipe that fails leaves no target behind to pass for a result on the next call.
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/Makefile.inc
include eco/eco1.mk
include grade/fast.mk
include lowpower/lp.mk
include eco/eco2.mk
include eco/eco3.mk
include flow/rect.mk
include tools/equivalence.mk

.PHONY: synth floorplan place timing equivalence check-floorplan check-floorplan-selftest cts-trial clean ci \
  cts route final gds views views-readback picture signoff

synth: $(SYNTH_DIR)/synth.v

floorplan: $(PLACE_DIR)/pdn.odb

place: $(PLACE_DIR)/placed.def timing

timing: $(PLACE_DIR)/reports/func_A.summary.txt $(PLACE_DIR)/reports/func_B.summary.txt

equivalence: $(EQUIVALENCE)/synth.pass $(EQUIVALENCE)/placed.pass

cts-trial: $(PLACE_DIR)/reports/cts_func_A.summary.txt $(PLACE_DIR)/reports/cts_func_B.summary.txt $(PLACE_DIR)/reports/cts_flow.summary.txt

cts: $(LAYOUT_DIR)/repair_shift.odb

route: $(LAYOUT_DIR)/route.odb

final: $(FINAL) $(CORNER_TIMING) $(EQUIVALENCE)/final.pass

gds: $(FINAL_DIR)/$(DESIGN).gds

views: $(VIEWS_DIR)/MANIFEST.json views-eco1 views-fast views-lp views-lp-eco2 views-rect

picture: doc/layout.png doc/layout_routed.png doc/layout_fast.png doc/layout_lp.png doc/layout_rect.png

doc/layout.png doc/layout_routed.png: doc/%: $(FINAL_DIR)/%
	cp $< $@

check-floorplan: $(BUILD)/check_floorplan.pass

check-floorplan-selftest: $(PLACE_DIR)/placed.def
	python3 scripts/check_floorplan.py --selftest --def $(PLACE_DIR)/placed.def $(FLOORPLAN_CHECK_ARGS)

clean:
	rm -rf $(SYNTH_DIR) $(PLACE_DIR) $(LAYOUT_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(BUILD)/views_work $(BUILD)/stamps $(EQUIVALENCE) $(BUILD)/check_floorplan.pass $(BUILD)/stage_times.txt

# Continuous integration: the sign-off command's function checks, those of the patched copies of
# ECO 1, the grade, the low-power build and ECO 2, the model's tests, the flow through global
# placement with equivalence, the floorplan check, and the early sign-off run, for the release,
# the grade, the low-power build and the rectangular derivative, whose design and bench are
# ECO 3's copy.
# The system interpreter, which has NumPy and gets pytest from the distribution
PYTHON ?= /usr/bin/python3

# With CI_STEPS set, as .ci/run sets it, each step below runs through .ci/step, which records its
# verdict and lets make go on with the next step.
ci: SHELL = $(if $(CI_STEPS),.ci/step,/bin/sh)
ci:
	signoff run signoff/iqc.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci
	$(MAKE) eco1-copy
	signoff run signoff/iqc_eco1.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_eco1
	$(MAKE) fast-copy
	signoff run signoff/iqc_fast.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_fast
	$(MAKE) lp-copy
	signoff run signoff/iqc_lp.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_lp
	$(MAKE) eco2-copy
	signoff run signoff/iqc_lp_eco2.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_eco2
	$(MAKE) eco3-copy
	signoff run signoff/iqc_rect.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_rect
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	$(MAKE) -k -j4 -Otarget early-runs

# Sign-off's early run on each level's placed DEF, after the level's placement, its proof against
# the RTL and its floorplan checks. The four levels run side by side, since their stages and early
# runs spend minutes on one thread, and each writes to folders of its own.
EARLY_LEVELS := iqc iqc_fast iqc_lp iqc_rect
early_def.iqc := $(PLACE_DIR)/placed.def
early_def.iqc_fast := $(FAST_PLACE)/placed.def
early_def.iqc_lp := $(LP_PLACE)/placed.def
early_def.iqc_rect := $(RECT_PLACE)/placed.def
.PHONY: early-runs $(addprefix early-,$(EARLY_LEVELS))
early-runs: $(addprefix early-,$(EARLY_LEVELS))
early-iqc: place equivalence check-floorplan check-floorplan-selftest
early-iqc_fast: fast-place $(EQUIVALENCE)/fast_placed.pass
early-iqc_lp: lp-place $(EQUIVALENCE)/lp_placed.pass
early-iqc_rect: rect-place $(EQUIVALENCE)/rect_placed.pass check-floorplan-rect
$(addprefix early-,$(EARLY_LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(early_def.$*) --out $(BUILD)/signoff/early_$*
-include scripts/checks.mk
-include scripts/mode_switch.mk
-include scripts/proofs.mk
-include scripts/fast_checks.mk
-include scripts/lp_checks.mk
-include scripts/eco2_checks.mk
-include scripts/eco3_checks.mk
-include scripts/rect_checks.mk
-include scripts/eco1_stops.mk
-include scripts/bench_checks.mk
-include scripts/seed_regression.mk
-include scripts/lp_power.mk
-include scripts/idle_power.mk

# Sign-off of the six levels: every group on the final layouts of the release, ECO 1, the grade,
# the low-power build, ECO 2 on it and the rectangular derivative with ECO 3, then the project's own checks
# and the mode-switch simulation on each
# database where their make includes are present. These run whatever the verdicts, and the target
# fails with any of them.
# SIGNOFF_FLAGS passes options such as --record or --release to the sign-off runs.
signoff: $(SYNTH_DIR)/synth.v $(FINAL_DIR)/final.def $(FINAL_DIR)/$(DESIGN).gds $(CORNER_TIMING) $(EQUIVALENCE)/final.pass \
  $(ECO1)/synth/synth.v $(ECO1_OUTPUTS) $(ECO1_CORNER_TIMING) $(EQUIVALENCE)/eco1_final.pass \
  $(FAST_SYNTH)/synth.v $(FAST_FINAL) $(FAST_FINAL_DIR)/$(DESIGN).gds $(FAST_CORNER_TIMING) $(EQUIVALENCE)/fast_final.pass \
  $(LP_SYNTH)/synth.v $(LP_FINAL) $(LP_FINAL_DIR)/$(DESIGN).gds $(LP_CORNER_TIMING) $(EQUIVALENCE)/lp_final.pass \
  $(ECO2)/synth/synth.v $(ECO2_OUTPUTS) $(ECO2_CORNER_TIMING) $(EQUIVALENCE)/eco2_final.pass \
  $(RECT_SYNTH)/synth.v $(RECT_FINAL) $(RECT_FINAL_DIR)/$(DESIGN).gds $(RECT_CORNER_TIMING) $(EQUIVALENCE)/rect_final.pass \
  lp-unit-proofs
	signoff run signoff/iqc.toml $(SIGNOFF_FLAGS); status=$$?; \
	signoff run signoff/iqc_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/iqc_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/iqc_lp.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/iqc_lp_eco2.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/iqc_rect.toml $(SIGNOFF_FLAGS) || status=1; \
	$(if $(wildcard scripts/checks.mk),$(MAKE) checks || status=1; $(MAKE) checks-eco1 || status=1;) \
	$(if $(wildcard scripts/fast_checks.mk),$(MAKE) checks-fast || status=1;) \
	$(if $(wildcard scripts/lp_checks.mk),$(MAKE) checks-lp || status=1;) \
	$(if $(wildcard scripts/mode_switch.mk),$(MAKE) mode-switch || status=1; $(MAKE) mode-switch-eco1 || status=1;) \
	$(if $(wildcard scripts/fast_checks.mk),$(MAKE) mode-switch-fast || status=1;) \
	$(if $(wildcard scripts/lp_checks.mk),$(MAKE) mode-switch-lp || status=1;) \
	$(if $(wildcard scripts/eco2_checks.mk),$(MAKE) checks-eco2 || status=1; $(MAKE) mode-switch-eco2 || status=1; \
	  $(MAKE) strobe-interval-eco2 || status=1; $(MAKE) tone-gen-holdoff || status=1; \
	  $(MAKE) holdoff-resets-eco2 || status=1;) \
	$(if $(wildcard scripts/rect_checks.mk),$(MAKE) checks-rect || status=1; $(MAKE) mode-switch-rect || status=1;) \
	$(if $(wildcard scripts/eco3_checks.mk),$(MAKE) abort-stopped-clock || status=1;) \
	exit $$status
