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

# Timing with the flops' clear-to-output arcs on (the reset assertion): OpenROAD's OpenSTA, since laypnr has no
# switch for them
RESET_STA = openroad -exit -no_splash -threads $(THREADS)

# Pictures: OpenROAD itself, headless
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version; openroad -version; verilator --version; sta -version

# Two-state simulation, as sign-off runs the bench: Verilator, compiled to a binary
SIM2 = verilator --binary --timing --timescale 1ns/1ps

# Four-state simulation: poppy
SIM4 = poppy sim

# Sign-off: the machine's signoff command
SIGNOFF = signoff

# Picture scaling: ImageMagick
IMAGE_SCALE = magick

# Protocol models: Rumur, whose C output the system compiler builds
MODEL_CHECKER = rumur
MODEL_CC = cc

# Scan flush: Verilator for the gate-level shift simulation, Yosys to write the cell models from Liberty, and
# Python for the chain trace
SCAN_SIM = verilator
SCAN_CELL_MODELS = yosys -q
SCAN_PYTHON = python3

# Scripts in Python: the system's Python 3 with NumPy
PYTHON = python3
