# ECO 2 on the low-power build: the patched copy and its synthesis

ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-copy eco2-synth

eco2-copy: $(ECO2_SRC)/design.json

# The copy: the low-power build's, that is the release's sources, bench, model and cases with
# ECO 1's patches and the level's, then the ECO's own in name order
$(ECO2_SRC)/design.json: $(call content,$(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES) $(ECO1_INPUTS) scripts/eco_design.py) | $(ECO1_SRC)/design.json
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb model design.json $(ECO2_SRC)/ && cp -r tests/cases $(ECO2_SRC)/tests/
	@for patch in $(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/eco_design.py --root $(ECO2_SRC)
	@echo "patched copy in $(ECO2_SRC): $(notdir $(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES))"

# Synthesis of the patched RTL: the netlist that the ECO's netlist is proved against
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

eco2-synth: $(ECO2)/synth/synth.v

$(ECO2)/synth/synth.v: RTL_FILES = $(ECO2_RTL)
# The copy's RTL is made with the copy, and a bench built on it follows a later edit of a file.
$(ECO2_RTL): $(ECO2_SRC)/design.json ;
$(ECO2)/synth/synth.v: $(ECO2_SRC)/design.json $(call content,$(LP_CONSTRAINTS) tools/synth.tcl)
	@$(call synthesize,$(ECO2)/synth)

# The metal-only change on the low-power build's routed database
include flow/eco2.mk
