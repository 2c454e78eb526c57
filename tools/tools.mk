# Tool commands for each step of the flow. The Makefile names steps, never tools.
THREADS ?= 8

# Synthesis: gatesyn, from a Tcl script with its settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement, clock tree, timing: laypnr, which runs OpenROAD's Tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Equivalence: eqcheck with a job file, and gatesyn for the reference it reads
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck --config

# Pictures: OpenROAD itself, headless
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version; openroad -version

# Four-state simulation: poppy
SIM4 = poppy sim
