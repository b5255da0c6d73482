# The project's own checks of the targets that sign-off does not measure

include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
FINAL_DIR ?= $(BUILD)/final
# The database under check, the release's unless another level's folder is given
CHECK_FINAL ?= $(FINAL_DIR)
PYTHON ?= python3

# Inputs: the final database once it exists, else the placed one with the first clock tree
FIRST_TREE_DB ?= $(firstword $(wildcard $(LAYOUT_DIR)/cts.odb) $(PLACE_DIR)/cts.odb)
ifneq ($(wildcard $(CHECK_FINAL)/final.odb),)
CHECK_STAGE ?= final
else
CHECK_STAGE ?= place
endif
ifeq ($(CHECK_STAGE),final)
TREE_DB ?= $(CHECK_FINAL)/final.odb
TREE_SPEF ?= $(wildcard $(CHECK_FINAL)/final.spef)
CHECK_DEF ?= $(CHECK_FINAL)/final.def
CHECK_NETLIST ?= $(CHECK_FINAL)/final.v
else
TREE_DB ?= $(FIRST_TREE_DB)
TREE_SPEF ?=
CHECK_DEF ?= $(PLACE_DIR)/placed.def
CHECK_NETLIST ?= $(PLACE_DIR)/placed.v
endif
SCAN_REPORT ?= $(PLACE_DIR)/reports/scan_chains.txt
CHECK_RTL ?= rtl

# A level's own clk_a period and clk_dp pulse limit for the benches, and its constraints for the
# clock tree. Left empty, the benches keep the release's 904.2 ps and 452 ps.
CHECK_CLK_A_PERIOD_NS ?=
CHECK_PULSE_LIMIT_NS ?=
CHECK_SDC_DIR ?= constraints
bench_defines = $(if $(CHECK_CLK_A_PERIOD_NS),+define+CLK_A_PERIOD_NS=$(CHECK_CLK_A_PERIOD_NS)) \
  $(if $(CHECK_PULSE_LIMIT_NS),+define+PULSE_LIMIT_NS=$(CHECK_PULSE_LIMIT_NS))

CHECK_NAMES := clock_insertion clock_skew clock_phase slvt_share floorplan_def strobe_to_tone_rtl strobe_to_tone_netlist \
  clock_pulse_rtl clock_pulse_netlist scan_shift reset_x_rtl reset_x_netlist
SELFTEST_NAMES := clock_insertion clock_skew clock_phase slvt_share strobe_to_tone clock_pulse scan_shift reset_x

.PHONY: checks checks-selftest $(addprefix check-,$(CHECK_NAMES)) $(addprefix selftest-,$(SELFTEST_NAMES)) \
  $(CHECKS_DIR)/clock_tree $(CHECKS_DIR)/selftest/no_tree $(CHECKS_DIR)/selftest/unbalanced

# Every check runs, and a check that left no result counts as failed.
checks:
	@rm -f $(foreach name,$(CHECK_NAMES),$(CHECKS_DIR)/$(name).txt)
	@$(MAKE) --no-print-directory -k -j1 $(addprefix check-,$(CHECK_NAMES)); \
	echo "checks on the $(CHECK_STAGE) database: $(TREE_DB) $(CHECK_DEF) $(CHECK_NETLIST)"; \
	for name in $(CHECK_NAMES); do \
	  if [ -f $(CHECKS_DIR)/$$name.txt ]; then head -1 $(CHECKS_DIR)/$$name.txt; \
	  else echo "CHECK $$name FAIL none none (no result)"; status=1; fi; \
	done; \
	! grep -q "^CHECK [^ ]* FAIL" $(foreach name,$(CHECK_NAMES),$(CHECKS_DIR)/$(name).txt) 2>/dev/null && [ "$$status" != 1 ]

checks-selftest:
	@$(call run_selftests,$(SELFTEST_NAMES))

# Every self-test named runs, and one that left no result counts as failed: $(call run_selftests,NAMES)
run_selftests = rm -f $(foreach name,$(1),$(CHECKS_DIR)/selftest/$(name).txt); \
  $(MAKE) --no-print-directory -k -j1 $(addprefix selftest-,$(1)); \
  echo "self-tests, each on a damaged input:"; \
  for name in $(1); do \
    if [ -f $(CHECKS_DIR)/selftest/$$name.txt ]; then head -1 $(CHECKS_DIR)/selftest/$$name.txt; \
    else echo "SELFTEST $$name FAIL (no result)"; status=1; fi; \
  done; \
  ! grep -q "^SELFTEST [^ ]* FAIL" $(foreach name,$(1),$(CHECKS_DIR)/selftest/$(name).txt) 2>/dev/null && [ "$$status" != 1 ]

run_check = $(PYTHON) scripts/run_check.py --name $(1) --result $(2)
cell_models = $(CHECKS_DIR)/cells.v
rtl_files = $(cell_models) models/*.v $(1)/*.v
netlist_files = $(cell_models) models/*.v $(1)
clk_dp_net = net=$$($(PYTHON) scripts/netlist_net.py $(1) u_clocks.u_clock_mux.u_root Y)

$(cell_models): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --kit-dir $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# Clock tree: insertion delay, skew and the high and low phase at the sinks of clk_dp, in both
# functional modes at SS, TT and FF. The phases have no limit at the sinks, so their check fails
# only where a mode and corner gives none: a failed run, a sink without an arrival, or edges that
# cross as they do without a tree.
$(CHECKS_DIR)/clock_tree:
	@export CHECK_SDC_DIR=$(CHECK_SDC_DIR); $(call clock_tree_runs,$(TREE_DB),$(TREE_SPEF),$@)

# A level may hold the phase to a floor, CHECK_PHASE_FLOOR_PS.
CHECK_PHASE_FLOOR_PS ?=

check-clock_insertion check-clock_skew check-clock_phase: check-clock_%: $(CHECKS_DIR)/clock_tree
	@$(call run_check,clock_$*,$(CHECKS_DIR)/clock_$*.txt) --input $(TREE_DB) \
	  -- env CHECK_PHASE_FLOOR_PS=$(CHECK_PHASE_FLOOR_PS) tclsh scripts/clock_tree_verdict.tcl $* $(CHECKS_DIR)/clock_tree/*.txt

# SLVT share of the logic cells
check-slvt_share:
	@$(call run_check,slvt_share,$(CHECKS_DIR)/slvt_share.txt) --input $(CHECK_DEF) \
	  -- $(PYTHON) scripts/check_slvt.py $(CHECK_DEF)

# Floorplan and scan targets of the DEF under check, by the floorplan check, with the L's rules
# unless FLOORPLAN_CHECK_ARGS names another outline
check-floorplan_def:
	@$(call run_check,floorplan_def,$(CHECKS_DIR)/floorplan_def.txt) --input $(CHECK_DEF) \
	  --figure 'utilization of the [A-Za-z]+: ([0-9.]+)%' --limit 54+-2 \
	  -- $(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) $(FLOORPLAN_CHECK_ARGS)

# Strobe to first tone sample, clk_dp pulse width and unknowns after reset, on the RTL
check-strobe_to_tone_rtl check-clock_pulse_rtl check-reset_x_rtl: check-%_rtl: $(cell_models)
	@$(call run_check,$*_rtl,$(CHECKS_DIR)/$*_rtl.txt) --input $(CHECK_RTL) \
	  -- $(call simulate,$*_tb,$(call rtl_files,$(CHECK_RTL)) tb/own/$*_tb.sv,$(bench_defines))

# The same on the netlist, whose clk_dp is the net on the root cell's output
check-strobe_to_tone_netlist check-clock_pulse_netlist check-reset_x_netlist: check-%_netlist: $(cell_models)
	@$(call run_check,$*_netlist,$(CHECKS_DIR)/$*_netlist.txt) --input $(CHECK_NETLIST) \
	  -- sh -c '$(call clk_dp_net,$(CHECK_NETLIST)) && exec $(call simulate,$*_tb,$(call netlist_files,$(CHECK_NETLIST)) tb/own/$*_tb.sv,+define+CLK_DP=dut.$$net $(bench_defines))'

# Scan shift through the 16 chains of the stitched netlist
check-scan_shift: $(cell_models)
	@$(call run_check,scan_shift,$(CHECKS_DIR)/scan_shift.txt) --input "$(CHECK_NETLIST) $(SCAN_REPORT)" \
	  -- sh -c '$(call clk_dp_net,$(CHECK_NETLIST)) && exec $(call simulate,scan_shift_tb,$(call netlist_files,$(CHECK_NETLIST)) tb/own/scan_shift_tb.sv,+define+CLK_DP=dut.$$net +chains=$(SCAN_REPORT) $(bench_defines))'

# Self-tests. Insertion delay and the phases get the placed database, whose clk_dp has no tree
# yet, and skew a copy of the first tree with its most loaded buffer cut to the smallest size.
$(CHECKS_DIR)/selftest/no_tree:
	@$(call clock_tree_runs,$(PLACE_DIR)/placed.odb,,$@)

selftest-clock_insertion: $(CHECKS_DIR)/selftest/no_tree
	@$(call run_check,clock_insertion,$(CHECKS_DIR)/selftest/clock_insertion.txt) --input $(PLACE_DIR)/placed.odb \
	  --expect-fail "a database without a clock tree" \
	  -- tclsh scripts/clock_tree_verdict.tcl insertion $</*.txt

selftest-clock_phase: $(CHECKS_DIR)/selftest/no_tree
	@$(call run_check,clock_phase,$(CHECKS_DIR)/selftest/clock_phase.txt) --input $(PLACE_DIR)/placed.odb \
	  --expect-fail "a database without a clock tree" \
	  -- tclsh scripts/clock_tree_verdict.tcl phase $</*.txt

$(CHECKS_DIR)/selftest/unbalanced.odb: $(FIRST_TREE_DB) scripts/unbalance_clock_tree.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_OUT=$@ $(call layout_script,scripts/unbalance_clock_tree.tcl) > $(@:.odb=.log) 2>&1

$(CHECKS_DIR)/selftest/unbalanced: $(CHECKS_DIR)/selftest/unbalanced.odb
	@$(call clock_tree_runs,$<,,$@)

selftest-clock_skew: $(CHECKS_DIR)/selftest/unbalanced
	@$(call run_check,clock_skew,$(CHECKS_DIR)/selftest/clock_skew.txt) --input $(CHECKS_DIR)/selftest/unbalanced.odb \
	  --expect-fail "the most loaded clock buffer cut to BUFx2" \
	  -- tclsh scripts/clock_tree_verdict.tcl skew $</*.txt

# A DEF in which every RVT cell has become SLVT
$(CHECKS_DIR)/selftest/slvt.def: $(CHECK_DEF)
	@mkdir -p $(@D)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( +- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' $< > $@

selftest-slvt_share: $(CHECKS_DIR)/selftest/slvt.def
	@$(call run_check,slvt_share,$(CHECKS_DIR)/selftest/slvt_share.txt) --input $< \
	  --expect-fail "RVT cells swapped for SLVT" -- $(PYTHON) scripts/check_slvt.py $<

# RTL copies with one fault each, from the patches in tests/cases/checks
$(CHECKS_DIR)/selftest/%/rtl: tests/cases/checks/%.patch $(RTL_FILES)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $<

selftest-strobe_to_tone: $(cell_models) $(CHECKS_DIR)/selftest/l_tone_moved/rtl
	@$(call run_check,strobe_to_tone,$(CHECKS_DIR)/selftest/strobe_to_tone.txt) --input $(word 2,$^) \
	  --expect-fail "a tone generator with one more stage" \
	  -- $(call simulate,strobe_to_tone_tb,$(call rtl_files,$(word 2,$^)) tb/own/strobe_to_tone_tb.sv,$(bench_defines))

selftest-clock_pulse: $(cell_models) $(CHECKS_DIR)/selftest/mux_without_break_before_make/rtl
	@$(call run_check,clock_pulse,$(CHECKS_DIR)/selftest/clock_pulse.txt) --input $(word 2,$^) \
	  --expect-fail "a clock mux whose sides do not wait for each other" \
	  -- $(call simulate,clock_pulse_tb,$(call rtl_files,$(word 2,$^)) tb/own/clock_pulse_tb.sv,$(bench_defines))

selftest-reset_x: $(cell_models) $(CHECKS_DIR)/selftest/rf_chain_without_reset/rtl
	@$(call run_check,reset_x,$(CHECKS_DIR)/selftest/reset_x.txt) --input $(word 2,$^) \
	  --expect-fail "rf_chain's next value left out of the reset" \
	  -- $(call simulate,reset_x_tb,$(call rtl_files,$(word 2,$^)) tb/own/reset_x_tb.sv,$(bench_defines))

# A netlist whose chain 7 is cut from scan_in[7]
$(CHECKS_DIR)/selftest/scan_cut.v: $(CHECK_NETLIST)
	@mkdir -p $(@D)
	sed -e "s/(scan_in\[7\])/(1'b0)/" $< > $@
	@! cmp -s $< $@

selftest-scan_shift: $(cell_models) $(CHECKS_DIR)/selftest/scan_cut.v
	@$(call run_check,scan_shift,$(CHECKS_DIR)/selftest/scan_shift.txt) --input $(word 2,$^) \
	  --expect-fail "chain 7 cut from its input" \
	  -- sh -c '$(call clk_dp_net,$(word 2,$^)) && exec $(call simulate,scan_shift_tb,$(call netlist_files,$(word 2,$^)) tb/own/scan_shift_tb.sv,+define+CLK_DP=dut.$$net +chains=$(SCAN_REPORT) $(bench_defines))'
