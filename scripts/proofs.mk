# Model-checker proofs of the surviving mutants' key steps, each also run on RTL with a planted fault

SBY ?= sby
PROOF_DIR ?= $(BUILD)/proofs
PROOF_LIMIT ?= 900
PROOF_RTL ?= rtl
PROOF_NAMES := fit_rx_read capture_go capture_copy capture_first_cycle

.PHONY: proofs $(addprefix proof-,$(PROOF_NAMES)) $(addprefix proof-fault-,$(PROOF_NAMES))

# Every proof and every planted fault runs, and one that left no result counts as failed.
proofs:
	@rm -f $(foreach name,$(PROOF_NAMES),$(PROOF_DIR)/$(name).proof.txt $(PROOF_DIR)/$(name).fault.txt)
	@$(MAKE) --no-print-directory -k -j1 $(addprefix proof-,$(PROOF_NAMES)) $(addprefix proof-fault-,$(PROOF_NAMES)); \
	echo "proofs on $(PROOF_RTL), each also on RTL with its planted fault:"; \
	for name in $(PROOF_NAMES); do for kind in proof fault; do \
	  if [ -f $(PROOF_DIR)/$$name.$$kind.txt ]; then cat $(PROOF_DIR)/$$name.$$kind.txt; \
	  else echo "PROOF $$name $$kind FAIL (no result)"; status=1; fi; \
	done; done; \
	! grep -q "^PROOF [^ ]* [^ ]* FAIL" $(foreach name,$(PROOF_NAMES),$(PROOF_DIR)/$(name).proof.txt $(PROOF_DIR)/$(name).fault.txt) 2>/dev/null \
	  && [ "$$status" != 1 ]

# One run in its own folder, from a copy of the RTL: $(call run_proof,NAME,KIND,PATCH).
# A proof passes only on the checker's PASS, and a planted fault only on a counterexample.
# An error, an undecided proof or a run past PROOF_LIMIT seconds fails either.
define run_proof
dir=$(PROOF_DIR)/$(1).$(2); result=$(PROOF_DIR)/$(1).$(2).txt; \
rm -rf $$dir && mkdir -p $$dir/rtl && cp $(PROOF_RTL)/*.v $$dir/rtl/ && \
cp tests/proofs/*.v tests/proofs/*.sv tests/proofs/$(1).sby $$dir/ && \
$(if $(3),patch -s -p1 -d $$dir < $(3) &&) \
start=$$(date +%s); \
(cd $$dir && timeout $(PROOF_LIMIT) $(SBY) -f $(1).sby $(2) > sby.log 2>&1); code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
done_line=$$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" $$dir/sby.log | tail -1); \
failed=$$(grep -o "failed assertion .* at [^ ]* step [0-9]*" $$dir/sby.log | head -1 | sed 's/.* at //'); \
if [ $(2) = proof ] && [ $$code = 0 ] && [ "$$done_line" = "DONE (PASS, rc=0)" ]; then \
  echo "PROOF $(1) proof PASS proved in $$seconds s" > $$result; \
elif [ $(2) = fault ] && [ $$code = 2 ] && [ "$$done_line" = "DONE (FAIL, rc=2)" ] && [ -n "$$failed" ]; then \
  echo "PROOF $(1) fault PASS counterexample at $$failed in $$seconds s" > $$result; \
else \
  echo "PROOF $(1) $(2) FAIL exit $$code, $${done_line:-no verdict} after $$seconds s, see $$dir/sby.log" > $$result; \
fi; \
cat $$result; ! grep -q " FAIL " $$result
endef

$(addprefix proof-,$(PROOF_NAMES)): proof-%:
	@$(call run_proof,$*,proof,)

$(addprefix proof-fault-,$(PROOF_NAMES)): proof-fault-%: tests/proofs/%.fault.patch
	@$(call run_proof,$*,fault,$<)
