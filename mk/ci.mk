# CONTINUOUS INTEGRATION
# Sign-off's source checks with mutants, on the design; the flow through placement with its own checks and the
# equivalence proof, and the early sign-off run on the placed layout; the recovery checks seen to fail on
# reports over their targets. The remap table's proof against release 1.5 (make remap-equivalence) holds for
# release 1.6's table and runs at its commit, f9595b3: release 1.7's table frees an acknowledged entry one
# edge later, so it is no longer equal to release 1.5's.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff

ci: ci-signoff check-recovery-faults ci-flow early

ci-signoff:
	$(SIGNOFF) run signoff/revelry_sce.toml --only $(CI_CHECKS) -j 4
