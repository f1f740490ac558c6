BUILD ?= build
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS ?= $(or $(THREADS),2)
PROOFS := front_end_buffer tag_checker_fold

.PHONY: formal formal-bad

# write-back buffer of the front end and the tag checker's fold, unbounded
formal:
	for proof in $(PROOFS); do \
	  FORMAL_JOBS=$(FORMAL_JOBS) bash tests/formal/prove.sh $$proof $(FORMAL_DIR)/$$proof || exit 1; \
	done

# the same proofs on broken copies, which must fail
formal-bad:
	for proof in $(PROOFS); do \
	  FORMAL_JOBS=$(FORMAL_JOBS) bash tests/formal/prove.sh --bad $$proof $(FORMAL_DIR)/bad/$$proof || exit 1; \
	done
