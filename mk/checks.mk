# checks run by continuous integration and before a landing

SIGNOFF_CONFIG := signoff/limmat_cmb.toml
CI_SIGNOFF_ONLY ?= lock,design,bench

.PHONY: ci bench early

# the bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY)

# constraints and taps on the placed design, every mode and corner
early: flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def

ci: bench flow early
