# HAND-OFF VIEWS
# The views of the block for the chip, from the final routed database and its extraction (mk/route.mk's ECO
# stage): GDS, LEF abstract, a Liberty model at SS, TT and FF, the netlist, the SPEF, and one stand-alone SDC
# per mode. Each timing view comes from a session with one corner loaded. doc/integration.rst says how to use
# them; 'make check-views' compares the LEF and the models with the layout and its own timing, and
# 'make check-views-faults' shows both checks failing on damaged views. 'make check-model-period' runs the
# model step on a small case whose full adder sets its clock's least period.
#
# The Makefile reads every mk/*.mk ahead of its own variables, and this file once more at its end, where its
# rules are defined: their targets name $(TOP), which the Makefile sets.
ifeq ($(origin SDC_FILES)$(VIEWS_MK_READ),file)
VIEWS_MK_READ := 1

VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
FINAL_DB = $(FLOW_DIR)/8_eco.odb
FINAL = $(FLOW_DIR)/final/$(TOP)
HANDOFF := flow/handoff.tcl
export VIEWS_DIR

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views update-views check-views check-lef check-liberty check-views-faults $(foreach corner,$(VIEW_CORNERS),check-liberty-$(corner))

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# The LEF, the models and the constraints are committed under views/ for integration; sign-off's [[rebuilt]]
# holds them equal to a fresh build. This copies a fresh build there.
COMMITTED_VIEWS = $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
                  $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)

update-views: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# LAYOUT, NETLIST AND PARASITICS
# The ECO stage writes them (flow/eco.tcl): the GDS merged with the kit's cell layouts by flow/stream.py, the
# memories black boxes; the netlist without taps and fillers; the one extraction the kit's rules allow.
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/$(TOP).%: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL).$* $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_DB)
	@mkdir -p $(@D)
	@if grep -q -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' $(FINAL).v; then \
	  echo "views: $(FINAL).v holds taps, fillers or decaps"; exit 1; fi
	cp $(FINAL).v $@

# LEF ABSTRACT
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DB) $(HANDOFF) flow/handoff_lef.tcl
	@mkdir -p $(VIEWS_WORK) $(LOG_DIR)
	$(PNR) flow/handoff_lef.tcl > $(LOG_DIR)/views_lef.log 2>&1 || (tail -20 $(LOG_DIR)/views_lef.log; exit 1)

# CONSTRAINTS
# Each mode's constraints as read on the final layout at each corner, with the mean clock arrival they count
# from, then the stand-alone SDC of the mode composed from all three.
define view_constraints
$(VIEWS_WORK)/$(1)_$(2).sdc: $(FINAL_DB) $(HANDOFF) flow/handoff_latency.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_WORK) $$(LOG_DIR)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(PNR) flow/handoff_latency.tcl > $$(LOG_DIR)/views_$(1)_$(2).log 2>&1 \
	  || (tail -20 $$(LOG_DIR)/views_$(1)_$(2).log; exit 1)
	@grep -e "handoff latency" -e "handoff crossing" $$(LOG_DIR)/views_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

$(VIEWS_DIR)/$(TOP)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/%_$(corner).sdc) flow/handoff_sdc.tcl
	tclsh flow/handoff_sdc.tcl $(VIEWS_DIR) $*

# TIMING MODELS
# One session a corner, from the func view constraints (the hand-off SDC without set_driving_cell).
# flow/handoff_model.tcl adds to the inputs' check tables what the arcs between two outputs of a cell cost,
# which write_timing_model leaves out; the tool's own output stays in $(VIEWS_WORK).
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_func.sdc $(FINAL_DB) $(HANDOFF) flow/handoff_model.tcl
	VIEW_CORNER=$* $(PNR) flow/handoff_model.tcl > $(LOG_DIR)/views_model_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/views_model_$*.log; exit 1)
	@grep -h -e 'worst slack' -e 'handoff_model: [0-9]' $(LOG_DIR)/views_model_$*.log | sed 's/^/views: $* model session: /'

# CHECKS
# The LEF read back against the final DEF; each model against $(STA)'s timing of the final netlist and SPEF.
CHECKS_DIR := $(VIEWS_DIR)/checks

check-views: check-lef check-liberty

check-lef: $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(CHECKS_DIR)
	CHECK_LEF=$< CHECK_DEF=$(FINAL).def $(PNR) scripts/check_lef.tcl > $(CHECKS_DIR)/lef.log 2>&1; \
	  status=$$?; grep '^check_lef:' $(CHECKS_DIR)/lef.log || tail -5 $(CHECKS_DIR)/lef.log; exit $$status

check-liberty: $(foreach corner,$(VIEW_CORNERS),check-liberty-$(corner))

# liberty_check DIR CORNER LIB: the flat part, then the model part
liberty_check = \
	CHECK_DIR=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(VIEWS_WORK)/view_func.sdc CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  CHECK_SPEF=$(VIEWS_DIR)/$(TOP).spef CHECK_PART=flat $(STA) scripts/check_liberty.tcl > $(1)/flat.log 2>&1 \
	  || { grep '^check_liberty:' $(1)/flat.log || tail -5 $(1)/flat.log; exit 1; }; \
	CHECK_DIR=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(VIEWS_WORK)/view_func.sdc CHECK_LIB=$(3) \
	  CHECK_PART=model $(STA) scripts/check_liberty.tcl > $(1)/model.log 2>&1; \
	  status=$$?; grep '^check_liberty:' $(1)/model.log || tail -5 $(1)/model.log

define liberty_corner
check-liberty-$(1): $(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_func.sdc
	@mkdir -p $(CHECKS_DIR)/liberty_$(1)
	@$$(call liberty_check,$(CHECKS_DIR)/liberty_$(1),$(1),$$<); exit $$$$status
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_corner,$(corner))))

# BAD INPUTS
# Each damaged view must make its check fail with its own FAIL line; this target passes only if every one does.
FAULTS_DIR := $(VIEWS_DIR)/faults
LEF_FAULTS := pin_moved pin_layer pin_missing open_m3 outline abstract_as_written

check-views-faults: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib \
                    $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_func.sdc
	@mkdir -p $(FAULTS_DIR)
	@lef=$(VIEWS_DIR)/$(TOP).lef; out=$(FAULTS_DIR); \
	awk '/PIN host_req_valid/{p=1} p&&$$1=="RECT"{$$3=$$3+0.5; $$5=$$5+0.5; p=0} {print}' $$lef > $$out/pin_moved.lef; \
	awk '/PIN fwd_valid/{p=1} p&&$$1=="LAYER"{sub(/M4|M5|M6|M7/, ($$2=="M4"?"M6":$$2=="M6"?"M4":$$2=="M5"?"M7":"M5")); p=0} {print}' $$lef \
	  > $$out/pin_layer.lef; \
	awk '/PIN remap_valid$$/{skip=1} !skip{print} /END remap_valid/{skip=0}' $$lef > $$out/pin_missing.lef; \
	awk '/^  OBS/{o=1} o&&/LAYER M3 ;/{getline; next} {print}' $$lef > $$out/open_m3.lef; \
	sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 280.5 BY/' $$lef > $$out/outline.lef; \
	cp $(VIEWS_WORK)/abstract_blocked.lef $$out/abstract_as_written.lef; \
	status=0; \
	for fault in $(LEF_FAULTS); do \
	  cmp -s $$lef $$out/$$fault.lef && { echo "check-views-faults: $$fault.lef is not damaged"; status=1; continue; }; \
	  CHECK_LEF=$$out/$$fault.lef CHECK_DEF=$(FINAL).def $(PNR) scripts/check_lef.tcl > $$out/$$fault.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^check_lef: FAIL' $$out/$$fault.log; then \
	    echo "check-views-faults: $$fault caught: $$(grep -m1 '^check_lef: ' $$out/$$fault.log)"; \
	  else echo "check-views-faults: $$fault NOT caught"; status=1; fi; \
	done; \
	CHECK_DIR=$$out CHECK_LIB=$(VIEWS_DIR)/$(TOP)_ss.lib $(PNR) scripts/check_liberty_faults.tcl > $$out/liberty_faults.log 2>&1 \
	  || { tail -5 $$out/liberty_faults.log; exit 1; }; \
	for fault in ss:ss_scaled ff:ff_mixed; do \
	  corner=$${fault%%:*}; name=$${fault#*:}; dir=$$out/liberty_$$name; mkdir -p $$dir; \
	  ( $(call liberty_check,$$dir,$$corner,$$out/$$name.lib); exit $$status ) > /dev/null; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q '^check_liberty: FAIL' $$dir/model.log; then \
	    echo "check-views-faults: $$name caught: $$(grep '^check_liberty: FAIL' $$dir/model.log | cut -c1-160)"; \
	  else echo "check-views-faults: $$name NOT caught"; status=1; fi; \
	done; \
	exit $$status

# LEAST PERIOD OF THE MODELS
# The model step (MODEL_WRITER, by default flow/handoff_model.tcl) on a small case of its own,
# tests/cases/model_period: a full adder whose carry-to-sum arc (CON to SN), which write_timing_model's
# input checks leave out, sets the least period of its clock. At each corner the step must write a model,
# and scripts/check_model_period.tcl must find its minimum_period equal, within 0.02 ps, to the worst least
# period with the arcs over the clock slews of the model's tables, the arcs moving it by at least 1 ps, and
# every other line the tool's own; three damaged copies of each model (its minimum_period 10 ps short, and
# 10 ps long, and one check table's first figure 999 ps) must fail that check with its FAIL line. The case's database is linked from the netlist on the
# kit's LEF, unplaced; its parasitics and constraints are the case's own files.
MODEL_WRITER ?= flow/handoff_model.tcl
MODEL_PERIOD_CASE := tests/cases/model_period
MODEL_PERIOD_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))/tests/model_period
MODEL_PERIOD_TOP := model_period_case

.PHONY: check-model-period

check-model-period: $(KIT)/.done $(HANDOFF) scripts/check_model_period.tcl \
                    $(wildcard $(MODEL_PERIOD_CASE)/*)
	@dir=$(MODEL_PERIOD_DIR); case=$(MODEL_PERIOD_CASE); rm -rf $$dir; \
	mkdir -p $$dir/final $$dir/views/work $$dir/faults; \
	[ -f $(MODEL_WRITER) ] || { echo "check-model-period: no model writer $(MODEL_WRITER)"; exit 1; }; \
	cp $$case/$(MODEL_PERIOD_TOP).spef $$dir/final/ && cp $$case/$(MODEL_PERIOD_TOP).sdc $$dir/views/work/view_func.sdc \
	  || { echo "check-model-period: FAIL, the case's files are missing"; exit 1; }; \
	CASE_DIR=$$case CASE_DB=$$dir/8_eco.odb $(PNR) $$case/make_db.tcl > $$dir/make_db.log 2>&1 \
	  || { tail -5 $$dir/make_db.log; echo "check-model-period: FAIL, no database of the case"; exit 1; }; \
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  export TOP=$(MODEL_PERIOD_TOP) FLOW_DIR=$$dir VIEWS_DIR=$$dir/views VIEW_CORNER=$$corner; \
	  lib=$$dir/views/$(MODEL_PERIOD_TOP)_$$corner.lib; written=$$dir/views/work/$(MODEL_PERIOD_TOP)_$$corner.written.lib; \
	  $(PNR) $(MODEL_WRITER) > $$dir/model_$$corner.log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] || [ ! -f $$lib ]; then \
	    echo "check-model-period: FAIL $$corner: $(MODEL_WRITER) wrote no model (exit $$result):"; \
	    grep -m1 '^Error' $$dir/model_$$corner.log || tail -3 $$dir/model_$$corner.log; \
	    status=1; continue; fi; \
	  grep -h 'handoff_model: the arcs between outputs move' $$dir/model_$$corner.log; \
	  CHECK_LIB=$$lib CHECK_WRITTEN=$$written CHECK_SDC=$$dir/views/work/view_func.sdc \
	    $(PNR) scripts/check_model_period.tcl > $$dir/check_$$corner.log 2>&1 || status=1; \
	  grep '^check_model_period:' $$dir/check_$$corner.log || { tail -3 $$dir/check_$$corner.log; status=1; }; \
	  for name in short long table; do \
	    copy=$$dir/faults/$${name}_$$corner.lib; \
	    case $$name in \
	      short) shift_ps=-10;; long) shift_ps=10;; table) shift_ps=0;; \
	    esac; \
	    awk -v shift=$$shift_ps -v table=$$( [ $$name = table ] && echo 1 || echo 0 ) \
	      '/timing_type : minimum_period;/{p=1} \
	      p&&/values\("/{match($$0, /"[0-9.]+"/); v=substr($$0, RSTART+1, RLENGTH-2); \
	      $$0=substr($$0, 1, RSTART-1) sprintf("\"%.5f\"", v+shift) substr($$0, RSTART+RLENGTH)} \
	      /^[ \t]*}[ \t]*$$/&&p&&++closed==2{p=0; closed=0} \
	      table&&!done&&/^ "[-0-9.]+,/{sub(/^ "[-0-9.]+,/, " \"999,"); done=1} {print}' $$lib > $$copy; \
	    if cmp -s $$lib $$copy; then echo "check-model-period: $$corner $$name: the copy is not damaged"; status=1; continue; fi; \
	    CHECK_LIB=$$copy CHECK_WRITTEN=$$written CHECK_SDC=$$dir/views/work/view_func.sdc \
	      $(PNR) scripts/check_model_period.tcl > $$dir/faults/$${name}_$$corner.log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] && grep -q '^check_model_period: FAIL' $$dir/faults/$${name}_$$corner.log; then \
	      echo "check-model-period: $$corner $$name caught: $$(grep -m1 '^check_model_period: ' $$dir/faults/$${name}_$$corner.log | cut -c1-300)"; \
	    else echo "check-model-period: $$corner $$name NOT caught"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-model-period: PASS, $(MODEL_WRITER) on $(MODEL_PERIOD_CASE) at $(VIEW_CORNERS)"; \
	else echo "check-model-period: FAIL, $(MODEL_WRITER) on $(MODEL_PERIOD_CASE)"; fi; \
	exit $$status

# CROSSINGS AT THE ALLOWANCE
# The integration notes let cfg_clk reach its pin up to 20 ps early or late against core_clk, which the
# crossings between the two clocks pay from their hold, one direction or the other. The figure judged is each
# view session's "handoff crossing" hold line (flow/handoff_latency.tcl): the worst hold slack from core_clk to
# cfg_clk and from cfg_clk to core_clk, on the final layout and its extraction, under the mode's own
# constraints with their 10 ps hold uncertainty, so the 20 ps stand on top of it. It is read at FF, where hold
# is least (SS and TT leave more on every layout so far), in both modes, since the notes' rule holds whoever
# drives the clocks. The flow repairs these paths to 30 ps of hold uncertainty (constraints/flow.sdc).
# CROSSINGS_LOG_DIR points the check at another folder of views_MODE_CORNER.log, which is read as it stands;
# by default it reads $(LOG_DIR) and the view sessions are remade first where out of date.
# 'make check-crossings-faults' shows the check failing on damaged copies of those logs.
CROSSING_HOLD_LIMIT := 20
CROSSING_CORNERS := ff
CROSSINGS_LOG_DIR ?= $(LOG_DIR)
CROSSING_SESSIONS := $(if $(filter $(LOG_DIR),$(CROSSINGS_LOG_DIR)),\
                       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CROSSING_CORNERS),$(VIEWS_WORK)/$(mode)_$(corner).sdc)))
check_crossings = $(PYTHON) scripts/check_crossings.py --logs $(1) --modes "$(VIEW_MODES)" \
                  --corners "$(CROSSING_CORNERS)" --limit $(CROSSING_HOLD_LIMIT)

.PHONY: check-crossings check-crossings-faults

check-crossings: $(CROSSING_SESSIONS) scripts/check_crossings.py
	@$(call check_crossings,$(CROSSINGS_LOG_DIR))

# Each fault is a copy of the logs with one damage, and must fail with its own line: a hold slack under the
# limit (19.9 ps), a direction left out, a log missing, a slack the check cannot read, and a line of another
# corner. The copy as it stands is checked first, for comparison only.
CROSSING_FAULTS_DIR := $(VIEWS_DIR)/faults/crossings
CROSSING_FAULTS := slack_under_limit direction_missing log_missing slack_unparsed corner_mismatch

check-crossings-faults: $(CROSSING_SESSIONS) scripts/check_crossings.py
	@src=$(CROSSINGS_LOG_DIR); out=$(CROSSING_FAULTS_DIR); rm -rf $$out; status=0; \
	first=$(firstword $(VIEW_MODES)); last=$(lastword $(VIEW_MODES)); corner=$(firstword $(CROSSING_CORNERS)); \
	for fault in as_read $(CROSSING_FAULTS); do \
	  mkdir -p $$out/$$fault; \
	  for mode in $(VIEW_MODES); do for c in $(CROSSING_CORNERS); do \
	    [ -f $$src/views_$${mode}_$$c.log ] || { echo "check-crossings-faults: no $$src/views_$${mode}_$$c.log"; exit 1; }; \
	    cp $$src/views_$${mode}_$$c.log $$out/$$fault/; \
	  done; done; \
	  log=$$out/$$fault/views_$${first}_$$corner.log; other=$$out/$$fault/views_$${last}_$$corner.log; \
	  case $$fault in \
	    slack_under_limit) sed -i 's/\(core_clk -> cfg_clk hold slack \)[-0-9.]* ps$$/\119.9 ps/' $$log; \
	      expect="$$first $$corner core_clk -> cfg_clk hold slack 19.9 ps FAIL";; \
	    direction_missing) sed -i '/cfg_clk -> core_clk hold slack/d' $$other; \
	      expect="$$last $$corner cfg_clk -> core_clk hold: FAIL, missing";; \
	    log_missing) rm $$other; expect="$$last $$corner: FAIL, no log";; \
	    slack_unparsed) sed -i 's/\(cfg_clk -> core_clk hold slack \)[-0-9.]* ps$$/\1INF ps/' $$log; \
	      expect="$$first $$corner: FAIL, unparsed line";; \
	    corner_mismatch) sed -i "s/^\(handoff crossing: $$first\) $$corner \(core_clk -> cfg_clk hold\)/\1 tt \2/" $$log; \
	      expect="$$first $$corner: FAIL, line views_$${first}_$$corner.log:[0-9]* is of $$first tt";; \
	  esac; \
	  $(call check_crossings,$$out/$$fault) > $$out/$$fault.log 2>&1; result=$$?; \
	  if [ $$fault = as_read ]; then \
	    echo "check-crossings-faults: as read (exit $$result): $$(tail -1 $$out/$$fault.log)"; continue; fi; \
	  if cmp -s $$src/views_$${first}_$$corner.log $$out/$$fault/views_$${first}_$$corner.log \
	     && cmp -s $$src/views_$${last}_$$corner.log $$out/$$fault/views_$${last}_$$corner.log; then \
	    echo "check-crossings-faults: $$fault: the copy is not damaged"; status=1; continue; fi; \
	  if [ $$result -ne 0 ] && grep -q "^check_crossings: $$expect" $$out/$$fault.log; then \
	    echo "check-crossings-faults: $$fault caught: $$(grep -m1 "^check_crossings: $$expect" $$out/$$fault.log)"; \
	  else echo "check-crossings-faults: $$fault NOT caught (exit $$result)"; status=1; fi; \
	done; \
	exit $$status

# PINS
# flow/pins.csv, the pin table that flow/pins.tcl places every signal pin from, is written by
# scripts/pin_table.py from a hand-off LEF (PIN_LEF, with PIN_SOURCE saying where it came from). check-pins
# writes the same table from the built views' LEF and fails unless its rows equal the committed table's.
PIN_LEF ?= $(VIEWS_DIR)/$(TOP).lef
PIN_SOURCE ?= $(PIN_LEF)
.PHONY: pin-table check-pins
pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_LEF) "$(PIN_SOURCE)" > flow/pins.csv.new
	mv flow/pins.csv.new flow/pins.csv

check-pins: $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(LOG_DIR)
	@$(PYTHON) scripts/pin_table.py $(VIEWS_DIR)/$(TOP).lef built > $(LOG_DIR)/pins_built.csv
	@grep -v '^#' flow/pins.csv > $(LOG_DIR)/pins_committed_rows.csv
	@grep -v '^#' $(LOG_DIR)/pins_built.csv > $(LOG_DIR)/pins_built_rows.csv
	@if diff $(LOG_DIR)/pins_committed_rows.csv $(LOG_DIR)/pins_built_rows.csv > $(LOG_DIR)/pins_diff.txt; then \
	  echo "check-pins: PASS, $$(grep -v -c -e '^#' -e '^name,' flow/pins.csv) pins of $(VIEWS_DIR)/$(TOP).lef equal flow/pins.csv"; \
	else echo "check-pins: FAIL, $$(grep -c '^[<>]' $(LOG_DIR)/pins_diff.txt) lines differ ($(LOG_DIR)/pins_diff.txt)"; exit 1; fi

endif
