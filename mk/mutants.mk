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
