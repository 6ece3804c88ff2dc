# proofs that surviving mutants change no observed signal, each beside a
# changed copy that does change one and must fail

.PHONY: mutant-proofs

MUTANT_PROOFS := row_write_select done_credit entry_fields
MUTANT_COUNTERS := row_write_select:dropped done_credit:set entry_fields:open

mutant-proofs:
	@failed=0; \
	for case in $(MUTANT_PROOFS); do \
	  if bash tests/formal/mutant_proof.sh $$case mutant > /dev/null 2>&1; then echo "PASS $$case: proved"; \
	  else echo "FAIL $$case: not proved, see build/formal/$$case-mutant/sby.log"; failed=$$((failed + 1)); fi; \
	done; \
	for pair in $(MUTANT_COUNTERS); do \
	  case=$${pair%%:*}; change=$${pair#*:}; \
	  bash tests/formal/mutant_proof.sh $$case $$change > /dev/null 2>&1; code=$$?; \
	  if [ $$code -eq 1 ]; then echo "PASS $$case $$change: counterexample found"; \
	  else echo "FAIL $$case $$change: no counterexample (exit $$code)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
