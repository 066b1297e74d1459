# Lockstep run against release 2.2

LOCKSTEP_RELEASE = c44df4b
LOCKSTEP_REFERENCE = tests/lockstep/release_2.2
LOCKSTEP_DIR ?= build/lockstep

.PHONY: lockstep-src lockstep-src-check

# Write the prefixed release 2.2 RTL from git
lockstep-src:
	python3 tests/lockstep/release_2_2.py --commit $(LOCKSTEP_RELEASE) --out $(LOCKSTEP_REFERENCE)

# Write it again under build and compare it with the committed copy
lockstep-src-check:
	python3 tests/lockstep/release_2_2.py --commit $(LOCKSTEP_RELEASE) --out $(LOCKSTEP_DIR)/release_2.2 \
		--compare $(LOCKSTEP_REFERENCE)
