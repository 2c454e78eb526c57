# SIGN-OFF
# make signoff: every stage from the committed files to the final GDS, the timing reports of the
# routed stages and the hand-off views, then the whole sign-off run of signoff/revelry_sce.toml and the
# project's own checks (own-checks) on the final layout and its views.
# Every part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_CORES ?= 8
# Extra flags for the whole run, such as --record (renews runs/signoff.csv) or --release (release bars)
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks check-final

signoff:
	$(MAKE) gds route-timing views
	@status=0; \
	$(SIGNOFF) run signoff/revelry_sce.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The project's own checks on the final layout, its netlist and its views; each runs even when an earlier
# one fails
own-checks:
	@status=0; \
	$(MAKE) route-clock-report || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-pins || status=1; \
	$(MAKE) check-crossings || status=1; \
	$(MAKE) check-model-period || status=1; \
	sh scripts/check_memory_release.sh $(NETLIST) $(FLOW_DIR)/final/$(TOP).v || status=1; \
	$(MAKE) -j 2 -O scan-flush scan-flush-broken || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) hold-report || status=1; \
	$(MAKE) --no-print-directory check-recovery || status=1; \
	$(MAKE) --no-print-directory check-recovery-faults || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) check-spares-faults || status=1; \
	$(MAKE) check-grid-drc || status=1; \
	$(MAKE) check-floorplan-faults || status=1; \
	$(MAKE) check-reset-assertion || status=1; \
	$(MAKE) check-reset-assertion-faults || status=1; \
	$(MAKE) signoff-gap || status=1; \
	exit $$status

# The final layout against the floorplan's rules (outline, utilization, memories and their keep-outs, pins,
# chains); the SLVT share is held to its target by check-slvt (mk/recovery.mk), in own-checks
check-final: $(FLOW_DIR)/8_eco.odb
	KIT=$(KIT) CHECK_DEF=$(FLOW_DIR)/final/$(TOP).def $(PICTURE) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_final.log 2>&1 || (grep check_floorplan $(LOG_DIR)/check_final.log | head -20; exit 1)
	@grep '^check_floorplan:' $(LOG_DIR)/check_final.log

# Clock insertion and skew per clock and corner on the final layout, one session a corner
ROUTED_CLOCK_CORNERS := slow typical fast
route-clock-report: $(FLOW_DIR)/8_eco.odb
	@status=0; for corner in $(ROUTED_CLOCK_CORNERS); do \
	  REPORT_STAGE=8_eco REPORT_CORNERS=$$corner $(PNR) scripts/routed_clock_report.tcl \
	    > $(LOG_DIR)/routed_clock_report_$$corner.log 2>&1 || status=1; \
	  grep -h -e 'insertion' -e 'FAIL' -e 'failures' $(LOG_DIR)/routed_clock_report_$$corner.log; \
	done; exit $$status
