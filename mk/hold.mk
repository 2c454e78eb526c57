# HOLD SKEW
# hold-skew-report: the clock skew on every path that hold buffers pad (scripts/hold_skew_report.tcl), on the
# layout of REPORT_STAGE (8_eco by default, on its extraction; 5_cts on placement estimates), with the fast
# corner alone loaded. It prints the summary and writes the table of ends to
# $(REPORT_DIR)/$(REPORT_STAGE)_hold_skew.csv; it fails where the stage has no hold buffer or a path cannot be read.
# This file is read ahead of the Makefile's own variables, so prerequisites that name them are expanded a
# second time.
.SECONDEXPANSION:

REPORT_STAGE ?= 8_eco

.PHONY: hold-skew-report
hold-skew-report: $$(FLOW_DIR)/$$(REPORT_STAGE).odb scripts/hold_skew_report.tcl
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNERS=fast $(PNR) scripts/hold_skew_report.tcl \
	  > $(LOG_DIR)/hold_skew_report_$(REPORT_STAGE).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then sed -n '/^hold skew/,$$p' $(LOG_DIR)/hold_skew_report_$(REPORT_STAGE).log; \
	  else grep -h 'hold_skew_report FAIL' $(LOG_DIR)/hold_skew_report_$(REPORT_STAGE).log \
	    || tail -20 $(LOG_DIR)/hold_skew_report_$(REPORT_STAGE).log; fi; \
	  exit $$status

# The report seen to fail: on a stage without hold buffers (HOLD_SKEW_FAULT_STAGE, the scan stage, before any
# repair), on a stage name that has no database, and on the tree stage with constraints that cut the hold
# checks at the registers (tests/cases/hold_skew_no_hold_paths.sdc). It passes only if each run fails, naming
# what it lacks.
HOLD_SKEW_FAULT_STAGE ?= 3_scan
HOLD_SKEW_FAULT_SDC := tests/cases/hold_skew_no_hold_paths.sdc

define hold_skew_fault
	@REPORT_STAGE=$(1) REPORT_CORNERS=fast $(2) $(PNR) scripts/hold_skew_report.tcl > $(LOG_DIR)/hold_skew_fault_$(3).log 2>&1; \
	  status=$$?; grep -h 'hold_skew_report FAIL' $(LOG_DIR)/hold_skew_fault_$(3).log; \
	  if [ $$status -eq 0 ]; then echo "hold-skew-faults: the report passed $(4)"; exit 1; fi; \
	  grep -q 'hold_skew_report FAIL: $(5)' $(LOG_DIR)/hold_skew_fault_$(3).log \
	    || { tail -5 $(LOG_DIR)/hold_skew_fault_$(3).log; echo "hold-skew-faults: $(4): not the expected failure"; exit 1; }
endef

.PHONY: hold-skew-faults
hold-skew-faults: $$(FLOW_DIR)/$$(HOLD_SKEW_FAULT_STAGE).odb $$(FLOW_DIR)/5_cts.odb scripts/hold_skew_report.tcl $(HOLD_SKEW_FAULT_SDC)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(call hold_skew_fault,$(HOLD_SKEW_FAULT_STAGE),,no_buffers,a stage without hold buffers,no hold buffer)
	$(call hold_skew_fault,no_such_stage,,no_stage,a stage name without a database,no database)
	$(call hold_skew_fault,5_cts,FLOW_SDC=$(HOLD_SKEW_FAULT_SDC),no_paths,constraints without hold checks,no hold path)
	@echo "hold-skew-faults: the report fails on each bad input, as it must"
