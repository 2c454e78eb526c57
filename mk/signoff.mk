# SIGN-OFF
# Every stage from the committed files to the final GDS, ECO included, then the whole sign-off run and the
# project's own checks on the final layout. Every part runs even when an earlier one fails, and the target
# fails if any did.
SIGNOFF_CORES ?= 8

.PHONY: signoff

signoff:
	$(MAKE) gds route-timing
	@status=0; \
	$(SIGNOFF) run signoff/revelry_sce.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) route-clock-report || status=1; \
	sh scripts/check_memory_release.sh $(NETLIST) $(FLOW_DIR)/final/$(TOP).v || status=1; \
	grep -h 'slvt_pct' $(REPORT_DIR)/5_cts_func.summary; \
	exit $$status

# Clock insertion and skew per clock and corner on the final layout, one session a corner
ROUTED_CLOCK_CORNERS := slow typical fast
route-clock-report: $(FLOW_DIR)/8_eco.odb
	@status=0; for corner in $(ROUTED_CLOCK_CORNERS); do \
	  REPORT_STAGE=8_eco REPORT_CORNERS=$$corner $(PNR) scripts/routed_clock_report.tcl \
	    > $(LOG_DIR)/routed_clock_report_$$corner.log 2>&1 || status=1; \
	  grep -h -e 'insertion' -e 'FAIL' -e 'failures' $(LOG_DIR)/routed_clock_report_$$corner.log; \
	done; exit $$status
