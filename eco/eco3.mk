# ECO 3 on ECO 2's RTL: the abort request as a level. Its patched copy, which the rectangular
# derivative lays out.

ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-copy

eco3-copy: $(ECO3_SRC)/design.json

# The copy: ECO 2's, that is the release's sources, bench, model and cases with ECO 1's, the
# low-power build's and ECO 2's patches, then the ECO's own in name order
$(ECO3_SRC)/design.json: $(call content,$(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO1_INPUTS) scripts/eco_design.py) | $(ECO1_SRC)/design.json
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	@cp -r rtl tb model design.json $(ECO3_SRC)/ && cp -r tests/cases $(ECO3_SRC)/tests/
	@for patch in $(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/eco_design.py --root $(ECO3_SRC)
	@echo "patched copy in $(ECO3_SRC): $(notdir $(ECO1_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES))"

ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
$(ECO3_RTL): $(ECO3_SRC)/design.json ;
