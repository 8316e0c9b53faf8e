# ----------------------------------------------------------------------------
# tools.mk : commands and messages of the synthesis, layout and proof tools
# ----------------------------------------------------------------------------

# Programs
SYNTH_EXE := gatesyn
PNR_EXE   := $(shell command -v laypnr)

# Synthesis, from the environment: SYNTH_TOP SYNTH_RTL SYNTH_SDC
# SYNTH_SDC_DIR SYNTH_OUT SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_DONT_USE NUM_CORES
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl

# Layout: the flow's OpenROAD steps, and sessions of our own. The tree
# builder takes the design's skew bound as an option of its own.
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr CTS_TOOL_ARGS='-max_skew $$(CTS_MAX_SKEW)'
PNR_RUN       = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# Equivalence of a netlist with the RTL
EQUIV_RUN = python3 tools/equivalence.py

# Equivalence of a generic-gate netlist of one RTL with an older RTL
POWER_EQUIV_RUN = python3 tools/power_equiv.py

# Warnings of an SDC line that matches no object or does nothing
SDC_UNMATCHED := STA-0(349|351|361|363|366|471|472)
