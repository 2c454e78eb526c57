# HAND-MADE MUTANTS OF THE COPY INTERVAL
# Each mutant of tests/cases/interval_mutants.txt in a scratch copy of rtl/ under build/mutants/interval, built
# as sign-off builds the bench and run with +test=interval and every run of design.json's bench until one
# fails; the unmutated copy must pass them all. The table is build/mutants/interval/table.txt; the run fails
# when an edit does not apply or a verdict is not the list's. INTERVAL_MUTANTS names a selection.
INTERVAL_MUTANT_JOBS ?= 4
INTERVAL_MUTANTS ?=

.PHONY: interval-mutants

interval-mutants:
	SIM2="$(SIM2)" MUTANT_JOBS=$(INTERVAL_MUTANT_JOBS) bash tests/mutants/interval_mutants.sh $(INTERVAL_MUTANTS)

# HAND-MADE MUTANTS OF THE URGENT EXEMPT CHANGE (CONTROL[2], FOLDED INTO RTL/ IN RELEASE 1.5)
# The same script on rtl/ itself, with design.json's design and bench files and runs: each mutant of
# tests/cases/exempt_mutants.txt in a scratch copy of rtl/ under build/mutants/exempt, run with
# EXEMPT_MUTANT_FIRST_RUN (the run aimed at CONTROL[2], +test=exempt) and every run of design.json's bench until
# one fails; the unmutated copy must pass them all. The table is build/mutants/exempt/table.txt.
# EXEMPT_MUTANTS names a selection; MUTANT_RUNS in the environment replaces the runs.
EXEMPT_MUTANT_JOBS ?= 4
EXEMPT_MUTANTS ?=
EXEMPT_MUTANT_FIRST_RUN ?= +test=exempt

.PHONY: exempt-mutants

exempt-mutants:
	SIM2="$(SIM2)" MUTANT_JOBS=$(EXEMPT_MUTANT_JOBS) MUTANT_LIST=tests/cases/exempt_mutants.txt \
	  MUTANT_DIR=build/mutants/exempt MUTANT_RTL=rtl MUTANT_DESIGN=design.json \
	  MUTANT_FIRST_RUN="$(EXEMPT_MUTANT_FIRST_RUN)" MUTANT_LABEL=exempt-mutants \
	  bash tests/mutants/interval_mutants.sh $(EXEMPT_MUTANTS)

# HAND-MADE MUTANTS OF THE REMAP TABLE'S COUNT AHEAD (RELEASE 1.6, COMMIT 73D9A10)
# The same script on rtl/, with design.json's design and bench files and runs: each mutant of
# tests/cases/remap_ahead_mutants.txt in a scratch copy of rtl/ under build/mutants/remap, run with
# REMAP_MUTANT_FIRST_RUN (+test=break, the run of the remap cases R1, S1, S3 and S5) and every run of
# design.json's bench until one fails; the unmutated copy must pass them all. The table is
# build/mutants/remap/table.txt. REMAP_MUTANTS names a selection; MUTANT_RUNS in the environment replaces the
# runs.
REMAP_MUTANT_JOBS ?= 4
REMAP_MUTANTS ?=
REMAP_MUTANT_FIRST_RUN ?= +test=break

.PHONY: remap-mutants

remap-mutants:
	SIM2="$(SIM2)" MUTANT_JOBS=$(REMAP_MUTANT_JOBS) MUTANT_LIST=tests/cases/remap_ahead_mutants.txt \
	  MUTANT_DIR=build/mutants/remap MUTANT_RTL=rtl MUTANT_DESIGN=design.json \
	  MUTANT_FIRST_RUN="$(REMAP_MUTANT_FIRST_RUN)" MUTANT_LABEL=remap-mutants \
	  bash tests/mutants/interval_mutants.sh $(REMAP_MUTANTS)
