# Holsworthy-IQC: RTL to the placed database

include tools/tools.mk
include flow/Makefile.inc

.PHONY: synth floorplan place timing eqcheck check-floorplan check-floorplan-selftest cts-trial clean ci

synth: $(SYNTH_DIR)/synth.v

floorplan: $(PLACE_DIR)/pdn.odb

place: $(PLACE_DIR)/placed.def timing

timing: $(PLACE_DIR)/reports/func_A.summary.txt $(PLACE_DIR)/reports/func_B.summary.txt

eqcheck: $(BUILD)/eqcheck/synth.pass $(BUILD)/eqcheck/placed.pass

cts-trial: $(PLACE_DIR)/reports/cts_func_A.summary.txt $(PLACE_DIR)/reports/cts_func_B.summary.txt $(PLACE_DIR)/reports/cts_flow.summary.txt

check-floorplan: $(BUILD)/check_floorplan.pass

check-floorplan-selftest: $(PLACE_DIR)/placed.def
	python3 scripts/check_floorplan.py --selftest --def $(PLACE_DIR)/placed.def --settings $(SETTINGS) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

clean:
	rm -rf $(SYNTH_DIR) $(PLACE_DIR) $(BUILD)/eqcheck $(BUILD)/check_floorplan.pass $(BUILD)/stage_times.txt

# Continuous integration: the sign-off command's function checks, the model's tests, the flow
# through global placement with equivalence, the floorplan check, and the early sign-off run.
PYTHON ?= python3

ci:
	signoff run signoff/iqc.toml --only lock,design,bench --out $(BUILD)/signoff/ci
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	$(MAKE) place eqcheck check-floorplan check-floorplan-selftest
	signoff run signoff/iqc.toml --early $(PLACE_DIR)/placed.def --out $(BUILD)/signoff/early
-include scripts/checks.mk
