# Power measures of the low-power build, outside CI

ifeq ($(origin bench_build),undefined)
include tools/checks.mk
endif

GATE_SHARE_DIR := $(LP)/gate_share
GATE_SHARE_MODELS := tb/unit/kit_cells.v $(sort $(wildcard models/*.v))
GATE_SHARE_COUNTERS := tb/own/gate_share.sv
gate_share = $(PYTHON) scripts/gate_share.py --design $(LP_SRC)/design.json --config signoff/iqc_lp.toml \
  --tool-errors '$(BENCH_TOOL_ERRORS)'

.PHONY: lp-gate-share lp-gate-share-selftest

# The locked bench on the level's copy, with the counters bound into every clock gate:
# $(call gate_share_bench,OBJ_DIR,COUNTERS)
gate_share_bench = rm -rf $(1) && mkdir -p $(1) && \
  $(call bench_build,iqc_tb,$(1),$(GATE_SHARE_MODELS) $$($(PYTHON) scripts/seed_regression.py files $(LP_SRC)/design.json) $(2)) \
  > $(1)/../build.log 2>&1 || { tail -20 $(1)/../build.log; false; }

$(GATE_SHARE_DIR)/obj/iqc_tb: $(LP_SRC)/design.json $(call content,$(GATE_SHARE_MODELS) $(GATE_SHARE_COUNTERS) tools/checks.mk)
	@$(call gate_share_bench,$(@D),$(GATE_SHARE_COUNTERS))

# Open share of each gate in the power check's workload run, with the register bits behind it in synthesis
lp-gate-share: $(GATE_SHARE_DIR)/obj/iqc_tb $(LP_SYNTH)/synth.v
	@$(gate_share) --binary $< --netlist $(LP_SYNTH)/synth.v --log $(GATE_SHARE_DIR)/workload.log \
	  --out $(LP)/gate_share.csv --command 'make lp-gate-share'

# Two damaged inputs, each of which must fail: the run's log cut inside its first gate line, and
# the counters bound to a module name that no gate has.
GATE_SHARE_SELFTEST := $(GATE_SHARE_DIR)/selftest
lp-gate-share-selftest: lp-gate-share
	@rm -rf $(GATE_SHARE_SELFTEST) && mkdir -p $(GATE_SHARE_SELFTEST)/unbound
	@line=$$(grep -n -m1 '^GATE_SHARE ' $(GATE_SHARE_DIR)/workload.log | cut -d: -f1); \
	head -n $$((line - 1)) $(GATE_SHARE_DIR)/workload.log > $(GATE_SHARE_SELFTEST)/cut.log; \
	sed -n "$${line}p" $(GATE_SHARE_DIR)/workload.log | cut -c1-40 >> $(GATE_SHARE_SELFTEST)/cut.log
	@sed 's/^bind iqc_clock_gate /bind iqc_clock_gating /' $(GATE_SHARE_COUNTERS) > $(GATE_SHARE_SELFTEST)/unbound/gate_share.sv
	@$(call gate_share_bench,$(GATE_SHARE_SELFTEST)/unbound/obj,$(GATE_SHARE_SELFTEST)/unbound/gate_share.sv)
	@status=0; \
	if $(gate_share) --binary none --from-log --log $(GATE_SHARE_SELFTEST)/cut.log \
	  --out $(GATE_SHARE_SELFTEST)/cut.csv > $(GATE_SHARE_SELFTEST)/cut.txt; then status=1; fi; \
	echo "cut log: $$(tail -1 $(GATE_SHARE_SELFTEST)/cut.txt)"; \
	grep -q "FAIL: unparsed gate line" $(GATE_SHARE_SELFTEST)/cut.txt || status=1; \
	if $(gate_share) --binary $(GATE_SHARE_SELFTEST)/unbound/obj/iqc_tb --log $(GATE_SHARE_SELFTEST)/unbound/workload.log \
	  --out $(GATE_SHARE_SELFTEST)/unbound.csv > $(GATE_SHARE_SELFTEST)/unbound.txt; then status=1; fi; \
	echo "counters bound to iqc_clock_gating: $$(tail -1 $(GATE_SHARE_SELFTEST)/unbound.txt)"; \
	grep -q "FAIL: no gate line" $(GATE_SHARE_SELFTEST)/unbound.txt || status=1; \
	echo "SELFTEST gate_share $$([ $$status = 0 ] && echo PASS || echo FAIL) (a log cut inside a gate line, counters bound to no gate)"; \
	exit $$status

# Power by component and by unit of a sign-off run's power check, as reStructuredText tables
POWER_RUN ?= $(BUILD)/signoff/iqc_lp
POWER_TABLES := $(BUILD)/power
.PHONY: power-by-unit power-by-unit-selftest

power-by-unit:
	@$(PYTHON) scripts/power_by_unit.py $(POWER_RUN) --out $(POWER_TABLES)/$(notdir $(POWER_RUN)).rst

# Three damaged copies of the run's table, each of which must fail: no table, no total_w column,
# and a row cut short
POWER_SELFTEST := $(POWER_TABLES)/selftest
power-by-unit-selftest:
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)/missing/power $(POWER_SELFTEST)/column/power $(POWER_SELFTEST)/row/power
	@table=$(POWER_RUN)/power/instances.tsv; test -s $$table || { echo "power-by-unit-selftest: no table $$table to damage"; exit 1; }; \
	cut -f1-5 $$table > $(POWER_SELFTEST)/column/power/instances.tsv; \
	head -1000 $$table > $(POWER_SELFTEST)/row/power/instances.tsv; \
	sed -n 1001p $$table | cut -f1-3 >> $(POWER_SELFTEST)/row/power/instances.tsv
	@status=0; \
	for damage in missing column row; do \
	  if $(PYTHON) scripts/power_by_unit.py $(POWER_SELFTEST)/$$damage > /dev/null 2> $(POWER_SELFTEST)/$$damage.txt; then status=1; fi; \
	  echo "$$damage: $$(cat $(POWER_SELFTEST)/$$damage.txt)"; \
	  grep -q "^POWER BY UNIT FAIL" $(POWER_SELFTEST)/$$damage.txt || status=1; \
	done; \
	echo "SELFTEST power_by_unit $$([ $$status = 0 ] && echo PASS || echo FAIL) (no table, no total_w column, a row cut short)"; \
	exit $$status
