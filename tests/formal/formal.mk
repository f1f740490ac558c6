BUILD ?= build
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS ?= $(or $(THREADS),2)

.PHONY: formal formal-bad

# write-back buffer of the front end, unbounded
formal:
	FORMAL_JOBS=$(FORMAL_JOBS) bash tests/formal/prove.sh $(FORMAL_DIR)/proof

# the same proof on a broken copy of the front end, which must fail
formal-bad:
	FORMAL_JOBS=$(FORMAL_JOBS) bash tests/formal/prove.sh --bad $(FORMAL_DIR)/bad
