# The project's checks and the mode-switch simulation on the rectangular derivative's database

ifeq ($(origin run_check),undefined)
include scripts/checks.mk
endif

# The level runs ECO 3's RTL with the low-power build's clocks, constraints, spare rule and phase
# floor, on its own placement, stitch and spare clusters. Only its final database is checked.
RECT_SETTINGS_ORDER := $(SETTINGS) flow/lp/settings.tcl flow/rect/settings.tcl
RECT_FLOORPLAN_ARGS = $(addprefix --settings ,$(RECT_SETTINGS_ORDER)) --outline rectangle \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef
RECT_SPARE_SETTINGS := flow/lp/settings.tcl flow/rect/settings.tcl
RECT_SINK_REACH := $(shell sed -n 's/^set clock_sink_reach  *//p' flow/rect/settings.tcl)
RECT_CHECKS = CHECKS_DIR=$(RECT)/checks CHECK_RTL=$(ECO3_SRC)/rtl CHECK_FINAL=$(RECT_FINAL_DIR) CHECK_STAGE=final \
  SCAN_REPORT=$(RECT_PLACE)/reports/scan_chains.txt CHECK_PHASE_FLOOR_PS=$(LP_PHASE_FLOOR_PS) \
  FLOORPLAN_CHECK_ARGS='$(RECT_FLOORPLAN_ARGS)' SPARE_SETTINGS='$(RECT_SPARE_SETTINGS)' \
  SPARE_CLUSTERS=$(RECT_PLACE)/reports/spares.txt

.PHONY: checks-rect mode-switch-rect checks-rect-selftest check-floorplan-rect check-floorplan-rect-selftest \
  check-clock_sink_reach selftest-rect_spare_cells_removed selftest-rect_spare_cells_moved selftest-rect_clock_sink_reach

checks-rect: $(ECO3_SRC)/design.json
	@$(if $(LP_PHASE_FLOOR_PS),,echo "checks-rect: no phase floor, LP_PHASE_FLOOR_PS is not set"; exit 1;) \
	$(MAKE) --no-print-directory checks $(RECT_CHECKS) CHECK_NAMES="$(CHECK_NAMES) spare_cells clock_sink_reach"

# Every clk_dp sink within clock_sink_reach of the clk_a pin, rectilinear
check-clock_sink_reach:
	@$(call run_check,clock_sink_reach,$(CHECKS_DIR)/clock_sink_reach.txt) --input $(CHECK_DEF) \
	  --figure 'farthest ([0-9.]+) um from clk_a' --limit $(RECT_SINK_REACH) \
	  -- $(PYTHON) scripts/check_floorplan.py --sink-reach-only --def $(CHECK_DEF) $(RECT_FLOORPLAN_ARGS)

# The level carries ECO 1, so some of its switches come with the strobes stopped.
mode-switch-rect: $(ECO3_SRC)/design.json
	@$(MAKE) --no-print-directory mode-switch $(RECT_CHECKS) MODE_SWITCH_BENCH=$(ECO3_SRC)/tb/own/mode_switch_tb.sv \
	  MODE_SWITCH_ARGS=+stopped_strobes

# Floorplan and scan targets of the placed rectangle, and the same check on damaged copies
$(RECT)/check_floorplan.pass: $(RECT_PLACE)/placed.def $(call content,scripts/check_floorplan.py $(RECT_SETTINGS_ORDER))
	python3 scripts/check_floorplan.py --def $(RECT_PLACE)/placed.def $(RECT_FLOORPLAN_ARGS)
	@touch $@

check-floorplan-rect: $(RECT)/check_floorplan.pass

check-floorplan-rect-selftest: $(RECT_PLACE)/placed.def
	python3 scripts/check_floorplan.py --selftest --def $(RECT_PLACE)/placed.def $(RECT_FLOORPLAN_ARGS)

# As for the low-power build: the phase floor raised to 452.1 ps on the level's measured tree, and
# the spare check on copies of the final DEF without cluster 00 and with every spare cell moved
# onto cluster 00's tie cell, must fail. So must the reach on a copy whose first flop of a clk_dp
# chain stands in the northwest corner.
RECT_SELFTEST := $(RECT)/checks/selftest

checks-rect-selftest: $(RECT_FINAL) selftest-rect_spare_cells_removed selftest-rect_spare_cells_moved \
  selftest-rect_clock_sink_reach
	@ls $(RECT)/checks/clock_tree/*.txt > /dev/null 2>&1 || $(MAKE) --no-print-directory $(RECT)/checks/clock_tree $(RECT_CHECKS)
	@mkdir -p $(RECT_SELFTEST)
	@$(call run_check,clock_phase,$(RECT_SELFTEST)/clock_phase_floor.txt) --input $(RECT_FINAL_DIR)/final.odb \
	  --expect-fail "a phase floor of 452.1 ps" \
	  -- env CHECK_PHASE_FLOOR_PS=452.1 tclsh scripts/clock_tree_verdict.tcl phase $(RECT)/checks/clock_tree/*.txt
	@head -1 $(RECT_SELFTEST)/clock_phase_floor.txt

$(RECT_SELFTEST)/spares_removed.def: $(RECT_FINAL_DIR)/final.def
	@mkdir -p $(@D)
	sed -e '/^ *- spare_c00_[a-z0-9_]* /d' $< > $@
	@! cmp -s $< $@

$(RECT_SELFTEST)/spares_moved.def: $(RECT_FINAL_DIR)/final.def
	@mkdir -p $(@D)
	awk 'NR == FNR { if ($$2 == "spare_c00_tie") { match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); place = substr($$0, RSTART, RLENGTH) } next } \
	  /^ *- spare_c[0-9]+_/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, place) } { print }' $< $< > $@
	@! cmp -s $< $@

selftest-rect_spare_cells_removed selftest-rect_spare_cells_moved: SPARE_SETTINGS = $(RECT_SPARE_SETTINGS)
selftest-rect_spare_cells_removed selftest-rect_spare_cells_moved: SPARE_CLUSTERS = $(RECT_PLACE)/reports/spares.txt

selftest-rect_spare_cells_removed: $(RECT_SELFTEST)/spares_removed.def
	@$(call run_check,spare_cells,$(RECT_SELFTEST)/spare_cells_removed.txt) --input $< \
	  --expect-fail "cluster 00 taken out" -- $(call spare_check,$<)
	@head -1 $(RECT_SELFTEST)/spare_cells_removed.txt

selftest-rect_spare_cells_moved: $(RECT_SELFTEST)/spares_moved.def
	@$(call run_check,spare_cells,$(RECT_SELFTEST)/spare_cells_moved.txt) --input $< \
	  --expect-fail "every spare cell moved onto cluster 00" -- $(call spare_check,$<)
	@head -1 $(RECT_SELFTEST)/spare_cells_moved.txt

# The first flop of the first clk_dp chain in the scan report, moved 3 um in from the northwest
# corner; the DEF's names keep their escapes, so the name goes to awk through the environment.
$(RECT_SELFTEST)/sink_moved.def: $(RECT_FINAL_DIR)/final.def $(RECT_PLACE)/reports/scan_chains.txt
	@mkdir -p $(@D)
	FLOP=$$(awk '$$2 == "dp" { print $$4; exit }' $(word 2,$^)) awk \
	  '/^DIEAREA/ { top = $$8 } $$1 == "-" && $$2 == ENVIRON["FLOP"] { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 1620 " top - 3000 " )") } { print }' \
	  $< > $@
	@! cmp -s $< $@

selftest-rect_clock_sink_reach: $(RECT_SELFTEST)/sink_moved.def
	@$(call run_check,clock_sink_reach,$(RECT_SELFTEST)/clock_sink_reach.txt) --input $< \
	  --figure 'farthest ([0-9.]+) um from clk_a' --limit $(RECT_SINK_REACH) \
	  --expect-fail "a clk_dp chain's first flop in the northwest corner" \
	  -- $(PYTHON) scripts/check_floorplan.py --sink-reach-only --def $< $(RECT_FLOORPLAN_ARGS)
	@head -1 $(RECT_SELFTEST)/clock_sink_reach.txt
