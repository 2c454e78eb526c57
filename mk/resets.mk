# RESET ASSERTION ON THE FINAL LAYOUT
# check-reset-assertion times each reset port's assertion through its synchronizer's gate flop (clear to QN)
# to each ready output of its domain, on the flow's extraction of the final layout at SS in func, with the
# flops' clear-to-output arcs on (scripts/reset_assertion_report.tcl), and fails where a path has less than
# the setup aim over its bound (constraints/resets.sdc) or is missing. The flow's timer and sign-off's leave
# those arcs out (the OpenSTA default), so they time the reset ports only through the test-mode bypass; this
# check stands in for the assertion path (signoff/pending, the tool row).
# check-reset-assertion-faults runs it with an aim of 400 ps, over every path's slack on a layout that meets
# the bound by less than that, and fails unless the check fails there.
FLOW_DIR ?= build/flow
LOG_DIR ?= $(FLOW_DIR)/logs
RESET_AIM ?= 86
RESET_FAULT_AIM := 400

.PHONY: check-reset-assertion check-reset-assertion-faults

check-reset-assertion: $(FLOW_DIR)/8_eco.odb scripts/reset_assertion_report.tcl
	@mkdir -p $(LOG_DIR)
	@REPORT_STAGE=8_eco REPORT_CORNERS=slow RESET_AIM=$(RESET_AIM) $(RESET_STA) scripts/reset_assertion_report.tcl \
	  > $(LOG_DIR)/reset_assertion.log 2>&1; status=$$?; \
	grep '^reset_assertion:' $(LOG_DIR)/reset_assertion.log || tail -5 $(LOG_DIR)/reset_assertion.log; exit $$status

check-reset-assertion-faults: $(FLOW_DIR)/8_eco.odb scripts/reset_assertion_report.tcl
	@mkdir -p $(LOG_DIR)
	@if REPORT_STAGE=8_eco REPORT_CORNERS=slow RESET_AIM=$(RESET_FAULT_AIM) $(RESET_STA) \
	    scripts/reset_assertion_report.tcl > $(LOG_DIR)/reset_assertion_faults.log 2>&1; then \
	  echo "check-reset-assertion-faults: FAIL, the check passed an aim of $(RESET_FAULT_AIM) ps"; exit 1; \
	elif grep -q '^reset_assertion: slow: [1-9][0-9]* failures' $(LOG_DIR)/reset_assertion_faults.log; then \
	  echo "check-reset-assertion-faults: the check fails at an aim of $(RESET_FAULT_AIM) ps, as it must"; \
	else echo "check-reset-assertion-faults: FAIL, the check stopped without its verdict"; \
	  tail -5 $(LOG_DIR)/reset_assertion_faults.log; exit 1; fi
