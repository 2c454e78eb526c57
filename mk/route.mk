# ROUTING, FILLERS AND ECO
# This file is read ahead of the Makefile's own variables, so each rule's prerequisites are expanded a second
# time, once every file has been read.
.SECONDEXPANSION:

FLOW_DIR ?= build/flow
ROUTE_THREADS ?= 6
ROUTE_SCRIPTS := flow/views.tcl flow/stream.py

# A stage after the clock tree: as the Makefile's own, on the content hashes of its inputs, with the sign-off
# constraints among them
define route_stage
$(FLOW_DIR)/$(1).odb: $$$$(call sum,$(2) $$$$(SETUP) $$$$(SDC_FILES))
	@mkdir -p $$(LOG_DIR) $$(REPORT_DIR)
	$$(PNR) $(3) > $$(LOG_DIR)/$(1).log 2>&1 || (tail -30 $$(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call route_stage,6_1_global,$(FLOW_DIR)/5_cts.odb flow/global_route.tcl,flow/global_route.tcl))
$(eval $(call route_stage,6_2_recover,$(FLOW_DIR)/6_1_global.odb flow/recover.tcl flow/recovery.tcl,flow/recover.tcl))
$(eval $(call route_stage,6_route,$(FLOW_DIR)/6_2_recover.odb flow/route.tcl,flow/route.tcl))
$(eval $(call route_stage,7_finish,$(FLOW_DIR)/6_route.odb flow/finish.tcl $(ROUTE_SCRIPTS),flow/finish.tcl))
$(eval $(call route_stage,8_eco,$(FLOW_DIR)/7_finish.odb flow/eco.tcl flow/recovery.tcl $(ROUTE_SCRIPTS),flow/eco.tcl))

# Routing shares the machine: its stages keep their own thread count, which the stages before them don't take.
$(FLOW_DIR)/6_1_global.odb $(FLOW_DIR)/6_2_recover.odb $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/7_finish.odb $(FLOW_DIR)/8_eco.odb: private THREADS = $(ROUTE_THREADS)

.PHONY: global-route recover route finish eco gds route-timing route-picture
global-route: $(FLOW_DIR)/6_1_global.odb
	@cat $(REPORT_DIR)/6_1_global_overflow.txt
recover: $(FLOW_DIR)/6_2_recover.odb
	@cat $(REPORT_DIR)/6_2_recover_overflow.txt
route: $(FLOW_DIR)/6_route.odb
finish: $(FLOW_DIR)/7_finish.odb
eco: $(FLOW_DIR)/8_eco.odb

# The ECO stage writes the final DEF, netlist, SPEF and GDS under $(FLOW_DIR)/final.
gds: $(FLOW_DIR)/8_eco.odb

# Timing of the routed stages in each mode at both corners, on extracted parasitics
define route_report
$(FLOW_DIR)/reports/$(1)_$(2).summary: $(FLOW_DIR)/$(1).odb flow/route_report.tcl $$$$(SDC_FILES)
	REPORT_STAGE=$(1) REPORT_MODE=$(2) $$(PNR) flow/route_report.tcl > $$(LOG_DIR)/report_$(1)_$(2).log 2>&1 \
	  || (tail -20 $$(LOG_DIR)/report_$(1)_$(2).log; exit 1)
endef
ROUTE_REPORTS := $(foreach stage,7_finish 8_eco,$(foreach mode,func shift,$(FLOW_DIR)/reports/$(stage)_$(mode).summary))
$(foreach stage,7_finish 8_eco,$(foreach mode,func shift,$(eval $(call route_report,$(stage),$(mode)))))
$(ROUTE_REPORTS) route-picture: private THREADS = $(ROUTE_THREADS)

route-timing: $(ROUTE_REPORTS)
	@cat $^

# Picture of the final layout, drawn as the flow draws the placed one
route-picture: $(FLOW_DIR)/8_eco.odb
	KIT=$(KIT) PICTURE_DEF=$(FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(REPORT_DIR)/layout_routed_full.png \
	  $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1
	$(IMAGE_SCALE) $(REPORT_DIR)/layout_routed_full.png -resize 800x -colors 32 $(REPORT_DIR)/layout_routed.png

# The gap between the flow's timing and sign-off's on the final layout, end by end (scripts/signoff_gap.py):
# setup at SS over the ends within 30 ps of the worst, hold at FF within 10 ps, in func, against the sign-off
# run in SIGNOFF_GAP_RUN (its timing/func/SS and FF folders). A report, which the last stage's margins in
# flow/settings.tcl (LAST STAGE MARGINS) are set from; it fails only where a file or figure cannot be read.
SIGNOFF_GAP_RUN ?= build/signoff/revelry_sce
.PHONY: signoff-gap
signoff-gap: $(FLOW_DIR)/8_eco.odb scripts/endpoint_slacks.tcl scripts/signoff_gap.py
	@status=0; for corner in slow fast; do \
	  REPORT_STAGE=8_eco REPORT_MODE=func REPORT_CORNERS=$$corner $(PNR) scripts/endpoint_slacks.tcl \
	    > $(LOG_DIR)/endpoint_slacks_$$corner.log 2>&1 || { tail -5 $(LOG_DIR)/endpoint_slacks_$$corner.log; status=1; }; \
	done; \
	$(PYTHON) scripts/signoff_gap.py max $(REPORT_DIR)/8_eco_func_slow_slacks.tsv $(SIGNOFF_GAP_RUN)/timing/func/SS/sta.tsv 0.03 \
	  || status=1; \
	$(PYTHON) scripts/signoff_gap.py min $(REPORT_DIR)/8_eco_func_fast_slacks.tsv $(SIGNOFF_GAP_RUN)/timing/func/FF/sta.tsv 0.01 \
	  || status=1; \
	exit $$status
