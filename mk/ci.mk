# CONTINUOUS INTEGRATION
CI_CHECKS ?= lock,design,bench

.PHONY: ci ci-signoff

ci: ci-signoff ci-flow

ci-signoff:
	signoff run signoff/revelry_sce.toml --only $(CI_CHECKS)
