# ECO 1 on the released database: the patched copy, its synthesis and the gate-level change

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_INPUTS := $(RTL_FILES) $(wildcard tb/*.sv tb/own/*.sv tb/own/*.svh model/*.py model/iqc_model/*.py model/tests/*.py) \
  $(wildcard tests/cases/*/* tests/cases/*.hex) design.json

.PHONY: eco1-copy

eco1-copy: $(ECO1_SRC)/design.json

# The copy: sources, bench, model and cases of the release, with the ECO's patches applied in name order
$(ECO1_SRC)/design.json: $(call content,$(ECO1_PATCHES) $(ECO1_INPUTS) scripts/eco_design.py)
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model design.json $(ECO1_SRC)/ && cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/eco_design.py --root $(ECO1_SRC)
	@echo "patched copy in $(ECO1_SRC): $(notdir $(ECO1_PATCHES))"

# Synthesis of the patched RTL: the netlist that the ECO's netlist is proved against
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth/synth.v

$(ECO1)/synth/synth.v: RTL_FILES = $(ECO1_RTL)
$(ECO1)/synth/synth.v: $(ECO1_SRC)/design.json $(call content,$(CONSTRAINTS) tools/synth.tcl)
	@$(call synthesize,$(ECO1)/synth)

# The project's checks and the mode-switch simulation on the ECO's database, netlist and RTL
.PHONY: checks-eco1 mode-switch-eco1
ECO1_CHECKS = CHECKS_DIR=$(ECO1)/checks CHECK_RTL=$(ECO1_SRC)/rtl CHECK_FINAL=$(ECO1)/final

checks-eco1: $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory checks $(ECO1_CHECKS)

# Some of its switches come with the strobes stopped, which only the ECO's design follows.
mode-switch-eco1: $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory mode-switch $(ECO1_CHECKS) MODE_SWITCH_BENCH=$(ECO1_SRC)/tb/own/mode_switch_tb.sv \
	  MODE_SWITCH_ARGS=+stopped_strobes

# The gate-level change on the released database, its routing and its final database
include flow/eco1.mk

# The ECO's final files, which its views and sign-off read
ECO1_OUTPUTS = $(ECO1_FINAL) $(ECO1_FINAL_DIR)/$(DESIGN).gds
