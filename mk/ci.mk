# CONTINUOUS INTEGRATION
# Sign-off's source checks with mutants, on release 1.3's design and on the urgent exempt ECO's patched copy
# (release 1.4); the flow through placement with its own checks and the equivalence proof, and the early
# sign-off run on the placed layout.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-eco

ci: ci-signoff ci-eco ci-flow early

ci-signoff:
	$(SIGNOFF) run signoff/revelry_sce.toml --only $(CI_CHECKS) -j 4

ci-eco: eco-src
	$(SIGNOFF) run signoff/revelry_sce_eco.toml --only $(CI_CHECKS) -j 4
