THREADS ?= 8

# Synthesis: gatesyn, from a Tcl script with its settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement, clock tree, timing: laypnr, which runs OpenROAD's Tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
export CTS_SKEW_OPTION = -max_skew

# Equivalence: eqcheck with its job file, on a reference that gatesyn writes from the RTL
EQUIVALENCE_CHECK = sh tools/eqcheck.sh

# Static timing on a netlist with its SPEF, and on the block's Liberty model: OpenSTA
STA = sta -no_splash -exit -threads $(THREADS)

# Pictures: OpenROAD itself, headless
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version; openroad -version; sta -version

# Four-state simulation: poppy
SIM4 = poppy sim
