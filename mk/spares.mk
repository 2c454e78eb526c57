# SPARE CELLS
# flow/spares.tcl places the spare groups in the place stage. Here:
#   spare-table          writes the committed table SPARE_TABLE from a layout (SPARE_LAYOUT, the placed DEF by
#                        default; the spares are FIRM from placement on, so the final layout holds the same)
#   check-spares         holds a layout (CHECK_SPARES_DEF, the final DEF by default) to the table
#   check-spares-faults  the same check on a copy of that DEF with one spare input cut (SPARE_CUT); passes only
#                        if the check fails there, on that pin
#   spare-report         distance from each unit's farthest cell to its nearest group, and a picture of the groups
# This file is read ahead of the Makefile's own variables, so prerequisites that name them are expanded a
# second time.
.SECONDEXPANSION:

SPARE_TABLE := doc/spare_table.csv
SPARE_LAYOUT = $(FLOW_DIR)/4_place.def
CHECK_SPARES_DEF = $(FLOW_DIR)/final/$(TOP).def
SPARE_CUT := spare_0_nand2_0 A
SPARE_REPORT_DEF = $(FLOW_DIR)/5_cts.def
SPARE_DIR = $(FLOW_DIR)/spares

.PHONY: spare-table check-spares check-spares-faults spare-report

spare-table: $$(SPARE_LAYOUT)
	@mkdir -p $(LOG_DIR)
	KIT=$(KIT) SPARE_DEF=$(SPARE_LAYOUT) SPARE_TABLE=$(SPARE_TABLE) $(PNR) scripts/spare_table.tcl \
	  > $(LOG_DIR)/spare_table.log 2>&1 || (tail -20 $(LOG_DIR)/spare_table.log; exit 1)
	@grep '^spare table:' $(LOG_DIR)/spare_table.log

check-spares:
	@mkdir -p $(LOG_DIR)
	@KIT=$(KIT) CHECK_DEF=$(CHECK_SPARES_DEF) SPARE_TABLE=$(SPARE_TABLE) $(PNR) scripts/check_spares.tcl \
	  > $(LOG_DIR)/check_spares.log 2>&1; status=$$?; \
	grep '^check_spares:' $(LOG_DIR)/check_spares.log; \
	if [ $$status -ne 0 ] || ! grep -q '^check_spares: PASS$$' $(LOG_DIR)/check_spares.log; then \
	  [ $$status -ne 0 ] || echo "check_spares: FAIL, no PASS line (exit $$status)"; exit 1; fi

check-spares-faults:
	@mkdir -p $(SPARE_DIR) $(LOG_DIR)
	@set -- $(SPARE_CUT); \
	grep -q "( $$1 $$2 )" $(CHECK_SPARES_DEF) || { echo "check-spares-faults FAIL: no pin '$$1 $$2' in $(CHECK_SPARES_DEF)"; exit 1; }; \
	sed "0,/( $$1 $$2 )/s/( $$1 $$2 ) *//" $(CHECK_SPARES_DEF) > $(SPARE_DIR)/cut.def; \
	if cmp -s $(CHECK_SPARES_DEF) $(SPARE_DIR)/cut.def; then echo "check-spares-faults FAIL: the copy is not cut"; exit 1; fi; \
	echo "check-spares-faults: $(CHECK_SPARES_DEF) copied to $(SPARE_DIR)/cut.def with $$1/$$2 cut from its net"; \
	KIT=$(KIT) CHECK_DEF=$(SPARE_DIR)/cut.def SPARE_TABLE=$(SPARE_TABLE) $(PNR) scripts/check_spares.tcl \
	  > $(LOG_DIR)/check_spares_faults.log 2>&1; status=$$?; \
	grep '^check_spares:' $(LOG_DIR)/check_spares_faults.log; \
	if [ $$status -ne 1 ]; then echo "check-spares-faults FAIL: the check exited $$status on the cut copy, not 1"; exit 1; fi; \
	others=$$(grep '^check_spares: FAIL ' $(LOG_DIR)/check_spares_faults.log | grep -v "^check_spares: FAIL, " | grep -v -c "$$1/$$2"); \
	if ! grep -q "^check_spares: FAIL $$1/$$2: driven by nothing" $(LOG_DIR)/check_spares_faults.log || [ "$$others" -ne 0 ]; then \
	  echo "check-spares-faults FAIL: the check did not fail on $$1/$$2 alone ($$others other failures)"; exit 1; fi; \
	echo "check-spares-faults PASS: the check fails on the cut input $$1/$$2 alone"

spare-report: $$(SPARE_REPORT_DEF)
	@mkdir -p $(SPARE_DIR) $(LOG_DIR)
	KIT=$(KIT) SPARE_DEF=$(SPARE_REPORT_DEF) SPARE_BOXES=$(SPARE_DIR)/spares.boxes $(PICTURE) scripts/spare_report.tcl \
	  > $(LOG_DIR)/spare_report.log 2>&1 || (tail -20 $(LOG_DIR)/spare_report.log; exit 1)
	$(PYTHON) scripts/draw_units.py $(SPARE_DIR)/spares.boxes $(REPORT_DIR)/layout_spares.png 3
	@grep '^spare report' $(LOG_DIR)/spare_report.log
