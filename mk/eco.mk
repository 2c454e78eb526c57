# RELEASE 1.2: THE COPY INTERVAL ECO
# A functional change made on release 1.1's final routed database. The frozen RTL, bench, scripts and
# constraints that build release 1.1 are not edited; this file adds the ECO's own stages beside them:
#   eco-src     rtl/ and tb/ copied to $(ECO_SRC) with eco/copy_interval.patch applied
#   eco-synth   the patched copy synthesized with the release's own synthesis script (sign-off's files.synth)
# The ECO directory is laid out as a flow directory whose last stage is the ECO'd database, so that the report,
# view and check scripts of release 1.1 read it unchanged.
# This file is read ahead of the Makefile's own variables, so prerequisites that name them are expanded a
# second time.
.SECONDEXPANSION:

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/copy_interval.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/1_synth/revelry_sce.v

.PHONY: eco-src eco-synth

# PATCHED COPY
$(ECO_SRC)/.done: $$(call sum,$$(RTL_FILES) $$(SIM_BENCH) $(ECO_PATCH))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.done


# Everything below names the ECO directory as a flow directory of its own, so it is defined only in the
# top-level make, not in the sub-makes that run release 1.1's report and check targets on the ECO'd layout.
ifneq ($(FLOW_DIR),$(ECO_DIR))

# SYNTHESIS OF THE PATCHED COPY
# The release's synthesis script and settings, on the patched RTL; sign-off's equivalence check proves the
# ECO'd layout against this netlist.
$(ECO_NETLIST): $(ECO_SRC)/.done $$(call sum,$$(FLOW_SDC_FILES) tools/synth.tcl) $$(KIT)/.done
	@mkdir -p $(@D) $(ECO_DIR)/logs
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL)" $(SYNTHESIZE) > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1)
	sh scripts/check_memory_release.sh $@

eco-synth: $(ECO_NETLIST)

ECO_SCRIPT := eco/copy_interval.tcl
ECO_DB := $(ECO_DIR)/8_eco.odb
ECO_FINAL := $(ECO_DIR)/final/revelry_sce

.PHONY: eco eco-timing eco-clock-report eco-hold-report eco-views eco-check-views eco-check-views-faults \
        eco-scan-flush eco-four-state eco-check-final eco-picture eco-path-report eco-checks update-eco-views

# THE ECO STAGE
# eco/copy_interval.tcl on release 1.1's final database (build/flow/8_eco.odb): the new cells, placed, routed,
# repaired and filled, written as the database $(ECO_DB), its DEF, netlist, SPEF and GDS under $(ECO_DIR)/final.
# Reports and views of an earlier ECO'd layout are removed with it, since the sub-makes below never remake
# them on account of the database.
$(ECO_DB): $$(FLOW_DIR)/8_eco.odb $$(call sum,$(ECO_SCRIPT) $$(SETUP) $$(SDC_FILES) $$(ROUTE_SCRIPTS))
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -rf $(ECO_DIR)/reports/* $(ECO_DIR)/views $(ECO_DIR)/scan
	ECO_START_DIR=$(FLOW_DIR) FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports $(PNR) $(ECO_SCRIPT) \
	  > $(ECO_DIR)/logs/8_eco.log 2>&1 || (tail -30 $(ECO_DIR)/logs/8_eco.log; exit 1)
	@grep '^eco:' $(ECO_DIR)/logs/8_eco.log

$(ECO_DB): private THREADS = $(ROUTE_THREADS)

eco: $(ECO_DB)

# REPORTS AND CHECKS OF RELEASE 1.1, ON THE ECO'D LAYOUT
# A sub-make with the ECO directory as its flow directory, which never remakes the ECO'd database itself.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_DB) -o $(ECO_NETLIST) FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views \
           SCAN_DIR=$(ECO_DIR)/scan THREADS=$(THREADS)

# Timing in each mode at both corners, on the ECO'd layout's extraction
eco-timing: $(ECO_DB)
	@$(ECO_MAKE) $(ECO_DIR)/reports/8_eco_func.summary $(ECO_DIR)/reports/8_eco_shift.summary
	@cat $(ECO_DIR)/reports/8_eco_func.summary $(ECO_DIR)/reports/8_eco_shift.summary

# The worst path through the change's gates in each mode, setup at SS and hold at FF, one session each
eco-path-report: $(ECO_DB)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNERS=$$corner FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports $(PNR) \
	    eco/new_logic_report.tcl > $(ECO_DIR)/logs/new_logic_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^new logic' $(ECO_DIR)/logs/new_logic_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Clock insertion and skew per clock at SS, TT and FF, one session a corner
eco-clock-report: $(ECO_DB)
	@$(ECO_MAKE) route-clock-report

# Hold buffers by endpoint class on the ECO'd layout
eco-hold-report: $(ECO_DB)
	@REPORT_STAGE=8_eco FLOW_DIR=$(ECO_DIR) $(PNR) scripts/hold_buffer_report.tcl > $(ECO_DIR)/logs/hold_report.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/hold_report.log; exit 1; }
	@sed -n '/^hold buffers/,$$p' $(ECO_DIR)/logs/hold_report.log

# Hand-off views of release 1.2, from the ECO'd layout, and their checks
eco-views: $(ECO_DB)
	@$(ECO_MAKE) views

eco-check-views: $(ECO_DB)
	@$(ECO_MAKE) check-views

eco-check-views-faults: $(ECO_DB)
	@$(ECO_MAKE) check-views-faults

# The committed views of release 1.2 (views/1.2/), held equal to a fresh build by the ECO's [[rebuilt]]
update-eco-views: eco-views
	@mkdir -p views/1.2
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/1.2/

# Scan flush through all 16 chains of the ECO netlist, and its cut-chain copy
eco-scan-flush: $(ECO_DB)
	@$(ECO_MAKE) -j 2 -O scan-flush scan-flush-broken

# Four-state run of the patched bench on the patched RTL
eco-four-state: $(ECO_SRC)/.done
	@$(ECO_MAKE) four-state SIM_DIR=$(ECO_DIR)/tb SIM_BENCH="$(patsubst %,$(ECO_SRC)/%,$(SIM_BENCH))" \
	  SIM_DESIGN="$(sort $(wildcard models/*.sv)) $(filter-out $(ECO_SRC)/rtl/$(TOP).sv,$(ECO_RTL)) $(ECO_SRC)/rtl/$(TOP).sv"

# The ECO'd layout against the floorplan's rules and the SLVT share
eco-check-final: $(ECO_DB)
	@$(ECO_MAKE) check-final

# Picture of the change on the layout: each added cell as a 2.5 um square in its unit's colour (register file and
# bridge magenta, copy sequencer purple, repair buffers yellow) over the memories and the start cells in grey,
# from the rectangles that the ECO stage writes; and the list of the added cells with their places
eco-picture: $(ECO_DB)
	$(PYTHON) scripts/draw_units.py $(ECO_DIR)/reports/8_eco_cells.boxes $(ECO_DIR)/reports/eco_cells.png 3
	@wc -l < $(ECO_DIR)/reports/8_eco_cells.txt | sed 's/^/eco-picture: cells added: /'

# Every project check on the ECO'd layout and the patched design; each runs even when an earlier one fails
eco-checks: $(ECO_DB)
	@status=0; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	sh scripts/check_memory_release.sh $(ECO_NETLIST) $(ECO_FINAL).v || status=1; \
	$(MAKE) --no-print-directory eco-scan-flush || status=1; \
	$(MAKE) --no-print-directory eco-four-state || status=1; \
	$(MAKE) --no-print-directory eco-check-final || status=1; \
	exit $$status

endif
