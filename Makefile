-include mk/*.mk
include tools/tools.mk

TOP := revelry_sce
FLOW_DIR ?= build/flow
KIT := build/kit/asap7
PLATFORM_SOURCE ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_256x32

# RTL: every module file under rtl/, the top last
RTL_FILES ?= $(filter-out rtl/$(TOP).sv,$(sort $(wildcard rtl/*.sv))) rtl/$(TOP).sv
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/flow.sdc
SETUP := flow/setup.tcl flow/settings.tcl

SYNTH_DIR := $(FLOW_DIR)/1_synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports

export KIT TOP THREADS FLOW_DIR FLOW_SDC SYNTH_DIR NETLIST REPORT_DIR MACROS
export RTL_FILES := $(RTL_FILES)

.PHONY: all kit synth floorplan scan place cts timing clock-report picture early eqcheck \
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
$(NETLIST): $(call sum,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl) $(KIT)/.done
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
$(FLOW_DIR)/$(1).odb: $(call sum,$(2) $(SETUP) $(SDC_FILES))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) $(3) > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call stage,2_floorplan,$(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/grid.tcl,flow/floorplan.tcl))
$(eval $(call stage,3_scan,$(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl,flow/scan_swap.tcl))
$(eval $(call stage,4_place,$(FLOW_DIR)/3_scan.odb flow/place.tcl flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call stage,5_cts,$(FLOW_DIR)/4_place.odb flow/cts.tcl,flow/cts.tcl))

floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
