# EQUIVALENCE OF THE REMAP TABLE AGAINST RELEASE 1.5 (release 1.6's check; run it at f9595b3, mk/ci.mk)
# tests/equiv/remap_table_1_5.tcl proves rtl/sce_remap_table.sv equal to release 1.5's file (git show
# 19c990a:rtl/sce_remap_table.sv, taken into build/equiv/ at run time) cycle by cycle, with Yosys's
# equiv_make, equiv_simple and equiv_induct on the registers paired by name; the same proof must then fail on a
# scratch copy with one line changed (tests/equiv/remap_equivalence.sh). The target fails when the proof fails,
# does not end within REMAP_EQUIV_SECONDS, or the control does not fail.
REMAP_EQUIV_SECONDS ?= 300

.PHONY: remap-equivalence

remap-equivalence:
	REMAP_EQUIV_SECONDS=$(REMAP_EQUIV_SECONDS) bash tests/equiv/remap_equivalence.sh
