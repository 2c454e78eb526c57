-include mk/*.mk
include tools/tools.mk

TOP := revelry_sce
FLOW_DIR ?= build/flow
KIT := build/kit/asap7
PLATFORM_SOURCE ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_256x32

# RTL: every module file under rtl/, the top last
RTL_FILES ?= $(filter-out rtl/$(TOP).sv,$(sort $(wildcard rtl/*.sv))) rtl/$(TOP).sv
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/flow.sdc
# The flow's own constraints and the parts they source; the mode files serve reports, checks and sign-off
FLOW_SDC_FILES := $(FLOW_SDC) constraints/clocks.sdc constraints/ports.sdc constraints/resets.sdc
SETUP := flow/setup.tcl flow/settings.tcl

SYNTH_DIR := $(FLOW_DIR)/1_synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports

export KIT TOP THREADS FLOW_DIR FLOW_SDC SYNTH_DIR NETLIST REPORT_DIR MACROS
export RTL_FILES := $(RTL_FILES)

.PHONY: all kit synth floorplan scan place cts timing clock-report picture early equivalence unit-picture hold-report \
        check-floorplan check-memory-release ci-flow flow clean-flow FORCE
all: flow

# CONTENT HASHES
# A stage depends on the hashes of its inputs, which change only when their content does, so a stage is
# redone only when what it reads has changed.
HASH_DIR := $(FLOW_DIR)/hash
sum = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# KIT
# Run-time copy of the platform without the withdrawn 256x128 memory
$(KIT)/.done: $(call sum,scripts/make_kit.sh)
	sh scripts/make_kit.sh $(PLATFORM_SOURCE) $(KIT)
	touch $@

kit: $(KIT)/.done

# SYNTHESIS
$(NETLIST): $(call sum,$(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl) $(KIT)/.done
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	sh scripts/check_memory_release.sh $@

synth: $(NETLIST)

check-memory-release: $(NETLIST)
	sh scripts/check_memory_release.sh $(NETLIST) $(wildcard $(FLOW_DIR)/*_final.v)

# LAYOUT STAGES
# Each stage reads the previous database and writes its own, with a DEF beside it.
define stage
$(FLOW_DIR)/$(1).odb: $(call sum,$(2) $(SETUP) $(FLOW_SDC_FILES))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) $(3) > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call stage,2_floorplan,$(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pins.csv flow/grid.tcl,flow/floorplan.tcl))
$(eval $(call stage,3_scan,$(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl,flow/scan_swap.tcl))
$(eval $(call stage,4_place,$(FLOW_DIR)/3_scan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call stage,5_cts,$(FLOW_DIR)/4_place.odb flow/cts.tcl flow/scan_restitch.tcl,flow/cts.tcl))

floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb

# REPORTS
# Timing in each mode at both corners, from the placed and the clock-tree stages, and the clock tree's own figures
TIMING_MODES := func shift
define timing_report
$(REPORT_DIR)/$(1)_$(2).summary: $(FLOW_DIR)/$(1).odb flow/report.tcl scripts/clock_tree_report.tcl $(SDC_FILES)
	REPORT_STAGE=$(1) REPORT_MODE=$(2) $(PNR) flow/report.tcl > $(LOG_DIR)/report_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(LOG_DIR)/report_$(1)_$(2).log; exit 1)
endef
$(foreach stage,4_place 5_cts,$(foreach mode,$(TIMING_MODES),$(eval $(call timing_report,$(stage),$(mode)))))

timing: $(foreach stage,4_place 5_cts,$(foreach mode,$(TIMING_MODES),$(REPORT_DIR)/$(stage)_$(mode).summary))
	@cat $^

clock-report: $(REPORT_DIR)/5_cts_func.summary
	@cat $(REPORT_DIR)/5_cts_func_clock_tree.rpt
	@! grep -q -e OVER -e FAIL $(REPORT_DIR)/5_cts_func_clock_tree.rpt

picture: $(FLOW_DIR)/5_cts.odb
	KIT=$(KIT) PICTURE_DEF=$(FLOW_DIR)/5_cts.def PICTURE_PNG=$(REPORT_DIR)/layout_full.png \
	  $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	$(IMAGE_SCALE) $(REPORT_DIR)/layout_full.png -resize 800x -colors 32 $(REPORT_DIR)/layout.png

# Placement by unit: a picture of the final layout's cells coloured by unit, with the clock tree's buffers
# and the clock ports in white, and where each unit and bank lies
unit-picture: $(FLOW_DIR)/8_eco.odb
	KIT=$(KIT) PICTURE_DEF=$(FLOW_DIR)/final/$(TOP).def PICTURE_BOXES=$(REPORT_DIR)/final_units.boxes \
	  $(PICTURE) scripts/unit_picture.tcl > $(LOG_DIR)/unit_picture.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/unit_picture.log; exit 1)
	$(PYTHON) scripts/draw_units.py $(REPORT_DIR)/final_units.boxes $(REPORT_DIR)/layout_units.png 3
	@grep -e '^unit' -e '^bank' $(LOG_DIR)/unit_picture.log

# Hold buffers by endpoint class after the tree and on the final layout
hold-report: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/8_eco.odb
	@for stage in 5_cts 8_eco; do \
	  REPORT_STAGE=$$stage $(PNR) scripts/hold_buffer_report.tcl > $(LOG_DIR)/hold_report_$$stage.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/hold_report_$$stage.log; exit 1; }; \
	  sed -n '/^hold buffers/,$$p' $(LOG_DIR)/hold_report_$$stage.log; \
	done

# CHECKS
# Constraints that match nothing, unconstrained endpoints, illegal macros and floating supplies, in each mode
CHECK_MODES := flow func shift
checks: $(FLOW_DIR)/4_place.odb
	@for mode in $(CHECK_MODES); do \
	  CHECK_STAGE=4_place CHECK_MODE=$$mode $(PNR) flow/checks.tcl > $(LOG_DIR)/checks_$$mode.log 2>&1; \
	  status=$$?; grep -h '^CHECK FAIL\|^checks:' $(LOG_DIR)/checks_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(FLOW_DIR)/4_place.odb
	KIT=$(KIT) CHECK_DEF=$(FLOW_DIR)/4_place.def $(PICTURE) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || (grep check_floorplan $(LOG_DIR)/check_floorplan.log | head -20; exit 1)
	@grep '^check_floorplan:' $(LOG_DIR)/check_floorplan.log

# The router's check of the power grid alone on the floorplan database (no marker on VDD or VSS), and the same
# on a copy with a VDD-VSS short and a V8 cut spacing fault drawn, which must fail
.PHONY: check-grid-drc
check-grid-drc: $(FLOW_DIR)/2_floorplan.odb
	@GRID_DRC_REPORT=$(REPORT_DIR)/2_floorplan_grid_drc.rpt $(PNR) scripts/check_grid_drc.tcl \
	  > $(LOG_DIR)/check_grid_drc.log 2>&1; status=$$?; \
	  grep '^check_grid_drc:' $(LOG_DIR)/check_grid_drc.log || tail -20 $(LOG_DIR)/check_grid_drc.log; \
	  [ $$status -eq 0 ]
	@GRID_DRC_FAULT=1 GRID_DRC_REPORT=$(REPORT_DIR)/2_floorplan_grid_drc_faults.rpt $(PNR) scripts/check_grid_drc.tcl \
	  > $(LOG_DIR)/check_grid_drc_faults.log 2>&1; \
	  grep '^check_grid_drc:' $(LOG_DIR)/check_grid_drc_faults.log; \
	  grep -q '^check_grid_drc: .* [1-9][0-9]* markers on VDD or VSS' $(LOG_DIR)/check_grid_drc_faults.log \
	  || { echo "check-grid-drc: the check did not fail on the grid with faults drawn"; exit 1; }

# The floorplan check seen to fail: a copy of the placed DEF with the V6 via of one memory stack taken out
# (the first via6_7 of a memory pin's stack, 96 nm tall; the rails' are 54 nm), and a copy with every stack
# of one memory VSS pin taken out (scripts/floorplan_fault_pin.tcl finds the pin). It passes only if the check
# fails on the first copy naming the missing V6, and on the second naming that pin alone.
FAULT_DIR := $(FLOW_DIR)/faults
.PHONY: check-floorplan-faults
check-floorplan-faults: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(FAULT_DIR)
	awk '!done && / NEW M6 0 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) via6_7_[0-9]+_96_/ { done = 1; print > "/dev/stderr"; next } { print }' \
	  $(FLOW_DIR)/4_place.def > $(FAULT_DIR)/4_place_no_v6.def
	@if KIT=$(KIT) CHECK_DEF=$(FAULT_DIR)/4_place_no_v6.def $(PICTURE) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan_no_v6.log 2>&1; then \
	  echo "check-floorplan-faults: the check passed a DEF with a V6 via taken out"; exit 1; fi
	@grep 'check_floorplan FAIL' $(LOG_DIR)/check_floorplan_no_v6.log
	@grep -q 'check_floorplan FAIL: memory .* lacks V6' $(LOG_DIR)/check_floorplan_no_v6.log
	@KIT=$(KIT) CHECK_DEF=$(FLOW_DIR)/4_place.def FAULT_DEF=$(FAULT_DIR)/4_place_no_pin_stack.def $(PICTURE) \
	  scripts/floorplan_fault_pin.tcl > $(LOG_DIR)/floorplan_fault_pin.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/floorplan_fault_pin.log; echo "check-floorplan-faults: the pin fault was not drawn"; exit 1; }
	@grep '^floorplan_fault_pin: memory' $(LOG_DIR)/floorplan_fault_pin.log
	@if KIT=$(KIT) CHECK_DEF=$(FAULT_DIR)/4_place_no_pin_stack.def $(PICTURE) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan_no_pin_stack.log 2>&1; then \
	  echo "check-floorplan-faults: the check passed a DEF with one memory pin's stacks taken out"; exit 1; fi
	@grep 'check_floorplan FAIL' $(LOG_DIR)/check_floorplan_no_pin_stack.log
	@expect="check_floorplan FAIL: $$(sed -n 's/^floorplan_fault_pin: expect //p' $(LOG_DIR)/floorplan_fault_pin.log) is joined by no V4 of its net"; \
	others=$$(grep 'check_floorplan FAIL' $(LOG_DIR)/check_floorplan_no_pin_stack.log | grep -v -c -x -F "$$expect"); \
	if ! grep -q -x -F "$$expect" $(LOG_DIR)/check_floorplan_no_pin_stack.log || [ "$$others" -ne 0 ]; then \
	  echo "check-floorplan-faults: the check did not fail on that pin alone ($$others other failures)"; exit 1; fi; \
	echo "check-floorplan-faults: the check fails on the V6 taken out and on the pin without stacks alone"

# Picture of the power grid (M8 and M9 only) over the northwest count bank of the final layout
GRID_AREA ?= 30 140 100 187.65
.PHONY: grid-picture
grid-picture: $(FLOW_DIR)/8_eco.odb
	KIT=$(KIT) PICTURE_DEF=$(FLOW_DIR)/final/$(TOP).def GRID_AREA="$(GRID_AREA)" PICTURE_PNG=$(REPORT_DIR)/grid.png \
	  $(PICTURE) scripts/grid_picture.tcl > $(LOG_DIR)/grid_picture.log 2>&1 || (tail -20 $(LOG_DIR)/grid_picture.log; exit 1)

# STATIC IR DROP OF THE GRID
# The flow's own analysis, to judge a grid before routing: the supply check and the static drop of each net
# fed at the bumps of the integration notes (scripts/feed_points.py), with the instance power of the last
# whole sign-off run's workload (IR_POWER) plus the limits file's macro_mw for each memory. IR_STAGE names
# the layout: 4_place (default; cells added later draw nothing there), 5_cts, or final. Writes the voltage
# at every instance pin and a voltage map of each net (scripts/ir_split.py --map) under
# $(REPORT_DIR)/ir_$(IR_STAGE)/, and prints each net's worst point.
IR_STAGE ?= 4_place
IR_POWER ?= build/signoff/$(TOP)/power/instances.tsv
IR_DEF = $(if $(filter final,$(IR_STAGE)),$(FLOW_DIR)/final/$(TOP).def,$(FLOW_DIR)/$(IR_STAGE).def)
IR_DIR = $(REPORT_DIR)/ir_$(IR_STAGE)
IR_MACRO_MW = $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1 \2/p' signoff/$(TOP).limits.toml)

.PHONY: ir-map
ir-map: $(IR_DEF)
	@mkdir -p $(IR_DIR)
	$(PYTHON) scripts/feed_points.py --plain $(IR_DEF) > $(IR_DIR)/sources.txt
	@status=0; for net in VDD VSS; do \
	  KIT=$(KIT) IR_DEF=$(IR_DEF) IR_NET=$$net IR_SOURCES=$(IR_DIR)/sources.txt IR_POWER=$(IR_POWER) \
	    IR_MACRO_MW="$(IR_MACRO_MW)" IR_DIR=$(IR_DIR) $(PICTURE) scripts/ir_map.tcl > $(IR_DIR)/$$net.log 2>&1 \
	    || status=1; \
	  grep -h '^ir_map' $(IR_DIR)/$$net.log | grep -v layer; \
	done; [ $$status -eq 0 ] || exit 1; \
	$(PYTHON) scripts/ir_split.py --map $(IR_DIR) $(IR_DEF) $(IR_DIR) "$(IR_STAGE) layout, make ir-map"

# Equivalence of the flow's last netlist (placed, chains stitched) with the RTL
equivalence: $(FLOW_DIR)/4_place.odb
	$(EQUIVALENCE_CHECK) $(FLOW_DIR)/4_place.v $(FLOW_DIR)/equivalence

# Early sign-off on the placed layout
early: $(FLOW_DIR)/4_place.odb
	$(SIGNOFF) run signoff/revelry_sce.toml --early $(FLOW_DIR)/4_place.def

# FLOW
flow: cts timing picture

ci-flow: synth check-memory-release check-grid-drc place checks check-floorplan equivalence

clean-flow:
	rm -rf $(FLOW_DIR) $(KIT) $(KIT)/.done

# HAND-OFF VIEWS (their rules name $(TOP), so they are read here)
include mk/views.mk
