# Model-checker proofs of the surviving mutants' key steps, each also run on RTL with a planted fault

SBY ?= sby
PROOF_DIR ?= $(BUILD)/proofs
PROOF_LIMIT ?= 900
PROOF_RTL ?= rtl
PROOF_NAMES := fit_rx_read capture_go capture_copy capture_first_cycle

# ECO 2's proofs run on its patched copy, against which their patches are written.
PROOF_ECO2_RTL ?= $(ECO2_SRC)/rtl
PROOF_ECO2_NAMES := fit_requests fit_floor fit_operand

# Proofs that must also hold on their mutant's RTL
PROOF_MUTANT_NAMES := fit_floor fit_operand

proof_rtl = $(if $(filter $(1),$(PROOF_ECO2_NAMES)),$(PROOF_ECO2_RTL),$(PROOF_RTL))
proof_kinds = proof fault $(if $(filter $(1),$(PROOF_MUTANT_NAMES)),mutant)
proof_results = $(foreach name,$(1),$(foreach kind,$(call proof_kinds,$(name)),$(PROOF_DIR)/$(name).$(kind).txt))
proof_targets = $(addprefix proof-,$(1)) $(addprefix proof-fault-,$(1)) $(addprefix proof-mutant-,$(filter $(1),$(PROOF_MUTANT_NAMES)))

.PHONY: proofs proofs-eco2 $(call proof_targets,$(PROOF_NAMES) $(PROOF_ECO2_NAMES))

# Prints one group's results and sets status=1 for a missing one: $(call proof_summary,NAMES,RTL)
define proof_summary
echo "proofs on $(2), each also on RTL with its planted fault$(if $(filter $(1),$(PROOF_MUTANT_NAMES)), and $(subst $(space), and ,$(filter $(1),$(PROOF_MUTANT_NAMES))) each on its mutant):"; \
for result in $(call proof_results,$(1)); do \
  if [ -f $$result ]; then cat $$result; \
  else echo "PROOF $$(basename $$result .txt | tr . ' ') FAIL (no result)"; status=1; fi; \
done
endef

# Every proof, planted fault and mutant run goes ahead, and one that left no result counts as failed.
proofs:
	@rm -f $(call proof_results,$(PROOF_NAMES) $(PROOF_ECO2_NAMES))
	@$(MAKE) --no-print-directory -k -j1 $(call proof_targets,$(PROOF_NAMES) $(PROOF_ECO2_NAMES)); \
	$(call proof_summary,$(PROOF_NAMES),$(PROOF_RTL)); \
	$(call proof_summary,$(PROOF_ECO2_NAMES),$(PROOF_ECO2_RTL)); \
	! grep -q "^PROOF [^ ]* [^ ]* FAIL" $(call proof_results,$(PROOF_NAMES) $(PROOF_ECO2_NAMES)) 2>/dev/null \
	  && [ "$$status" != 1 ]

proofs-eco2:
	@rm -f $(call proof_results,$(PROOF_ECO2_NAMES))
	@$(MAKE) --no-print-directory -k -j1 $(call proof_targets,$(PROOF_ECO2_NAMES)); \
	$(call proof_summary,$(PROOF_ECO2_NAMES),$(PROOF_ECO2_RTL)); \
	! grep -q "^PROOF [^ ]* [^ ]* FAIL" $(call proof_results,$(PROOF_ECO2_NAMES)) 2>/dev/null \
	  && [ "$$status" != 1 ]

# One run in its own folder, from a copy of the RTL: $(call run_proof,NAME,KIND,PATCH).
# The sby task is the kind. A proof or a mutant run passes only on the checker's PASS, and a planted
# fault only on a counterexample. An error, an undecided proof or a run past PROOF_LIMIT seconds fails
# any of them.
define run_proof
dir=$(PROOF_DIR)/$(1).$(2); result=$(PROOF_DIR)/$(1).$(2).txt; start=$$(date +%s); \
rm -rf $$dir && mkdir -p $$dir/rtl && cp $(call proof_rtl,$(1))/*.v $$dir/rtl/ && \
cp tests/proofs/*.v tests/proofs/*.sv tests/proofs/$(1).sby $$dir/ && \
$(if $(3),patch -s -p1 -d $$dir < $(3) &&) \
(cd $$dir && timeout $(PROOF_LIMIT) $(SBY) -f $(1).sby $(2) > sby.log 2>&1); code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
done_line=$$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" $$dir/sby.log 2>/dev/null | tail -1); \
failed=$$(grep -o "failed assertion .* at [^ ]* step [0-9]*" $$dir/sby.log 2>/dev/null | head -1 | sed 's/.* at //'); \
[ -f $$dir/sby.log ] || done_line="no run, as the copy or its patch failed"; \
if [ $(2) != fault ] && [ $$code = 0 ] && [ "$$done_line" = "DONE (PASS, rc=0)" ]; then \
  echo "PROOF $(1) $(2) PASS proved in $$seconds s" > $$result; \
elif [ $(2) = fault ] && [ $$code = 2 ] && [ "$$done_line" = "DONE (FAIL, rc=2)" ] && [ -n "$$failed" ]; then \
  echo "PROOF $(1) fault PASS counterexample at $$failed in $$seconds s" > $$result; \
else \
  echo "PROOF $(1) $(2) FAIL exit $$code, $${done_line:-no verdict} after $$seconds s, see $$dir/sby.log" > $$result; \
fi; \
cat $$result; ! grep -q " FAIL " $$result
endef

$(addprefix proof-,$(PROOF_NAMES) $(PROOF_ECO2_NAMES)): proof-%:
	@$(call run_proof,$*,proof,)

$(addprefix proof-fault-,$(PROOF_NAMES) $(PROOF_ECO2_NAMES)): proof-fault-%: tests/proofs/%.fault.patch
	@$(call run_proof,$*,fault,$<)

$(addprefix proof-mutant-,$(PROOF_MUTANT_NAMES)): proof-mutant-%: tests/proofs/%.mutant.patch
	@$(call run_proof,$*,mutant,$<)

# The default copy is made first, so that a failed copy leaves these runs without a result.
$(call proof_targets,$(PROOF_ECO2_NAMES)): $(if $(filter $(ECO2_SRC)/rtl,$(PROOF_ECO2_RTL)),$(ECO2_SRC)/design.json)
