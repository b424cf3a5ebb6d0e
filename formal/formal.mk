# ==============================================================================
# formal.mk : formal proofs outside continuous integration
# ==============================================================================

FORMAL_DIR    ?= build/formal
MUTANT20_COPY  = $(FORMAL_DIR)/ibr_replay_mutant20.sv

.PHONY: mutant-proof mutant-proof-case

# The patch must apply without fuzz, so a change of the RTL around it stops
# the proof instead of mutating some other line.
$(MUTANT20_COPY): rtl/ibr_replay.sv formal/mutant20.patch
	mkdir -p $(@D)
	patch -F0 -s -r - -o - rtl/ibr_replay.sv formal/mutant20.patch > $@

# One task of formal/mutant20.sby into $(FORMAL_DIR)/$(1). Its status line
# is left in $(FORMAL_DIR)/$(1).status.
define run_mutant20
	rm -rf $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1).status
	status=0; MUTANT_COPY=$(MUTANT20_COPY) sby -f -d $(FORMAL_DIR)/$(1) formal/mutant20.sby $(1) \
	    > $(FORMAL_DIR)/$(1).log 2>&1 || status=$$?; \
	    cat $(FORMAL_DIR)/$(1)/status > $(FORMAL_DIR)/$(1).status 2>/dev/null || echo "NONE $$status" > $(FORMAL_DIR)/$(1).status
endef

# Mutant 20 proved unobservable: every valid entry of the mutated payload
# macro holds the word of an unmutated one, and the data stage reads equal
# words. Only PASS passes, never UNKNOWN, TIMEOUT or ERROR.
mutant-proof: mutant-proof-case $(MUTANT20_COPY)
	$(call run_mutant20,proof)
	grep -E 'summary|DONE' $(FORMAL_DIR)/proof.log || true
	read verdict rest < $(FORMAL_DIR)/proof.status; \
	    test "$$verdict" = PASS || { tail -20 $(FORMAL_DIR)/proof.log; echo "mutant-proof: $$verdict"; exit 1; }
	echo "mutant-proof: PASS"

# The same harness must find the mutant's write into a freed entry once the
# property covers every entry.
mutant-proof-case: $(MUTANT20_COPY)
	$(call run_mutant20,whole_array)
	read verdict rest < $(FORMAL_DIR)/whole_array.status; \
	    test "$$verdict" = FAIL || { tail -20 $(FORMAL_DIR)/whole_array.log; echo "mutant-proof-case: $$verdict, expected FAIL"; exit 1; }
	grep -q 'returned FAIL for basecase' $(FORMAL_DIR)/whole_array.log \
	    || { tail -20 $(FORMAL_DIR)/whole_array.log; echo "mutant-proof-case: no counterexample from reset"; exit 1; }
	grep -h 'summary:   failed assertion' $(FORMAL_DIR)/whole_array.log | head -1
	echo "mutant-proof-case: FAIL as expected"
