# LEAKAGE, AREA AND HOLD-BUFFER TARGETS OF THE FINAL LAYOUT
# The specification's targets at 850 MHz (Timing, power, Vt and area at 850 MHz: Power, Vt and area; Hold
# buffers), each held by
# scripts/check_figure.py to the flow's own report of the final layout:
#   check-slvt          SLVT share of the cells (taps and fillers aside), from the final func summary
#   check-leakage       leakage at the typical corner, memories included (scripts/leakage_report.tcl)
#   check-hold-buffers  hold buffers in the final layout (scripts/hold_buffer_report.tcl)
# check-recovery-faults runs each on a report whose figure is over its target, and fails unless each check fails
# there: SLVT share and leakage on tests/cases/recovery_over_1_6_*.txt (figures typed in just over the release 1.6
# targets), hold buffers on release 1.4's final count (tests/cases/recovery_1_4_hold.txt).
# This file is read ahead of the Makefile's own variables, so the folders that the rules name are set here
# as the Makefile sets them.
FLOW_DIR ?= build/flow
REPORT_DIR ?= $(FLOW_DIR)/reports
LOG_DIR ?= $(FLOW_DIR)/logs

SLVT_TARGET_PCT := 25
LEAKAGE_TARGET_MW := 3.05
HOLD_BUFFER_TARGET := 3500

SLVT_FIGURE := slvt_pct ([0-9.]+)
LEAKAGE_FIGURE := ^leakage total ([0-9.]+) mW
HOLD_BUFFER_FIGURE := ^hold buffers 8_eco: ([0-9]+) of

.PHONY: leakage-report check-slvt check-leakage check-hold-buffers check-recovery check-recovery-faults

$(REPORT_DIR)/8_eco_leakage.txt: $(FLOW_DIR)/8_eco.odb scripts/leakage_report.tcl
	REPORT_STAGE=8_eco REPORT_CORNERS=typical $(PNR) scripts/leakage_report.tcl > $(LOG_DIR)/leakage_report.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/leakage_report.log; exit 1)
	grep '^leakage' $(LOG_DIR)/leakage_report.log > $@

leakage-report: $(REPORT_DIR)/8_eco_leakage.txt
	@cat $<

$(REPORT_DIR)/8_eco_hold_buffers.txt: $(FLOW_DIR)/8_eco.odb scripts/hold_buffer_report.tcl
	REPORT_STAGE=8_eco $(PNR) scripts/hold_buffer_report.tcl > $(LOG_DIR)/hold_report_8_eco.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/hold_report_8_eco.log; exit 1)
	sed -n '/^hold buffers/,$$p' $(LOG_DIR)/hold_report_8_eco.log > $@

check-slvt: $(REPORT_DIR)/8_eco_func.summary
	@$(PYTHON) scripts/check_figure.py "SLVT share" $< '$(SLVT_FIGURE)' $(SLVT_TARGET_PCT) %

check-leakage: $(REPORT_DIR)/8_eco_leakage.txt
	@$(PYTHON) scripts/check_figure.py "leakage at TT" $< '$(LEAKAGE_FIGURE)' $(LEAKAGE_TARGET_MW) mW

check-hold-buffers: $(REPORT_DIR)/8_eco_hold_buffers.txt
	@$(PYTHON) scripts/check_figure.py "hold buffers" $< '$(HOLD_BUFFER_FIGURE)' $(HOLD_BUFFER_TARGET) buffers

# Every recovery check, each run even when an earlier one fails
check-recovery:
	@status=0; \
	$(MAKE) --no-print-directory check-slvt || status=1; \
	$(MAKE) --no-print-directory check-leakage || status=1; \
	$(MAKE) --no-print-directory check-hold-buffers || status=1; \
	exit $$status

define expect_failure
	@if $(PYTHON) scripts/check_figure.py "$(1)" $(2) '$(3)' $(4) $(5); then \
	  echo "check-recovery-faults: the $(1) check passed $(2), whose figure is over the target"; exit 1; \
	else echo "check-recovery-faults: the $(1) check fails on $(2), as it must"; fi
endef

check-recovery-faults:
	$(call expect_failure,SLVT share,tests/cases/recovery_over_1_6_summary.txt,$(SLVT_FIGURE),$(SLVT_TARGET_PCT),%)
	$(call expect_failure,leakage at TT,tests/cases/recovery_over_1_6_leakage.txt,$(LEAKAGE_FIGURE),$(LEAKAGE_TARGET_MW),mW)
	$(call expect_failure,hold buffers,tests/cases/recovery_1_4_hold.txt,$(HOLD_BUFFER_FIGURE),$(HOLD_BUFFER_TARGET),buffers)
