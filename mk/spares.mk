# SPARE CELLS
# flow/spares.tcl places the spare groups in the place stage. Here:
#   spare-table          writes the committed table SPARE_TABLE from a layout (SPARE_LAYOUT, the placed DEF by
#                        default; the spares are FIRM from placement on, so the final layout holds the same)
#   check-spares         holds the final layout to the table and to the mix of flow/spares.tcl, as its DEF
#                        (CHECK_SPARES_DEF) and as its database (CHECK_SPARES_DB, which alone carries the
#                        dont_touch flags); both must pass
#   check-spares-faults  the same check on two copies of that DEF: one with a spare input cut (SPARE_CUT), one
#                        with a spare flop's CLK moved onto the first net driven by a clock gate's GCLK
#                        (SPARE_GATED); passes only if the check fails on each, naming that pin or that flop alone
#   spare-report         distance from each unit's farthest cell to its nearest group, and a picture of the groups
# This file is read ahead of the Makefile's own variables, so prerequisites that name them are expanded a
# second time.
.SECONDEXPANSION:

SPARE_TABLE := doc/spare_table.csv
SPARE_LAYOUT = $(FLOW_DIR)/4_place.def
CHECK_SPARES_DEF = $(FLOW_DIR)/final/$(TOP).def
CHECK_SPARES_DB = $(FLOW_DIR)/8_eco.odb
SPARE_CUT := spare_0_nand2_0 A
SPARE_GATED := spare_0_sdfh_0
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
	@status=0; \
	for layout in def:CHECK_DEF=$(CHECK_SPARES_DEF) db:CHECK_DB=$(CHECK_SPARES_DB); do \
	  log=$(LOG_DIR)/check_spares_$${layout%%:*}.log; \
	  env KIT=$(KIT) "$${layout#*:}" SPARE_TABLE=$(SPARE_TABLE) $(PNR) scripts/check_spares.tcl > $$log 2>&1; code=$$?; \
	  grep '^check_spares:' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q '^check_spares: PASS$$' $$log; then \
	    [ $$code -ne 0 ] || echo "check_spares: FAIL, no PASS line (exit $$code)"; status=1; fi; \
	done; exit $$status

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
	@flop=$(SPARE_GATED); \
	awk -v flop="$$flop" ' \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && /^    - / { net = $$2 } \
	  nets && !cut && (at = index($$0, "( " flop " CLK )")) { \
	    $$0 = substr($$0, 1, at - 1) substr($$0, at + length("( " flop " CLK )") + 1); cut = 1; from = net } \
	  nets && !put && match($$0, /\( [^ ]+ GCLK \)/) { \
	    gate = substr($$0, RSTART, RLENGTH); \
	    $$0 = substr($$0, 1, RSTART + RLENGTH - 1) " ( " flop " CLK )" substr($$0, RSTART + RLENGTH); put = 1; to = net } \
	  { print } \
	  END { if (!cut || !put) exit 1; print "check-spares-faults: " flop "/CLK moved from net " from " to net " to ", driven by " gate > "/dev/stderr" }' \
	  $(CHECK_SPARES_DEF) > $(SPARE_DIR)/gated.def 2> $(SPARE_DIR)/gated.txt \
	  || { echo "check-spares-faults FAIL: no CLK of $$flop or no GCLK net in $(CHECK_SPARES_DEF)"; exit 1; }; \
	echo "$$(cat $(SPARE_DIR)/gated.txt) in $(SPARE_DIR)/gated.def"; \
	KIT=$(KIT) CHECK_DEF=$(SPARE_DIR)/gated.def SPARE_TABLE=$(SPARE_TABLE) $(PNR) scripts/check_spares.tcl \
	  > $(LOG_DIR)/check_spares_gated.log 2>&1; status=$$?; \
	grep '^check_spares:' $(LOG_DIR)/check_spares_gated.log; \
	if [ $$status -ne 1 ]; then echo "check-spares-faults FAIL: the check exited $$status on the gated copy, not 1"; exit 1; fi; \
	others=$$(grep '^check_spares: FAIL ' $(LOG_DIR)/check_spares_gated.log | grep -v "^check_spares: FAIL, " | grep -v -c "FAIL $$flop: "); \
	if ! grep -q "^check_spares: FAIL $$flop: CLK from .* (gated 1)" $(LOG_DIR)/check_spares_gated.log || [ "$$others" -ne 0 ]; then \
	  echo "check-spares-faults FAIL: the check did not fail on the gated clock of $$flop alone ($$others other failures)"; exit 1; fi; \
	echo "check-spares-faults PASS: the check fails on the gated clock of $$flop alone"

spare-report: $$(SPARE_REPORT_DEF)
	@mkdir -p $(SPARE_DIR) $(LOG_DIR)
	KIT=$(KIT) SPARE_DEF=$(SPARE_REPORT_DEF) SPARE_BOXES=$(SPARE_DIR)/spares.boxes $(PICTURE) scripts/spare_report.tcl \
	  > $(LOG_DIR)/spare_report.log 2>&1 || (tail -20 $(LOG_DIR)/spare_report.log; exit 1)
	$(PYTHON) scripts/draw_units.py $(SPARE_DIR)/spares.boxes $(REPORT_DIR)/layout_spares.png 3
	@grep '^spare report' $(LOG_DIR)/spare_report.log
