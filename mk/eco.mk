# RELEASE 1.4: URGENT EXEMPT, A METAL-ONLY ECO ON THE RELEASE 1.3 SPARES
# A functional change made on release 1.3's final routed database in the metal and via layers alone. The frozen
# RTL, bench, scripts and constraints that build release 1.3 are not edited; this file adds the ECO's own
# stages beside them:
#   eco-src     rtl/ and tb/ copied to $(ECO_SRC) with eco/urgent_exempt.patch applied
#   eco-synth   the patched copy synthesized with the release's own synthesis script (sign-off's files.synth)
# This file is read ahead of the Makefile's own variables, so prerequisites that name them are expanded a
# second time.
.SECONDEXPANSION:

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/urgent_exempt.patch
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
# top-level make, not in the sub-makes that run release 1.3's report and check targets on the ECO'd layout.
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

ECO_SCRIPT := eco/urgent_exempt.tcl
ECO_DB := $(ECO_DIR)/8_eco.odb
ECO_FINAL := $(ECO_DIR)/final/revelry_sce

.PHONY: eco eco-spare-list

# THE ECO STAGE
# eco/urgent_exempt.tcl on release 1.3's final database (build/flow/8_eco.odb), once its final netlist, DEF and
# GDS are seen to equal release 1.3's (eco/start_1_3.sha256, make eco-start-check): the spares wired, the touched
# nets routed, written as the database $(ECO_DB), its DEF, netlist, SPEF and GDS under $(ECO_DIR)/final. The
# stage runs at ECO_THREADS (8, as release 1.3's route stages). The session loads the fast corner alone: the
# stage times only the new crossing's hold (cfg_clk is generated from core_clk, and with several corners loaded
# its latency would mix them); make eco-path-report times the change at every corner.
# Reports and views of an earlier ECO'd layout are removed with it, since the sub-makes below never remake
# them on account of the database.
$(ECO_DB): $$(FLOW_DIR)/8_eco.odb $$(call sum,$(ECO_SCRIPT) $$(SETUP) $$(SDC_FILES) $$(ROUTE_SCRIPTS) $$(ECO_START_DIGEST))
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(PYTHON) scripts/eco_start_digest.py check $(ECO_START_DIGEST) $(FLOW_DIR)/final
	rm -rf $(ECO_DIR)/reports/* $(ECO_DIR)/views $(ECO_DIR)/scan
	ECO_START_DIR=$(FLOW_DIR) FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports REPORT_CORNERS=fast THREADS=$(ECO_THREADS) \
	  laypnr -exit -no_splash -threads $(ECO_THREADS) $(ECO_SCRIPT) \
	  > $(ECO_DIR)/logs/8_eco.log 2>&1 || (tail -30 $(ECO_DIR)/logs/8_eco.log; exit 1)
	@grep '^eco:' $(ECO_DIR)/logs/8_eco.log

# The stage's thread count is its own, so that a THREADS given to make does not change it: release 1.3's
# route stages ran at 8.
ECO_THREADS := 8

eco: $(ECO_DB)

# The list of used spares and their connections (eco/spares_used.csv), which the ECO's spare check reads; the
# ECO stage writes it, and this copies it there.
eco-spare-list: $(ECO_DB)
	cp $(ECO_DIR)/reports/spares_used.csv eco/spares_used.csv

# REPORTS AND CHECKS OF RELEASE 1.3, ON THE ECO'D LAYOUT
# A sub-make with the ECO directory as its flow directory, which never remakes the ECO'd database itself.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_DB) -o $(ECO_NETLIST) FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views \
           SCAN_DIR=$(ECO_DIR)/scan THREADS=$(THREADS)

.PHONY: eco-timing eco-path-report eco-clock-report eco-hold-report eco-views eco-check-views eco-check-views-faults \
        update-eco-views eco-check-crossings eco-scan-flush eco-four-state eco-check-final eco-picture eco-checks

# Timing in each mode at both corners, on the ECO'd layout's extraction
eco-timing: $(ECO_DB)
	@$(ECO_MAKE) $(ECO_DIR)/reports/8_eco_func.summary $(ECO_DIR)/reports/8_eco_shift.summary
	@cat $(ECO_DIR)/reports/8_eco_func.summary $(ECO_DIR)/reports/8_eco_shift.summary

# The worst path through the used spares in each mode, setup at SS and TT and hold at SS, TT and FF, one
# session a corner
ECO_PATH_CORNERS := slow typical fast
eco-path-report: $(ECO_DB)
	@status=0; for mode in func shift; do for corner in $(ECO_PATH_CORNERS); do \
	  REPORT_MODE=$$mode REPORT_CORNERS=$$corner FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports $(PNR) \
	    eco/path_report.tcl > $(ECO_DIR)/logs/change_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^change' $(ECO_DIR)/logs/change_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Clock insertion and skew per clock at SS, TT and FF, one session a corner
eco-clock-report: $(ECO_DB)
	@$(ECO_MAKE) route-clock-report

# Hold buffers by endpoint class on the ECO'd layout
eco-hold-report: $(ECO_DB)
	@REPORT_STAGE=8_eco FLOW_DIR=$(ECO_DIR) $(PNR) scripts/hold_buffer_report.tcl > $(ECO_DIR)/logs/hold_report.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/hold_report.log; exit 1; }
	@sed -n '/^hold buffers/,$$p' $(ECO_DIR)/logs/hold_report.log

# Hand-off views of release 1.4, from the ECO'd layout, and their checks
eco-views: $(ECO_DB)
	@$(ECO_MAKE) views

eco-check-views: $(ECO_DB)
	@$(ECO_MAKE) check-views

eco-check-views-faults: $(ECO_DB)
	@$(ECO_MAKE) check-views-faults

# The committed views of release 1.4 (views/1.4/), held equal to a fresh build by the ECO's [[rebuilt]]
update-eco-views: eco-views
	@mkdir -p views/1.4
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/1.4/

# Hold of the crossings between core_clk and cfg_clk at FF, read from the ECO'd layout's view sessions, and the
# check's fault cases on copies of those logs
eco-check-crossings: $(ECO_DB)
	@$(ECO_MAKE) check-crossings check-crossings-faults

# Scan flush through all 16 chains of the ECO netlist, with the used flops in their chains, and its cut-chain copy
eco-scan-flush: $(ECO_DB)
	@$(ECO_MAKE) -j 2 -O scan-flush scan-flush-broken

# Four-state run of the patched bench on the patched RTL
eco-four-state: $(ECO_SRC)/.done
	@$(ECO_MAKE) four-state SIM_DIR=$(ECO_DIR)/tb SIM_BENCH="$(patsubst %,$(ECO_SRC)/%,$(SIM_BENCH))" \
	  SIM_DESIGN="$(sort $(wildcard models/*.sv)) $(filter-out $(ECO_SRC)/rtl/$(TOP).sv,$(ECO_RTL)) $(ECO_SRC)/rtl/$(TOP).sv"

# The ECO'd layout against the floorplan's rules and the SLVT share
eco-check-final: $(ECO_DB)
	@$(ECO_MAKE) check-final

# Picture of the change on the layout: the used spares and the wires of the nets that the ECO routed, over the
# cells around them (eco/picture.py), from the ECO stage's lists of used spares and routed nets
ECO_PICTURE_LEFS = $(addprefix $(KIT)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(addsuffix .lef,$(MACROS)))
eco-picture: $(ECO_DB) eco/picture.py
	$(PYTHON) eco/picture.py $(ECO_FINAL).def $(ECO_DIR)/reports/spares_used.csv $(ECO_DIR)/reports/routed_nets.txt \
	  $(ECO_DIR)/reports/eco_change.png 8 $(ECO_PICTURE_LEFS)

endif
