# Power of the configured, idle block: the final netlist's activity over an idle window, on the final database at TT

ifeq ($(origin run_check),undefined)
include scripts/checks.mk
endif

IDLE_POWER_LEVEL ?= iqc
IDLE_POWER_LIMITS ?= signoff/iqc.limits.toml
IDLE_POWER_DIR = $(CHECKS_DIR)/idle_power
IDLE_POWER_RESULT = $(CHECKS_DIR)/idle_power.txt
IDLE_POWER_ARGS ?=
IDLE_POWER_LEAST_ANNOTATED ?= 99
IDLE_POWER_MOST_UNKNOWN ?= 10
IDLE_POWER_LIMIT ?= 400
IDLE_POWER_COMMAND ?= make idle-power$(if $(IDLE_POWER_ARGS), IDLE_POWER_ARGS="$(IDLE_POWER_ARGS)")

.PHONY: idle-power idle-power-lp idle-power-selftest

# One thread: the idle netlist runs as fast on one as on two, and gives the same dump.
idle-power idle-power-selftest: CHECK_THREADS = 1

# The idle bench on a netlist, with its window's dump and log in DIR: $(call idle_power_simulation,NETLIST,DIR)
# Its registers start from random values rather than X, because the power tool takes a net that
# stays X as 0, and the clock pin power of a flip-flop depends on its D and Q.
idle_power_simulation = ( $(call clk_dp_net,$(1)) && exec timeout $(IDLE_POWER_LIMIT) \
  $(call simulate_random_start,idle_power_tb,$(call netlist_files,$(1)) tb/own/idle_power_tb.sv,+define+CLK_DP=dut.$$net +vcd=$(2)/idle.vcd $(IDLE_POWER_ARGS) $(bench_defines)) ) \
  > $(2)/simulation.log 2>&1; echo $$? > $(2)/simulation.status

# Power over the window that the bench reports: $(call idle_power_analysis,DATABASE,SPEF,DIR,DUMP)
idle_power_analysis = CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_VCD=$(4) CHECK_OUT=$(3) CHECK_SDC_DIR=$(CHECK_SDC_DIR) \
  CHECK_WINDOW_NS="$$(sed -n 's/^MEASURE window_start_ns //p' $(3)/simulation.log) $$(sed -n 's/^MEASURE window_end_ns //p' $(3)/simulation.log)" \
  $(call layout_script,scripts/idle_power.tcl) > $(3)/power.log 2>&1; echo $$? > $(3)/power.status

idle_power_verdict = $(PYTHON) scripts/idle_power.py --dir $(1) --out $(2) --level $(IDLE_POWER_LEVEL) \
  --limits $(IDLE_POWER_LIMITS) --least-annotated $(IDLE_POWER_LEAST_ANNOTATED) \
  --most-unknown $(IDLE_POWER_MOST_UNKNOWN) --command '$(3)' --inputs '$(4)'

# A whole run, in which a missing input, a failed step or an unread report fails the verdict:
# $(call idle_power_run,NETLIST,DATABASE,SPEF,DIR,RESULT,COMMAND)
idle_power_run = rm -rf $(4) $(5) && mkdir -p $(4) && \
  for input in $(1) $(2) $(3) $(cell_models); do [ -s $$input ] || echo $$input >> $(4)/missing.txt; done; \
  if [ ! -f $(4)/missing.txt ]; then \
    $(call idle_power_simulation,$(1),$(4)); \
    if [ "$$(cat $(4)/simulation.status)" = 0 ]; then $(call idle_power_analysis,$(2),$(3),$(4),$(4)/idle.vcd); fi; \
  fi; \
  $(call idle_power_verdict,$(4),$(5),$(6),$(1) $(2) $(3))

idle-power: $(cell_models)
	@$(call idle_power_run,$(CHECK_FINAL)/final.v,$(CHECK_FINAL)/final.odb,$(CHECK_FINAL)/final.spef,$(IDLE_POWER_DIR),$(IDLE_POWER_RESULT),$(IDLE_POWER_COMMAND))

idle-power-lp:
	@$(MAKE) --no-print-directory idle-power $(LP_CHECKS) IDLE_POWER_LEVEL=iqc_lp IDLE_POWER_LIMITS=signoff/iqc_lp.limits.toml \
	  IDLE_POWER_COMMAND='make idle-power-lp$(if $(IDLE_POWER_ARGS), IDLE_POWER_ARGS="$(IDLE_POWER_ARGS)")'

# Self-tests on the release's run, each of which must fail: a missing database, a netlist whose
# bus writes are all reads, so that nothing is configured, a netlist whose tone_valid is tied high,
# a dump whose values are all X as the window opens, a dump with two names in three changed, and a
# power report whose clock row is cut short.
IDLE_POWER_SELFTEST = $(CHECKS_DIR)/selftest/idle_power
idle_power_damage = $(IDLE_POWER_SELFTEST)/$(1)

idle-power-selftest: $(cell_models)
	@test -s $(IDLE_POWER_DIR)/idle.vcd || { echo "idle-power-selftest: run make idle-power first"; exit 1; }
	@rm -rf $(IDLE_POWER_SELFTEST) && mkdir -p $(IDLE_POWER_SELFTEST)
	@sed -e "s/(hwrite)/(1'b0)/" $(CHECK_FINAL)/final.v > $(IDLE_POWER_SELFTEST)/no_write.v
	@sed -e 's/(tone_valid)/(tone_valid_damaged)/' -e "s/^endmodule/  assign tone_valid = 1'b1;\nendmodule/" \
	  $(CHECK_FINAL)/final.v > $(IDLE_POWER_SELFTEST)/tone_high.v
	@{ $(call idle_power_run,$(CHECK_FINAL)/final.v,$(IDLE_POWER_SELFTEST)/none.odb,$(CHECK_FINAL)/final.spef,$(call idle_power_damage,missing),$(call idle_power_damage,missing.txt),selftest); } > /dev/null || true
	@{ $(call idle_power_run,$(IDLE_POWER_SELFTEST)/no_write.v,$(CHECK_FINAL)/final.odb,$(CHECK_FINAL)/final.spef,$(call idle_power_damage,no_write),$(call idle_power_damage,no_write.txt),selftest); } > /dev/null || true
	@{ $(call idle_power_run,$(IDLE_POWER_SELFTEST)/tone_high.v,$(CHECK_FINAL)/final.odb,$(CHECK_FINAL)/final.spef,$(call idle_power_damage,tone_high),$(call idle_power_damage,tone_high.txt),selftest); } > /dev/null || true
	@cp -r $(IDLE_POWER_DIR) $(call idle_power_damage,unknown)
	@awk '/^\$$dumpvars/ { inside = 1; print; next } /^\$$end/ { inside = 0 } inside { $$0 = "x" substr($$0, 2) } { print }' \
	  $(IDLE_POWER_DIR)/idle.vcd > $(call idle_power_damage,unknown)/idle.vcd
	@$(call idle_power_verdict,$(call idle_power_damage,unknown),$(call idle_power_damage,unknown.txt),selftest) > /dev/null || true
	@mkdir -p $(call idle_power_damage,renamed) && cp $(IDLE_POWER_DIR)/simulation.log $(IDLE_POWER_DIR)/simulation.status $(call idle_power_damage,renamed)/
	@awk '/^\$$var/ && count++ % 3 != 0 { $$5 = "absent_" $$5 } { print }' $(IDLE_POWER_DIR)/idle.vcd > $(call idle_power_damage,renamed)/idle.vcd
	@{ $(call idle_power_analysis,$(CHECK_FINAL)/final.odb,$(CHECK_FINAL)/final.spef,$(call idle_power_damage,renamed),$(call idle_power_damage,renamed)/idle.vcd); \
	  $(call idle_power_verdict,$(call idle_power_damage,renamed),$(call idle_power_damage,renamed.txt),selftest); } > /dev/null || true
	@cp -r $(IDLE_POWER_DIR) $(call idle_power_damage,cut)
	@sed -i 's/^\(Clock .\{20\}\).*/\1/' $(call idle_power_damage,cut)/power.txt
	@$(call idle_power_verdict,$(call idle_power_damage,cut),$(call idle_power_damage,cut.txt),selftest) > /dev/null || true
	@status=0; \
	for case in "missing:missing input" "no_write:reads .* after a write" "tone_high:tone_valid not 0" \
	  "unknown:are unknown as the window opens" "renamed:fewer than" "cut:unparsed line" ; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  line=$$(head -1 $(IDLE_POWER_SELFTEST)/$$name.txt 2>/dev/null); \
	  if echo "$$line" | grep -q "^IDLE_POWER FAIL" && echo "$$line" | grep -q "$$expected"; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "SELFTEST idle_power_$$name $$verdict: $$line"; \
	done; \
	echo "SELFTEST idle_power $$([ $$status = 0 ] && echo PASS || echo FAIL) (six damaged inputs, each failing the verdict)"; \
	exit $$status
