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

endif
