# SCAN FLUSH
# A shift simulation through all 16 scan chains of the final netlist, with test_mode and scan_en high, on both
# shift clocks. tests/scan/scan_flush.sh copies the netlist, traces its chains (tests/scan/scan_chains.py) and
# runs the flush bench tests/scan/scan_flush_tb.sv on it in Verilator, with the kit's cells written from its
# Liberty, the clock gates from the project's model and the memories from models/. scan-flush-broken cuts one
# chain in a copy of the same netlist and passes only if the flush then fails on that chain and on no other.
# This file is read ahead of the Makefile's own variables, so prerequisites that name them are expanded a
# second time.
.SECONDEXPANSION:

SCAN_DIR := build/scan
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 300
SCAN_SEED ?= 1
SCAN_CUT_CHAIN ?= 5
SCAN_NETLIST = $(FLOW_DIR)/final/$(TOP).v

# Cell models: the Liberty groups that the flow reads, at the typical corner, for each threshold voltage
SCAN_VTS := LVT SLVT
SCAN_GROUPS := INVBUF_%_TT_nldm_220122.lib.gz SIMPLE_%_TT_nldm_211120.lib.gz AO_%_TT_nldm_211120.lib.gz \
               OA_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib
SCAN_LIBERTY = $(foreach vt,$(SCAN_VTS),$(foreach group,$(SCAN_GROUPS),\
                 $(PLATFORM_SOURCE)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
SCAN_LEF = $(wildcard $(PLATFORM_SOURCE)/lef/asap7sc7p5t_28_*.lef)
SCAN_CELLS := $(SCAN_DIR)/cells/asap7_cells.v $(SCAN_DIR)/cells/asap7_extra_cells.sv
SCAN_MODELS = $(SCAN_CELLS) $(sort $(wildcard models/*.sv))

# The netlist's C++ is compiled without optimisation: the build, not the run of a few thousand cycles, takes
# the time.
SCAN_SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-PINMISSING -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
                  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

SCAN_ENV = TOP=$(TOP) SCAN_SIM="$(SCAN_SIM)" SCAN_SIM_FLAGS="$(SCAN_SIM_FLAGS)" SCAN_PYTHON="$(SCAN_PYTHON)" \
           SCAN_MODELS="$(SCAN_MODELS)" SCAN_THREADS=$(SCAN_THREADS) SCAN_TIMEOUT=$(SCAN_TIMEOUT) SCAN_SEED=$(SCAN_SEED)

.PHONY: scan-flush scan-flush-broken scan-cells

# Combinational and flip-flop cells from their Liberty functions
$(SCAN_DIR)/cells/asap7_cells.v: $$(SCAN_LIBERTY) mk/scan.mk
	@mkdir -p $(@D)
	@echo "scan flush: cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@$(SCAN_CELL_MODELS) -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	@mv $@.tmp $@

# Cells that Liberty gives no function: every clock gate as the project's model of ICGx2_ASAP7_75t_L, and the
# physical-only cells (taps, fillers, decaps) empty
$(SCAN_DIR)/cells/asap7_extra_cells.sv: $$(SCAN_LIBERTY) $$(SCAN_LEF) models/ICGx2_ASAP7_75t_L.sv mk/scan.mk
	@mkdir -p $(@D)
	@echo "// Written by mk/scan.mk from models/ICGx2_ASAP7_75t_L.sv and the kit's cell names" > $@.tmp
	@for gate in $$(grep -ho 'cell *(ICG[A-Za-z0-9_]*)' $(filter %SEQ_LVT_TT_nldm_220123.lib %SEQ_SLVT_TT_nldm_220123.lib,$(SCAN_LIBERTY)) \
	    | sed 's/cell *(\(.*\))/\1/' | sort -u | grep -vx ICGx2_ASAP7_75t_L); do \
	  sed "s/\bICGx2_ASAP7_75t_L\b/$$gate/g" models/ICGx2_ASAP7_75t_L.sv >> $@.tmp; \
	done
	@grep -ho '^MACRO \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' $(SCAN_LEF) | sort -u \
	  | sed 's/^MACRO \(.*\)/module \1;\nendmodule/' >> $@.tmp
	@test $$(grep -c '^module ICG' $@.tmp) -gt 0 || { echo "scan flush: no clock gate found in the Liberty"; exit 1; }
	@mv $@.tmp $@

scan-cells: $(SCAN_CELLS)

# The flush on the final netlist
scan-flush: $(SCAN_CELLS)
	@$(SCAN_ENV) sh tests/scan/scan_flush.sh $(SCAN_DIR)/final $(SCAN_NETLIST)

# The same flush on a copy with chain SCAN_CUT_CHAIN cut in its middle: it must fail there and only there
scan-flush-broken: $(SCAN_CELLS)
	@$(SCAN_ENV) sh tests/scan/scan_flush.sh $(SCAN_DIR)/broken $(SCAN_NETLIST) $(SCAN_CUT_CHAIN); status=$$?; \
	log=$(SCAN_DIR)/broken/sim.log; \
	if [ $$status -ne 1 ]; then \
	  echo "scan-flush-broken FAIL: the flush on the cut copy exited $$status, not 1 (a chain failed)"; exit 1; fi; \
	if ! grep -E -q "^scan chain +$(SCAN_CUT_CHAIN) .* bits checked +[0-9]+ +FAIL" $$log; then \
	  echo "scan-flush-broken FAIL: the simulation did not fail chain $(SCAN_CUT_CHAIN)"; exit 1; fi; \
	others=$$(grep -E "^scan chain .* bits checked +[0-9]+ +FAIL" $$log | grep -E -v -c "^scan chain +$(SCAN_CUT_CHAIN) "); \
	passed=$$(grep -E -c "^scan chain .* bits checked +[0-9]+ +PASS" $$log); \
	if [ "$$others" -ne 0 ] || [ "$$passed" -ne 15 ]; then \
	  echo "scan-flush-broken FAIL: $$others other chains failed and $$passed passed, expected 0 and 15"; exit 1; fi; \
	echo "scan-flush-broken PASS: the flush fails on the cut chain $(SCAN_CUT_CHAIN) alone"
