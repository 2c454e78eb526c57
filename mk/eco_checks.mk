# RELEASE 1.4: THE ECO'S OWN CHECKS
# The ECO starts from a rebuild of release 1.3 (ECO_START_DIR, the flow directory whose final files the ECO
# reads) and writes its layout under ECO_DIR. Each check has a -faults target that builds a bad input under
# build/ at run time and passes only if the check fails on it as it should.
#   eco-start-digest         writes the committed digests ECO_START_DIGEST of release 1.3's final netlist, DEF
#                            and GDS (dates of the GDS set to zero) from the release build ECO_RELEASE_FINAL
#   eco-start-check          the start's final netlist, DEF and GDS against those digests
#   eco-start-check-faults   the same on a copy of the start whose DEF has one cell moved by one site
#   eco-check-supply         the supply nets (found by signal type) of the ECO's final DEF against the start's:
#                            ports, special wires and vias on every layer, regular wiring, via definitions and
#                            every instance's supply pins, equal line for line
#   eco-check-supply-faults  the start against itself (must pass), against a copy with one VDD V5 via moved
#                            by one M5 track and against one with a regular wire added to VSS (each must
#                            fail on that change alone)
#   eco-check-spares         the used spares of ECO_SPARES_USED against the ECO's final DEF and database, every
#                            other spare to the release 1.3 rules (scripts/check_spares.tcl, CHECK_SPARES_USED)
#   eco-check-spares-faults  a test list (tests/cases/eco_spares_used.csv) and a test layout made from the
#                            start's DEF to match it: passes; a listed pin on another net, a pin left off
#                            the list, a used pin left on its tie and an unlisted spare's input cut from its
#                            tie must each fail, and so must a used flop whose scan enable is moved
#   eco-check-nets           the ECO's final DEF against the start's: only NETS differs, and in it exactly the
#                            nets that the ECO stage lists as routed
#   eco-check-nets-faults    a copy of the ECO's DEF with one unrouted net's wire moved must fail on that net
# This file is read ahead of the Makefile's own variables, so prerequisites that name them are expanded a
# second time.
.SECONDEXPANSION:

ECO_START_DIR ?= build/flow
ECO_DIR ?= build/eco
ECO_CHECKS_DIR ?= build/eco_checks
ECO_START_DIGEST := eco/start_1_3.sha256
ECO_RELEASE_FINAL ?= /var/cache/rel13_build/flow/final
ECO_RELEASE_LABEL ?= the clean-checkout build of release 1.3 (commit 855dbd5, THREADS=8 ROUTE_THREADS=8)

.PHONY: eco-start-digest eco-start-check eco-start-check-faults eco-check-supply eco-check-supply-faults \
        eco-check-spares eco-check-spares-faults

# START
eco-start-digest:
	$(PYTHON) scripts/eco_start_digest.py write $(ECO_START_DIGEST) $(ECO_RELEASE_FINAL) "$(ECO_RELEASE_LABEL)"

eco-start-check:
	@$(PYTHON) scripts/eco_start_digest.py check $(ECO_START_DIGEST) $(ECO_START_DIR)/final

# The fault: the start's netlist and GDS linked, its DEF copied with the first placed cell (fillers and taps
# aside) moved one site (the step of the DEF's first ROW) to the east. The check must fail on the DEF alone.
ECO_START_FAULT = $(ECO_CHECKS_DIR)/start_moved/final
eco-start-check-faults:
	@rm -rf $(ECO_START_FAULT) && mkdir -p $(ECO_START_FAULT)
	@for file in v gds; do ln -s $(abspath $(ECO_START_DIR)/final/$(TOP).$$file) $(ECO_START_FAULT)/$(TOP).$$file; done
	@awk '/^ROW / && !step { step = $$12 } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$3 !~ /^(FILLER|TAPCELL)/ && match($$0, /\+ PLACED \( -?[0-9]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), field, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " field[4] + step " " substr($$0, RSTART + RLENGTH); moved = 1; \
	    print "eco-start-check-faults: moved " $$2 " (" $$3 ") from x " field[4] " to " field[4] + step > "/dev/stderr" } \
	  { print } END { if (!moved) exit 1 }' $(ECO_START_DIR)/final/$(TOP).def > $(ECO_START_FAULT)/$(TOP).def \
	  || { echo "eco-start-check-faults: FAIL, no placed cell in $(ECO_START_DIR)/final/$(TOP).def"; exit 1; }
	@$(PYTHON) scripts/eco_start_digest.py check $(ECO_START_DIGEST) $(ECO_START_FAULT) \
	  > $(ECO_CHECKS_DIR)/start_moved.log 2>&1; status=$$?; cat $(ECO_CHECKS_DIR)/start_moved.log; \
	if [ $$status -ne 1 ]; then echo "eco-start-check-faults: FAIL, the check exited $$status on the moved cell, not 1"; exit 1; fi; \
	if ! grep -q '^eco_start_digest: FAIL $(TOP).def differs' $(ECO_CHECKS_DIR)/start_moved.log \
	  || [ $$(grep -c '^eco_start_digest: FAIL $(TOP)\.' $(ECO_CHECKS_DIR)/start_moved.log) -ne 1 ]; then \
	  echo "eco-start-check-faults: FAIL, the check did not fail on the DEF alone"; exit 1; fi; \
	echo "eco-start-check-faults: PASS, the check fails on the DEF with one cell moved, and on it alone"

# SUPPLY SHAPES
# $(call eco_supply,NAME,START_DEF,ECO_DEF): dumps of both layouts (scripts/supply_shapes.tcl) and their
# comparison; the log is $(ECO_CHECKS_DIR)/supply_NAME.log, the exit status that of scripts/compare_supply.py
ECO_SUPPLY_START_DEF = $(ECO_START_DIR)/final/$(TOP).def
ECO_SUPPLY_DEF = $(ECO_DIR)/final/$(TOP).def
ECO_SUPPLY_SHOWN ?= 200
define eco_supply
mkdir -p $(ECO_CHECKS_DIR); \
for side in start:$(2) eco:$(3); do \
  KIT=$(KIT) SUPPLY_DEF=$${side#*:} SUPPLY_DUMP=$(ECO_CHECKS_DIR)/supply_$(1)_$${side%%:*}.txt $(PNR) scripts/supply_shapes.tcl \
    > $(ECO_CHECKS_DIR)/supply_$(1)_$${side%%:*}.log 2>&1; code=$$?; \
  grep '^supply_shapes:' $(ECO_CHECKS_DIR)/supply_$(1)_$${side%%:*}.log \
    || tail -5 $(ECO_CHECKS_DIR)/supply_$(1)_$${side%%:*}.log; \
  [ $$code -eq 0 ] || { echo "eco-check-supply: FAIL, no dump of $${side#*:} (exit $$code)"; exit 2; }; \
done; \
$(PYTHON) scripts/compare_supply.py $(ECO_CHECKS_DIR)/supply_$(1)_start.txt $(ECO_CHECKS_DIR)/supply_$(1)_eco.txt \
  > $(ECO_CHECKS_DIR)/supply_$(1).log 2>&1; code=$$?; \
awk -v shown=$(ECO_SUPPLY_SHOWN) '/^compare_supply: [-+] / && ++n > shown { next } { print }' $(ECO_CHECKS_DIR)/supply_$(1).log; \
[ $$code -le 1 ] || code=2
endef

eco-check-supply:
	@$(call eco_supply,check,$(ECO_SUPPLY_START_DEF),$(ECO_SUPPLY_DEF)); \
	[ $$code -eq 0 ] || echo "eco-check-supply: FAIL (every difference in $(ECO_CHECKS_DIR)/supply_check.log)"; exit $$code

# The fault: a copy of the start's DEF with the first VDD via5_6 via (V5) moved by one M5 track (the step of the
# DEF's vertical M5 tracks) to the east. The start against itself must pass; against the copy, the check must
# fail with exactly that via missing and the moved one extra. A second copy has a regular wire on M3 with a
# VIA34 added to the ground net (a NETS entry): the check must fail on that wire and via (and the via's
# definition, now used) alone.
ECO_SUPPLY_FAULT = $(ECO_CHECKS_DIR)/supply_moved_via.def
ECO_SUPPLY_WIRE_FAULT = $(ECO_CHECKS_DIR)/supply_added_wire.def
eco-check-supply-faults:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_supply,self,$(ECO_SUPPLY_START_DEF),$(ECO_SUPPLY_START_DEF)); \
	[ $$code -eq 0 ] || { echo "eco-check-supply-faults: FAIL, the start against itself did not pass (exit $$code)"; exit 1; }
	@awk '/^TRACKS X .* LAYER M5 ;/ { step = $$7 } \
	  /^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
	  special && /^    - / { net = $$2 } \
	  special && net == "VDD" && !moved && step && match($$0, /\( -?[0-9]+ -?[0-9]+ \) via5_6_[0-9_]+/) { \
	    split(substr($$0, RSTART, RLENGTH), field, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " field[2] + step " " field[3] " ) " field[5] substr($$0, RSTART + RLENGTH); moved = 1; \
	    print "eco-check-supply-faults: VDD " field[5] " at (" field[2] ", " field[3] ") moved " step " to x " field[2] + step > "/dev/stderr" } \
	  { print } END { if (!moved) exit 1 }' $(ECO_SUPPLY_START_DEF) > $(ECO_SUPPLY_FAULT) \
	  || { echo "eco-check-supply-faults: FAIL, no VDD via5_6 via or no M5 tracks in $(ECO_SUPPLY_START_DEF)"; exit 1; }
	@$(call eco_supply,moved,$(ECO_SUPPLY_START_DEF),$(ECO_SUPPLY_FAULT)); \
	if [ $$code -ne 1 ]; then echo "eco-check-supply-faults: FAIL, the check exited $$code on the moved via, not 1"; exit 1; fi; \
	log=$(ECO_CHECKS_DIR)/supply_moved.log; \
	if [ $$(grep -c '^compare_supply: - svia VDD V5 ' $$log) -ne 1 ] || [ $$(grep -c '^compare_supply: + svia VDD V5 ' $$log) -ne 1 ] \
	  || [ $$(grep -c '^compare_supply: [-+] ' $$log) -ne 2 ]; then \
	  echo "eco-check-supply-faults: FAIL, the check did not fail on the moved VDD V5 via alone"; exit 1; fi; \
	echo "eco-check-supply-faults: the check fails on the moved VDD V5 via alone"
	@awk '/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
	  special && /^    - .*\+ USE GROUND/ && !ground { ground = $$2 } \
	  /^NETS / && ground { print; print "    - " ground " + USE GROUND"; \
	    print "      + ROUTED M3 ( 10008 10008 ) ( 10008 12000 ) VIA34 ;"; added = 1; \
	    print "eco-check-supply-faults: a regular wire on M3 and a VIA34 added to " ground > "/dev/stderr"; next } \
	  { print } END { if (!added) exit 1 }' $(ECO_SUPPLY_START_DEF) > $(ECO_SUPPLY_WIRE_FAULT) \
	  || { echo "eco-check-supply-faults: FAIL, no ground net or no NETS in $(ECO_SUPPLY_START_DEF)"; exit 1; }
	@$(call eco_supply,wired,$(ECO_SUPPLY_START_DEF),$(ECO_SUPPLY_WIRE_FAULT)); \
	if [ $$code -ne 1 ]; then echo "eco-check-supply-faults: FAIL, the check exited $$code on the added wire, not 1"; exit 1; fi; \
	log=$(ECO_CHECKS_DIR)/supply_wired.log; \
	if [ $$(grep -c '^compare_supply: + wire VSS M3 ' $$log) -ne 1 ] || [ $$(grep -c '^compare_supply: + via VSS V3 VIA34 ' $$log) -ne 1 ] \
	  || [ $$(grep -c '^compare_supply: - ' $$log) -ne 0 ] \
	  || [ $$(grep '^compare_supply: + ' $$log | grep -v -c '^compare_supply: + viadef VIA34 ') -ne 2 ]; then \
	  echo "eco-check-supply-faults: FAIL, the check did not fail on the added VSS wire and via alone"; exit 1; fi; \
	echo "eco-check-supply-faults: PASS, the start equals itself; the check fails on the moved VDD V5 via alone and on the added VSS wire alone"

# ECO SPARES
# The used spares of ECO_SPARES_USED (written by the ECO stage) against the ECO's final DEF and its database
# (which alone carries dont_touch); every spare not in the list to the release 1.3 rules. Both must pass.
ECO_SPARES_USED ?= eco/spares_used.csv
ECO_SPARES_DEF ?= $(ECO_DIR)/final/$(TOP).def
ECO_SPARES_DB ?= $(ECO_DIR)/8_eco.odb
ECO_SPARES_FLOP_USED := tests/cases/eco_spares_used_flop_se.csv
# $(call eco_spares,LOG,LAYOUT,USED): scripts/check_spares.tcl with CHECK_SPARES_USED; LAYOUT is
# CHECK_DEF=file or CHECK_DB=file; the exit status is left in code
define eco_spares
mkdir -p $(ECO_CHECKS_DIR); \
env KIT=$(KIT) $(2) SPARE_TABLE=$(SPARE_TABLE) CHECK_SPARES_USED=$(3) $(PNR) scripts/check_spares.tcl \
  > $(ECO_CHECKS_DIR)/$(1).log 2>&1; code=$$?; \
grep '^check_spares:' $(ECO_CHECKS_DIR)/$(1).log || tail -5 $(ECO_CHECKS_DIR)/$(1).log; \
if [ $$code -eq 0 ] && ! grep -q '^check_spares: PASS$$' $(ECO_CHECKS_DIR)/$(1).log; then \
  echo "check_spares: FAIL, no PASS line (exit 0)"; code=2; fi
endef

eco-check-spares:
	@status=0; \
	$(call eco_spares,spares_eco_def,CHECK_DEF=$(ECO_SPARES_DEF),$(ECO_SPARES_USED)); [ $$code -eq 0 ] || status=1; \
	$(call eco_spares,spares_eco_db,CHECK_DB=$(ECO_SPARES_DB),$(ECO_SPARES_USED)); [ $$code -eq 0 ] || status=1; \
	exit $$status

# The cases: the test list tests/cases/eco_spares_used.csv on a copy of the start's DEF made to agree with it
# (scripts/eco_spares_test_layout.tcl: spare_0_nand2_1's inputs moved from its tie to two nets beside it, its
# output on a new net) must pass. Copies of the list with the first pin's net replaced by the second pin's, and
# with the last row left off, must each fail on that pin alone; a list and layout with the second pin left on
# the group's TIELO must fail on that tie driving a used spare alone; a copy of the test layout with an unlisted
# spare's input (ECO_SPARES_CUT) cut from its tie must fail on that input alone. The start with the list of no
# used spares (tests/cases/eco_spares_none.csv) must pass as its DEF and as its database.
ECO_SPARES_TEST_USED := tests/cases/eco_spares_used.csv
ECO_SPARES_NONE_USED := tests/cases/eco_spares_none.csv
ECO_SPARES_CUT := spare_0_nand2_0 A
ECO_SPARES_TEST_DEF = $(ECO_CHECKS_DIR)/spares_test.def
eco-check-spares-faults:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_spares,spares_none_def,CHECK_DEF=$(ECO_START_DIR)/final/$(TOP).def,$(ECO_SPARES_NONE_USED)); \
	[ $$code -eq 0 ] || { echo "eco-check-spares-faults: FAIL, the start's DEF with no used spare did not pass"; exit 1; }
	@$(call eco_spares,spares_none_db,CHECK_DB=$(ECO_START_DIR)/8_eco.odb,$(ECO_SPARES_NONE_USED)); \
	[ $$code -eq 0 ] || { echo "eco-check-spares-faults: FAIL, the start's database with no used spare did not pass"; exit 1; }
	@KIT=$(KIT) TEST_DEF=$(ECO_START_DIR)/final/$(TOP).def TEST_USED=$(ECO_SPARES_TEST_USED) TEST_OUT=$(ECO_SPARES_TEST_DEF) \
	  $(PNR) scripts/eco_spares_test_layout.tcl > $(ECO_CHECKS_DIR)/spares_test_layout.log 2>&1; code=$$?; \
	grep '^eco_spares_test_layout:' $(ECO_CHECKS_DIR)/spares_test_layout.log || tail -5 $(ECO_CHECKS_DIR)/spares_test_layout.log; \
	[ $$code -eq 0 ] || { echo "eco-check-spares-faults: FAIL, no test layout"; exit 1; }
	@$(call eco_spares,spares_test,CHECK_DEF=$(ECO_SPARES_TEST_DEF),$(ECO_SPARES_TEST_USED)); \
	[ $$code -eq 0 ] || { echo "eco-check-spares-faults: FAIL, the test layout with its own list did not pass"; exit 1; }; \
	echo "eco-check-spares-faults: the test layout passes with its list"
	@awk -F, 'BEGIN { OFS = "," } /^#/ || /^instance,/ { print; next } \
	  { row[++rows] = $$0 } END { if (rows < 2) exit 1; split(row[1], first, ","); split(row[2], second, ","); \
	    first[4] = second[4]; row[1] = first[1] "," first[2] "," first[3] "," first[4]; \
	    for (n = 1; n <= rows; n++) print row[n]; \
	    print "eco-check-spares-faults: " first[1] "/" first[3] " listed on net " second[4] > "/dev/stderr" }' \
	  $(ECO_SPARES_TEST_USED) > $(ECO_CHECKS_DIR)/spares_wrong_net.csv 2> $(ECO_CHECKS_DIR)/spares_wrong_net.txt \
	  || { echo "eco-check-spares-faults: FAIL, fewer than two rows in $(ECO_SPARES_TEST_USED)"; exit 1; }; \
	cat $(ECO_CHECKS_DIR)/spares_wrong_net.txt; \
	pin=$$(sed -n 's/^eco-check-spares-faults: \([^ ]*\) listed on net .*/\1/p' $(ECO_CHECKS_DIR)/spares_wrong_net.txt); \
	$(call eco_spares,spares_wrong_net,CHECK_DEF=$(ECO_SPARES_TEST_DEF),$(ECO_CHECKS_DIR)/spares_wrong_net.csv); \
	log=$(ECO_CHECKS_DIR)/spares_wrong_net.log; \
	if [ $$code -ne 1 ]; then echo "eco-check-spares-faults: FAIL, the check exited $$code on the wrong net, not 1"; exit 1; fi; \
	if ! grep -q "^check_spares: FAIL $$pin: on net " $$log || [ $$(grep -c '^check_spares: FAIL [^,]' $$log) -ne 1 ]; then \
	  echo "eco-check-spares-faults: FAIL, the check did not fail on $$pin alone"; exit 1; fi; \
	echo "eco-check-spares-faults: the check fails on $$pin, on another net than listed, alone"
	@last=$$(grep -v -e '^#' -e '^instance,' $(ECO_SPARES_TEST_USED) | tail -1 | cut -d, -f1,3 | tr , /); \
	sed '$$d' $(ECO_SPARES_TEST_USED) > $(ECO_CHECKS_DIR)/spares_left_off.csv; \
	echo "eco-check-spares-faults: $$last left off the list in $(ECO_CHECKS_DIR)/spares_left_off.csv"; \
	$(call eco_spares,spares_left_off,CHECK_DEF=$(ECO_SPARES_TEST_DEF),$(ECO_CHECKS_DIR)/spares_left_off.csv); \
	log=$(ECO_CHECKS_DIR)/spares_left_off.log; \
	if [ $$code -ne 1 ]; then echo "eco-check-spares-faults: FAIL, the check exited $$code on the pin left off, not 1"; exit 1; fi; \
	if ! grep -q "^check_spares: FAIL $$last: on net .*, not in " $$log || [ $$(grep -c '^check_spares: FAIL [^,]' $$log) -ne 1 ]; then \
	  echo "eco-check-spares-faults: FAIL, the check did not fail on $$last alone"; exit 1; fi; \
	echo "eco-check-spares-faults: the check fails on $$last, left off the list, alone"
	@sed 's/^\(spare_0_nand2_1,[^,]*,B,\).*/\1spare_0_lo/' $(ECO_SPARES_TEST_USED) > $(ECO_CHECKS_DIR)/spares_tied.csv; \
	grep -q '^spare_0_nand2_1,[^,]*,B,spare_0_lo$$' $(ECO_CHECKS_DIR)/spares_tied.csv \
	  || { echo "eco-check-spares-faults: FAIL, no row spare_0_nand2_1 B in $(ECO_SPARES_TEST_USED)"; exit 1; }; \
	KIT=$(KIT) TEST_DEF=$(ECO_START_DIR)/final/$(TOP).def TEST_USED=$(ECO_CHECKS_DIR)/spares_tied.csv \
	  TEST_OUT=$(ECO_CHECKS_DIR)/spares_tied.def $(PNR) scripts/eco_spares_test_layout.tcl \
	  > $(ECO_CHECKS_DIR)/spares_tied_layout.log 2>&1 || { tail -5 $(ECO_CHECKS_DIR)/spares_tied_layout.log; exit 1; }; \
	echo "eco-check-spares-faults: a list and a layout with spare_0_nand2_1/B left on its tie spare_0_lo"; \
	$(call eco_spares,spares_tied,CHECK_DEF=$(ECO_CHECKS_DIR)/spares_tied.def,$(ECO_CHECKS_DIR)/spares_tied.csv); \
	log=$(ECO_CHECKS_DIR)/spares_tied.log; \
	if [ $$code -ne 1 ]; then echo "eco-check-spares-faults: FAIL, the check exited $$code on the tied pin, not 1"; exit 1; fi; \
	if ! grep -q '^check_spares: FAIL spare_0_tielo: drives spare_0_nand2_1/B, a used spare$$' $$log \
	  || [ $$(grep -c '^check_spares: FAIL [^,]' $$log) -ne 1 ]; then \
	  echo "eco-check-spares-faults: FAIL, the check did not fail on the tie driving spare_0_nand2_1/B alone"; exit 1; fi; \
	echo "eco-check-spares-faults: the check fails on the tie driving the used spare_0_nand2_1/B alone"
	@set -- $(ECO_SPARES_CUT); \
	if grep -q "^$$1," $(ECO_SPARES_TEST_USED); then echo "eco-check-spares-faults: FAIL, $$1 is in the test list"; exit 1; fi; \
	grep -q "( $$1 $$2 )" $(ECO_SPARES_TEST_DEF) || { echo "eco-check-spares-faults: FAIL, no pin '$$1 $$2' in $(ECO_SPARES_TEST_DEF)"; exit 1; }; \
	sed "0,/( $$1 $$2 )/s/( $$1 $$2 ) *//" $(ECO_SPARES_TEST_DEF) > $(ECO_CHECKS_DIR)/spares_cut.def; \
	if cmp -s $(ECO_SPARES_TEST_DEF) $(ECO_CHECKS_DIR)/spares_cut.def; then echo "eco-check-spares-faults: FAIL, the copy is not cut"; exit 1; fi; \
	echo "eco-check-spares-faults: $(ECO_SPARES_TEST_DEF) copied to $(ECO_CHECKS_DIR)/spares_cut.def with $$1/$$2 cut from its net"; \
	$(call eco_spares,spares_cut,CHECK_DEF=$(ECO_CHECKS_DIR)/spares_cut.def,$(ECO_SPARES_TEST_USED)); \
	log=$(ECO_CHECKS_DIR)/spares_cut.log; \
	if [ $$code -ne 1 ]; then echo "eco-check-spares-faults: FAIL, the check exited $$code on the cut input, not 1"; exit 1; fi; \
	if ! grep -q "^check_spares: FAIL $$1/$$2: driven by nothing" $$log || [ $$(grep -c '^check_spares: FAIL [^,]' $$log) -ne 1 ]; then \
	  echo "eco-check-spares-faults: FAIL, the check did not fail on $$1/$$2 alone"; exit 1; fi; \
	echo "eco-check-spares-faults: the check fails on $$1/$$2, cut from its tie, alone"
	@KIT=$(KIT) TEST_DEF=$(ECO_START_DIR)/final/$(TOP).def TEST_USED=$(ECO_SPARES_FLOP_USED) \
	  TEST_OUT=$(ECO_CHECKS_DIR)/spares_flop_se.def $(PNR) scripts/eco_spares_test_layout.tcl \
	  > $(ECO_CHECKS_DIR)/spares_flop_se_layout.log 2>&1 || { tail -5 $(ECO_CHECKS_DIR)/spares_flop_se_layout.log; exit 1; }; \
	echo "eco-check-spares-faults: a list and a layout with the used spare_0_sdfh_1's SE moved off the scan enable"; \
	$(call eco_spares,spares_flop_se,CHECK_DEF=$(ECO_CHECKS_DIR)/spares_flop_se.def,$(ECO_SPARES_FLOP_USED)); \
	log=$(ECO_CHECKS_DIR)/spares_flop_se.log; \
	if [ $$code -ne 1 ]; then echo "eco-check-spares-faults: FAIL, the check exited $$code on the moved SE, not 1"; exit 1; fi; \
	if ! grep -q '^check_spares: FAIL spare_0_sdfh_1: SE from .*, not from scan_en$$' $$log \
	  || [ $$(grep -c '^check_spares: FAIL [^,]' $$log) -ne 1 ]; then \
	  echo "eco-check-spares-faults: FAIL, the check did not fail on spare_0_sdfh_1's SE alone"; exit 1; fi; \
	echo "eco-check-spares-faults: PASS, the start passes with no used spare, the test layout with its list; the check fails on a listed pin on another net alone, on a pin left off the list alone, on a tie driving a used spare alone, on an unlisted spare's input cut from its tie alone and on a used flop's scan enable moved alone"

# NETS THAT THE ECO ROUTED
# The ECO's final DEF against the start's (scripts/check_eco_nets.py): every section but NETS equal line for
# line, and the nets that differ exactly those that the ECO stage lists as routed ($(ECO_DIR)/reports/
# routed_nets.txt), so that the router moved no other net. The fault: a copy of the ECO's DEF in which the
# first wire of the first net that the ECO did not route is moved by one database unit; the check must fail
# on that net alone.
ECO_NETS_ROUTED = $(ECO_DIR)/reports/routed_nets.txt
ECO_NETS_FAULT = $(ECO_CHECKS_DIR)/nets_moved.def

.PHONY: eco-check-nets eco-check-nets-faults

eco-check-nets:
	@$(PYTHON) scripts/check_eco_nets.py $(ECO_START_DIR)/final/$(TOP).def $(ECO_DIR)/final/$(TOP).def $(ECO_NETS_ROUTED)

eco-check-nets-faults:
	@mkdir -p $(ECO_CHECKS_DIR)
	@awk 'FNR == NR { routed[$$1] = 1; next } \
	  /^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && /^    - / { name = $$2; gsub(/\\/, "", name) } \
	  inside && !moved && name != "" && !(name in routed) && match($$0, /\+ ROUTED [A-Z0-9]+ \( -?[0-9]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), field, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ ROUTED " field[3] " ( " field[5] + 1 " " substr($$0, RSTART + RLENGTH); \
	    moved = name } \
	  { print } END { if (moved == "") exit 1; print moved > "$(ECO_NETS_FAULT).net" }' \
	  $(ECO_NETS_ROUTED) $(ECO_DIR)/final/$(TOP).def > $(ECO_NETS_FAULT) \
	  || { echo "eco-check-nets-faults: FAIL, no wire of an unrouted net in $(ECO_DIR)/final/$(TOP).def"; exit 1; }
	@net=$$(cat $(ECO_NETS_FAULT).net); echo "eco-check-nets-faults: a copy of the ECO's DEF with the first wire of $$net moved"; \
	$(PYTHON) scripts/check_eco_nets.py $(ECO_START_DIR)/final/$(TOP).def $(ECO_NETS_FAULT) $(ECO_NETS_ROUTED) \
	  > $(ECO_CHECKS_DIR)/nets_moved.log 2>&1; code=$$?; cat $(ECO_CHECKS_DIR)/nets_moved.log; \
	if [ $$code -ne 1 ]; then echo "eco-check-nets-faults: FAIL, the check exited $$code, not 1"; exit 1; fi; \
	if ! grep -q "^check_eco_nets: FAIL net $$net differs from the start but the ECO did not route it" $(ECO_CHECKS_DIR)/nets_moved.log \
	  || [ $$(grep -c '^check_eco_nets: FAIL [^,]' $(ECO_CHECKS_DIR)/nets_moved.log) -ne 1 ]; then \
	  echo "eco-check-nets-faults: FAIL, the check did not fail on $$net alone"; exit 1; fi; \
	echo "eco-check-nets-faults: PASS, the check fails on $$net, moved by one unit, alone"
