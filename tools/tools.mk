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
# MACRO_LIBS, MACRO_LEFS, BLACKBOXES and THREADS, and writes SYNTH_NETLIST, SYNTH_REPORT and SYNTH_STAT. The
# inner stages that guide the equivalence check go beside the netlist (synth.stages for synth.v).
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH = SYNTH_EFFORT=$(SYNTH_EFFORT) $(GATESYN) $(SYNTH_SCRIPT)

# LAYOUT
# One session per stage; the stage script is the last word. The repair on the routed database sources the
# tool's own settings in PNR_REPAIR_SETTINGS.
PNR_REPAIR_SETTINGS = tools/repair_settings.tcl
# The layout tool's program alone, for scripts that start it themselves.
PNR_EXE = $(LAYPNR)
PNR = PNR_REPAIR_SETTINGS=$(PNR_REPAIR_SETTINGS) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION AND EQUIVALENCE
SIM = $(POPPY) sim
SIM_FLAGS = --build-threads 2 --threads 1
# $(call simulate,TOP,FILES,PLUSARGS): build and run a testbench in the current folder.
simulate = $(SIM) $(SIM_FLAGS) --seed 1 --top $(1) $(3) $(2)
EQUIV = $(EQCHECK) --config

# tools/equiv.sh proves a layout database equal to the RTL. It reads DESIGN, DESIGN_JSON (for the clocks),
# RTL_FILES, BLACKBOXES, MACRO_LIBS, INPUT, SYNTH_NETLIST (whose stages guide the proof), SCAN_ENABLE, SCAN_OUT
# and WORK, a folder of its own.
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_CHECK = GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQUIV="$(EQUIV)" THREADS=$(EQUIV_THREADS) \
  BUDGET_S=$(EQUIV_BUDGET_S) bash tools/equiv.sh
