# ======================================================================
# formal.mk                Proofs of the mutants that no port shows
# ======================================================================

FORMAL_DIR     := $(BUILD)/formal
FORMAL_TIMEOUT ?= 900

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

# Each proof is one task of an SBY file in formal/, named FILE.TASK, or
# FILE for a file without tasks. SBY takes source paths from its working
# directory, so it runs in the work folder, which links to the checkout.
FORMAL_PROOFS := ccu_drain_stage.mutant28 ccu_drain_stage.mutant103 \
                 ccu_drain_limit ccu_link_reset_length \
                 ccu_bank_pair.mutant92 ccu_bank_pair.mutant104 \
                 ccu_bank_mshr_pair

$(FORMAL_DIR)/mutants.done: formal/mutant_copies.py $(wildcard rtl/*.sv)
	@mkdir -p $(FORMAL_DIR)
	python3 formal/mutant_copies.py $(FORMAL_DIR)/mutants
	ln -sfn $(CURDIR)/rtl $(FORMAL_DIR)/rtl
	ln -sfn $(CURDIR)/tb $(FORMAL_DIR)/tb
	ln -sfn $(CURDIR)/formal $(FORMAL_DIR)/formal
	@touch $@

# A proof passes only on SBY's PASS. A failed, undecided or timed-out
# proof, or one that cannot run, fails the target.
$(addprefix formal-,$(FORMAL_PROOFS)): formal-%: $(FORMAL_DIR)/mutants.done
	@file=$(word 1,$(subst ., ,$*)); task=$(word 2,$(subst ., ,$*)); \
	cp formal/$$file.sby $(FORMAL_DIR)/$$file.sby; \
	start=$$(date +%s); \
	(cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d $* $$file.sby $$task) \
	  > $(FORMAL_DIR)/$*.log 2>&1; \
	status=$$?; \
	printf 'formal %-30s %s, %d s, log %s\n' $* \
	  "$$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$*.log | tail -n 1 | cut -c7-)" \
	  $$(( $$(date +%s) - start )) $(FORMAL_DIR)/$*.log; \
	[ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$*.log

formal: $(addprefix formal-,$(FORMAL_PROOFS))

# ----------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------

# The staging store with its issue read removed changes the drain
# engine's outputs. Its proof must fail with a counterexample.
formal-fails: $(FORMAL_DIR)/mutants.done
	@cp formal/ccu_drain_stage.sby $(FORMAL_DIR)/ccu_drain_stage.sby
	@(cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d ccu_drain_stage.broken \
	  ccu_drain_stage.sby broken) > $(FORMAL_DIR)/ccu_drain_stage.broken.log 2>&1; \
	status=$$?; \
	grep 'failed assertion' $(FORMAL_DIR)/ccu_drain_stage.broken.log | head -n 3; \
	printf 'formal-fails: exit %d, log %s\n' $$status $(FORMAL_DIR)/ccu_drain_stage.broken.log; \
	[ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/ccu_drain_stage.broken.log

.PHONY: formal formal-fails $(addprefix formal-,$(FORMAL_PROOFS))
