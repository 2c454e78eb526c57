# CONTINUOUS INTEGRATION
# Sign-off's source checks with mutants, on the design of releases 1.5 and 1.6 (the RTL with the urgent exempt
# change folded in); the flow through placement with its own checks and the equivalence proof, and the early
# sign-off run on the placed layout; the recovery checks seen to fail on reports over their targets.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff

ci: ci-signoff check-recovery-faults remap-equivalence ci-flow early

ci-signoff:
	$(SIGNOFF) run signoff/revelry_sce.toml --only $(CI_CHECKS) -j 4
