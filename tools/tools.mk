# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Versions enter the stage signatures, so that a new release of a tool redoes its stages.
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# SYNTHESIS
# tools/synth.tcl takes the kit from flow/common/kit.tcl and the level from DESIGN, RTL_FILES, SYNTH_SDC,
# MACRO_LIBS, MACRO_LEFS, BLACKBOXES and THREADS, and writes SYNTH_NETLIST, SYNTH_REPORT and SYNTH_STAT.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH = SYNTH_EFFORT=$(SYNTH_EFFORT) $(GATESYN) $(SYNTH_SCRIPT)

# LAYOUT
# One session per stage; the stage script is the last word.
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION AND EQUIVALENCE
SIM = $(POPPY) sim
EQUIV = $(EQCHECK) --config
