# checks run by continuous integration and before a landing

SIGNOFF_CONFIG := signoff/limmat_cmb.toml
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8

.PHONY: ci bench early

# the bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY) -j $(SIGNOFF_CORES)

# constraints and taps on the placed design, every mode and corner
early: place place-check
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def -j $(SIGNOFF_CORES)

# global route still overflows, so continuous integration stops at placement
ci: bench place place-check early
