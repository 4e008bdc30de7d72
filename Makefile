THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# STAGES
# Each stage reads the result of the one before and writes STAGE.odb. Its script is flow/LEVEL/STAGE.tcl if
# the level has one, else flow/common/STAGE.tcl. A level may list its own stages as LEVEL_STAGES, and add eco
# after finish for a repair on the routed database. Every stage runs on THREADS, since a run repeats exactly
# only at a fixed count.
STAGES = floorplan grid pins scan global stitch resize place cts route finish
DEF_STAGES = scan global place route finish eco
COMMON = flow/common/kit.tcl flow/common/open.tcl

# STREAM
# The routed DEF goes to GDS with the kit's cell layouts and the layer map of its KLayout technology.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT = $(KIT_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= /opt/eda/bin/python3
STREAM = $(PYTHON_EXE) flow/common/gds.py
KIT_RC = $(KIT_DIR)/setRC.tcl
OPENROAD ?= openroad
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
STREAM_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)

# TILE
tsc_tile_DIR = flow/tile
tsc_tile_RTL = $(sort $(wildcard rtl/tile/*.v))
tsc_tile_SDC = constraints/tsc_tile_func.sdc
tsc_tile_SHIFT_SDC = constraints/tsc_tile_shift.sdc
tsc_tile_BLACKBOXES =
tsc_tile_SYNTH_MACRO_LIBS =
tsc_tile_MACRO_LEFS =
tsc_tile_MACRO_LIBS =
tsc_tile_SHIFT_MACRO_LIBS =
tsc_tile_SCAN_CHAINS = 4
tsc_tile_LAST = finish
tsc_tile_VIEWS = ss ff tt
tsc_tile_STREAM = yes
tsc_tile_MACRO_GDS =
tsc_tile_GDS_ALLOW_EMPTY =

# TOP
# The tile is a black box in synthesis and a hardened macro in layout, through its views.
tsc_top_DIR = flow/top
tsc_top_RTL = $(sort $(wildcard rtl/top/*.v rtl/common/*.v)) rtl/tile/tsc_tile.v
tsc_top_SDC = constraints/tsc_top_func.sdc
tsc_top_SHIFT_SDC = constraints/tsc_top_shift.sdc
tsc_top_BLACKBOXES = tsc_tile
tsc_top_SYNTH_KEEP_HIERARCHY = 1
tsc_top_SYNTH_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
tsc_top_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(BUILD)/tsc_tile/views/tsc_tile.lef
tsc_top_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(BUILD)/tsc_tile/views/tsc_tile_$(1).lib
tsc_top_SHIFT_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(BUILD)/tsc_tile/views/tsc_tile_shift_$(1).lib
tsc_top_SCAN_CHAINS = 9
tsc_top_STAGES = $(STAGES) eco
tsc_top_cts_INPUTS = flow/top/scan_order.tcl
tsc_top_LAST = eco
tsc_top_VIEWS = ss ff tt
tsc_top_STREAM = yes
tsc_top_MACRO_GDS = $(BUILD)/tsc_tile/tsc_tile.gds $(BUILD)/tsc_top/fakeram_256x64.gds
tsc_top_GDS_ALLOW_EMPTY =

# A level takes part once the script of its first stage is there.
LEVELS ?= $(foreach level,tsc_tile tsc_top,$(if $(wildcard $($(level)_DIR)/floorplan.tcl),$(level)))

.PHONY: all clean
all: $(LEVELS)
clean: $(addprefix clean-,$(LEVELS))

# HELPERS
# A stage runs again when the content of an input changes, not its date. Its signature STAGE.sig, the sha256
# of its inputs and settings, is rewritten only when it differs, and the stage depends on the signature alone.
# $(call sign,EXTRA): hash the prerequisites' content and EXTRA into the target. Two makes may sign one stage
# at once (CI runs steps side by side), so each writes a file of its own and renames it into place.
define sign
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^) /dev/null; echo '$(strip $(1))'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# $(call run,LOG,COMMAND): run a tool with its output in LOG, and show the tail if it fails. The top's stages
# need the tile's views, so two makes can reach one level at once: its stages take turns on a lock.
define run
	@mkdir -p $(dir $(1))
	@echo "$(basename $(notdir $(1))): $(1)"
	@exec 9> $(dir $(1))../.lock; flock 9; \
	start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then \
	  echo "time $$(( $$(date +%s) - start )) s" >> $(1); \
	else \
	  tail -n 40 $(1); exit 1; \
	fi
endef

design_of = $(or $($(1)_DESIGN),$(1))
stage_script = $(firstword $(wildcard $($(1)_DIR)/$(2).tcl flow/common/$(2).tcl) missing-script-for-$(2))
before = $(if $(2),$(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call before,$(1),$(wordlist 2,$(words $(2)),$(2)))))
stages = $(or $($(1)_STAGES),$(STAGES))
# A level's first stage reads its synthesized netlist, or the database that LEVEL_START names.
stage_input = $(if $(call before,$(2),$(call stages,$(1))),$(BUILD)/$(1)/$(lastword $(call before,$(2),$(call stages,$(1)))).odb,$(or $($(1)_START),$(BUILD)/$(1)/synth.v))
upper = $(subst ss,SS,$(subst ff,FF,$(subst tt,TT,$(1))))

# $(call layout_env,LEVEL,INPUT,CORNER): the variables that flow/common/open.tcl reads.
layout_env = DESIGN=$(call design_of,$(1)) LEVEL_DIR=$($(1)_DIR) INPUT=$(2) CORNER=$(call upper,$(or $(3),ss)) SDC=$($(1)_SDC) \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$(call $(1)_MACRO_LIBS,$(or $(3),ss))" \
  MACRO_LIBS_SS="$(call $(1)_MACRO_LIBS,ss)" MACRO_LIBS_FF="$(call $(1)_MACRO_LIBS,ff)" \
  SCAN_ENABLE=scan_en SCAN_IN=scan_in SCAN_OUT=scan_out SCAN_CHAINS=$($(1)_SCAN_CHAINS)
layout_inputs = $(COMMON) $(wildcard $($(1)_DIR)/settings.tcl) $($(1)_SDC) $($(1)_MACRO_LEFS) \
  $(sort $(call $(1)_MACRO_LIBS,ss) $(call $(1)_MACRO_LIBS,ff))

# LEVEL RULES
define level_rules
$(BUILD)/$(1)/synth.sig: $($(1)_RTL) $($(1)_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl $($(1)_SYNTH_MACRO_LIBS) FORCE
	$$(call sign,$(SYNTH_VERSION) $(SYNTH_EFFORT) $($(1)_BLACKBOXES) $($(1)_SYNTH_KEEP_HIERARCHY))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	$$(call run,$(BUILD)/$(1)/logs/synth.log,DESIGN=$(call design_of,$(1)) RTL_FILES="$($(1)_RTL)" SYNTH_SDC=$($(1)_SDC) \
	  MACRO_LIBS="$($(1)_SYNTH_MACRO_LIBS)" BLACKBOXES="$($(1)_BLACKBOXES)" THREADS=$(THREADS) \
	  SYNTH_KEEP_HIERARCHY=$($(1)_SYNTH_KEEP_HIERARCHY) \
	  SYNTH_NETLIST=$$@ SYNTH_REPORT=$(BUILD)/$(1)/reports/synth.rpt SYNTH_STAT=$(BUILD)/$(1)/reports/synth.stat \
	  $(SYNTH))

$(foreach stage,$(call stages,$(1)),$(eval $(call stage_rules,$(1),$(stage))))

$(BUILD)/$(1)/views/$(1).lef.sig: $(BUILD)/$(1)/$($(1)_LAST).odb flow/common/abstract.tcl $(call layout_inputs,$(1)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1).lef.sig
	$$(call run,$(BUILD)/$(1)/logs/abstract.log,$(call layout_env,$(1),$(BUILD)/$(1)/$($(1)_LAST).odb) \
	  OUTPUT=$$@ $(PNR) flow/common/abstract.tcl)

$(foreach corner,$($(1)_VIEWS),$(eval $(call view_rules,$(1),$(corner))))

$(BUILD)/$(1)/views/$(1).v.sig: $(BUILD)/$(1)/$($(1)_LAST).odb flow/common/netlist.tcl $(call layout_inputs,$(1)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/views/$(1).v.sig
	$$(call run,$(BUILD)/$(1)/logs/netlist.log,$(call layout_env,$(1),$(BUILD)/$(1)/$($(1)_LAST).odb) \
	  OUTPUT=$$@ $(PNR) flow/common/netlist.tcl)

# The parasitics come from OpenROAD's extraction of the routed DEF with the kit's via resistances, as the
# sign-off's do. The layout tool's own extraction left the tile 3.8 ps short of the sign-off's setup slack.
$(BUILD)/$(1)/views/$(1).spef.sig: $(BUILD)/$(1)/$($(1)_LAST).def flow/common/spef.tcl flow/common/vias.tcl \
  flow/common/kit.tcl $(KIT_RC) $($(1)_MACRO_LEFS) FORCE
	$$(call sign,$(OPENROAD_VERSION))

$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/views/$(1).spef.sig
	$$(call run,$(BUILD)/$(1)/logs/spef.log,INPUT=$(BUILD)/$(1)/$($(1)_LAST).def MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	  OUTPUT=$$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/spef.tcl)

$(foreach mode,func shift,$(foreach corner,$($(1)_VIEWS),$(eval $(call handoff_sdc_rules,$(1),$(mode),$(corner)))))

$(BUILD)/$(1)/$(1).gds.sig: $(BUILD)/$(1)/$($(1)_LAST).def flow/common/gds.py $(KIT_LYT) $(KIT_LEFS) $(KIT_GDS) \
  $($(1)_MACRO_LEFS) $($(1)_MACRO_GDS) FORCE
	$$(call sign,$(STREAM_VERSION))

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/$(1).gds.sig
	$$(call run,$(BUILD)/$(1)/logs/gds.log,$(STREAM) --def $(BUILD)/$(1)/$($(1)_LAST).def --tech $(KIT_LYT) \
	  --lef $(KIT_LEFS) $($(1)_MACRO_LEFS) --gds $(KIT_GDS) $($(1)_MACRO_GDS) \
	  $(if $($(1)_GDS_ALLOW_EMPTY),--allow-empty '$($(1)_GDS_ALLOW_EMPTY)') --out $$@)

.PHONY: $(1) $(1)-synth $(1)-views $(1)-gds $(1)-handoff-sdc clean-$(1)
$(1): $(BUILD)/$(1)/$($(1)_LAST).odb $(BUILD)/$(1)/reports/$($(1)_LAST).rpt $(1)-views $(if $($(1)_STREAM),$(1)-gds)
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-views: $(if $($(1)_VIEWS),$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$($(1)_VIEWS),$(BUILD)/$(1)/views/$(1)_$(corner).lib \
  $(BUILD)/$(1)/views/$(1)_shift_$(corner).lib) \
  $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef)
$(1)-gds: $(BUILD)/$(1)/$(1).gds
$(1)-handoff-sdc: $(foreach mode,func shift,$(foreach corner,$($(1)_VIEWS),$(BUILD)/$(1)/handoff_sdc/$(1)_$(mode)_$(corner).sdc))

clean-$(1):
	rm -rf $(addprefix $(BUILD)/$(1)/,*.sig *.new *.new.* *.odb *.def *.gds synth.* logs reports views handoff_sdc)
endef

define stage_rules
$(BUILD)/$(1)/$(2).sig: $(call stage_input,$(1),$(2)) $(call stage_script,$(1),$(2)) $(call layout_inputs,$(1)) \
  $(if $(filter eco,$(2)),$(PNR_REPAIR_SETTINGS)) $($(1)_$(2)_INPUTS) FORCE
	$$(call sign,$(PNR_VERSION) $($(1)_SCAN_CHAINS))

$(BUILD)/$(1)/$(2).odb $(if $(filter $(2),$(DEF_STAGES)),$(BUILD)/$(1)/$(2).def) &: $(BUILD)/$(1)/$(2).sig
	$$(call run,$(BUILD)/$(1)/logs/$(2).log,$(call layout_env,$(1),$(call stage_input,$(1),$(2))) \
	  OUTPUT=$(BUILD)/$(1)/$(2).odb OUTPUT_DEF=$(if $(filter $(2),$(DEF_STAGES)),$(BUILD)/$(1)/$(2).def) \
	  STAGE_INPUTS="$($(1)_$(2)_INPUTS)" $(PNR) $(call stage_script,$(1),$(2)))

$(BUILD)/$(1)/reports/$(2).sig: $(BUILD)/$(1)/$(2).odb flow/common/report.tcl $(call layout_inputs,$(1)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/reports/$(2).rpt: $(BUILD)/$(1)/reports/$(2).sig
	$$(call run,$(BUILD)/$(1)/logs/report-$(2).log,$(call layout_env,$(1),$(BUILD)/$(1)/$(2).odb) \
	  REPORT=$$@ $(PNR) flow/common/report.tcl)

.PHONY: $(1)-$(2) $(1)-report-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
$(1)-report-$(2): $(BUILD)/$(1)/reports/$(2).rpt
endef

# One session a corner: with several corners loaded, every view would take the slow clock-to-output. The
# shift views keep the arcs of the scan inputs, which the functional constraints of the top set false.
define view_rules
$(BUILD)/$(1)/views/$(1)_$(2).lib.sig: $(BUILD)/$(1)/$($(1)_LAST).odb flow/common/timing_view.tcl $(call layout_inputs,$(1)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/views/$(1)_$(2).lib.sig
	$$(call run,$(BUILD)/$(1)/logs/view-$(2).log,$(call layout_env,$(1),$(BUILD)/$(1)/$($(1)_LAST).odb,$(2)) \
	  OUTPUT=$$@ $(PNR) flow/common/timing_view.tcl)

$(BUILD)/$(1)/views/$(1)_shift_$(2).lib.sig: $(BUILD)/$(1)/$($(1)_LAST).odb flow/common/timing_view.tcl \
  $(call layout_inputs,$(1)) $($(1)_SHIFT_SDC) $(call $(1)_SHIFT_MACRO_LIBS,$(2)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/views/$(1)_shift_$(2).lib: $(BUILD)/$(1)/views/$(1)_shift_$(2).lib.sig
	$$(call run,$(BUILD)/$(1)/logs/view-shift-$(2).log,$(call layout_env,$(1),$(BUILD)/$(1)/$($(1)_LAST).odb,$(2)) \
	  SDC=$($(1)_SHIFT_SDC) MACRO_LIBS="$(call $(1)_SHIFT_MACRO_LIBS,$(2))" OUTPUT=$$@ $(PNR) flow/common/timing_view.tcl)
endef

# Hand-off constraints, one file a mode and corner. The port budgets name the register that the sign-off's
# timing of that mode and corner took as its reference, from its effective constraints, so the file stands
# alone and times as the sign-off did. The hand-off is therefore made after the sign-off.
signoff_sdc = $(BUILD)/signoff/$(1)/timing/$(2)/$(call upper,$(3))/effective.sdc
define handoff_sdc_rules
$(BUILD)/$(1)/handoff_sdc/$(1)_$(2)_$(3).sdc.sig: $(BUILD)/$(1)/$($(1)_LAST).odb $(BUILD)/$(1)/views/$(1).spef \
  flow/common/handoff_sdc.tcl flow/common/kit.tcl $(if $(filter shift,$(2)),$($(1)_SHIFT_SDC),$($(1)_SDC)) \
  $(call $(1)_$(if $(filter shift,$(2)),SHIFT_)MACRO_LIBS,$(3)) $(call signoff_sdc,$(1),$(2),$(3)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/handoff_sdc/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/handoff_sdc/$(1)_$(2)_$(3).sdc.sig
	$$(call run,$(BUILD)/$(1)/logs/handoff-sdc-$(2)-$(3).log,DESIGN=$(call design_of,$(1)) INPUT=$(BUILD)/$(1)/$($(1)_LAST).odb \
	  SPEF=$(BUILD)/$(1)/views/$(1).spef CORNER=$(call upper,$(3)) SIGNOFF_SDC=$(call signoff_sdc,$(1),$(2),$(3)) \
	  SDC=$(if $(filter shift,$(2)),$($(1)_SHIFT_SDC),$($(1)_SDC)) \
	  MACRO_LIBS="$(call $(1)_$(if $(filter shift,$(2)),SHIFT_)MACRO_LIBS,$(3))" OUTPUT=$$@ $(PNR) flow/common/handoff_sdc.tcl)
endef

$(foreach level,tsc_tile tsc_top,$(eval $(call level_rules,$(level))))

# PATH REPORTS
# The five worst setup paths at the slow corner and hold paths at the fast one, of each level and mode, on the
# last stage's database. $(call path_rules,LEVEL,MODE,CHECK,CORNER)
path_sdc = $(if $(filter shift,$(2)),$($(1)_SHIFT_SDC),$($(1)_SDC))
path_libs = $(if $(filter shift,$(2)),$(call $(1)_SHIFT_MACRO_LIBS,$(3)),$(call $(1)_MACRO_LIBS,$(3)))
PATH_MODES = func shift
PATH_CHECKS = setup-ss hold-ff

define path_rules
$(BUILD)/$(1)/reports/paths-$(2)-$(3)-$(4).sig: $(BUILD)/$(1)/$($(1)_LAST).odb $(BUILD)/$(1)/views/$(1).spef \
  flow/common/paths.tcl flow/common/kit.tcl $(call path_sdc,$(1),$(2)) $(call path_libs,$(1),$(2),$(4)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/reports/paths-$(2)-$(3)-$(4).rpt: $(BUILD)/$(1)/reports/paths-$(2)-$(3)-$(4).sig
	$$(call run,$(BUILD)/$(1)/logs/paths-$(2)-$(3)-$(4).log,$(call layout_env,$(1),$(BUILD)/$(1)/$($(1)_LAST).odb,$(4)) \
	  SDC=$(call path_sdc,$(1),$(2)) MACRO_LIBS="$(call path_libs,$(1),$(2),$(4))" SPEF=$(BUILD)/$(1)/views/$(1).spef \
	  CHECK=$(3) OUTPUT=$$@ \
	  $(PNR) flow/common/paths.tcl)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(PATH_MODES),$(foreach check,$(PATH_CHECKS),\
  $(eval $(call path_rules,$(level),$(mode),$(firstword $(subst -, ,$(check))),$(lastword $(subst -, ,$(check))))))))

.PHONY: paths
paths: $(foreach level,$(LEVELS),$(foreach mode,$(PATH_MODES),$(foreach check,$(PATH_CHECKS),$(BUILD)/$(level)/reports/paths-$(mode)-$(check).rpt)))

# TOP STREAM AND SUPPLIES
# The kit has no layout of its SRAMs: the stream takes a cell with their outline alone, so that they stay black
# boxes. The bumps stand on the grid's M9 straps, and sign-off feeds the supplies at them.
$(BUILD)/tsc_top/fakeram_256x64.gds.sig: flow/top/black_box.py $(KIT_DIR)/lef/fakeram_256x64.lef FORCE
	$(call sign,$(STREAM_VERSION))

$(BUILD)/tsc_top/fakeram_256x64.gds: $(BUILD)/tsc_top/fakeram_256x64.gds.sig
	$(PYTHON_EXE) flow/top/black_box.py --lef $(KIT_DIR)/lef/fakeram_256x64.lef --cell fakeram_256x64 --out $@

$(BUILD)/tsc_top/reports/power_sources.sig: $(BUILD)/tsc_top/grid.odb flow/top/bumps.tcl FORCE
	$(call sign,$(PNR_VERSION))

$(BUILD)/tsc_top/reports/power_sources.toml: $(BUILD)/tsc_top/reports/power_sources.sig
	$(call run,$(BUILD)/tsc_top/logs/bumps.log,$(call layout_env,tsc_top,$(BUILD)/tsc_top/grid.odb) REPORT=$@ \
	  $(PNR) flow/top/bumps.tcl)

# The README's picture of the routed top, committed with its generator.
.PHONY: picture
picture: $(BUILD)/tsc_top/$(tsc_top_LAST).def $(KIT_LEFS) $(tsc_top_MACRO_LEFS) flow/common/picture.py
	$(PYTHON_EXE) flow/common/picture.py $(BUILD)/tsc_top/$(tsc_top_LAST).def doc/tsc_top.png $(KIT_LEFS) $(tsc_top_MACRO_LEFS)

# The top's sign-off configuration includes the bump list, so the level's target builds it.
tsc_top: $(BUILD)/tsc_top/reports/power_sources.toml

# HAND-OFF
# Each level's layout, views and constraints, with the stage slack and register fanout reports of its routed
# database, and the top's scan order. A report keeps the check's own lines, and a failing check stops the hand-off.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_TOP = $(filter tsc_top,$(LEVELS))
HANDOFF_LEVELS = $(filter tsc_tile,$(LEVELS)) $(HANDOFF_TOP)
HANDOFF_REPORTS = check-fanout-tsc_tile:tsc_tile/fanout.rpt check-stage-slack:tsc_tile/stage_slack.rpt \
  check-fanout-$(HANDOFF_TOP):$(HANDOFF_TOP)/fanout.rpt
.PHONY: handoff
handoff: $(HANDOFF_LEVELS) $(addsuffix -handoff-sdc,$(HANDOFF_LEVELS))
	rm -rf $(HANDOFF_DIR)
	@set -e; \
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(BUILD)/$$level/$$level.gds $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level.v \
	    $(BUILD)/$$level/views/$$level.spef $(BUILD)/$$level/views/$${level}_*.lib $(BUILD)/$$level/handoff_sdc/$${level}_*.sdc \
	    $(HANDOFF_DIR)/$$level/; \
	done; \
	for entry in $(HANDOFF_REPORTS); do \
	  report=$(HANDOFF_DIR)/$${entry#*:}; \
	  $(MAKE) -s --no-print-directory $${entry%%:*} > $$report.log 2>&1 || { tail -n 20 $$report.log; exit 1; }; \
	  grep -E '^(  |CHECK )' $$report.log > $$report; \
	  rm $$report.log; \
	  tail -n 1 $$report; \
	done; \
	python3 flow/common/scan_table.py $(BUILD)/tsc_top/$(tsc_top_LAST).def $(BUILD)/tsc_tile/$(tsc_tile_LAST).def handoff \
	  $(HANDOFF_DIR)/tsc_top/tsc_top_scan_order.txt > /dev/null
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off in $(HANDOFF_DIR)"

# The hand-off alone, timed in a session of each mode and corner that reads nothing else but the kit, must
# give the sign-off's setup slack at SS and hold slack at FF within 1 ps. The top takes the tile's functional
# views in both modes, as its sign-off does.
HANDOFF_TIMING = $(HANDOFF_DIR)/timing.rpt
handoff_macro_libs = $(if $(filter tsc_top,$(1)),$(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(HANDOFF_DIR)/tsc_tile/tsc_tile_$(2).lib)
.PHONY: handoff-timing
handoff-timing:
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -f $(HANDOFF_TIMING).sessions
	@set -e; \
	for level in $(HANDOFF_LEVELS); do \
	  for mode in func shift; do \
	    for session in ss:setup ff:hold; do \
	      corner=$${session%%:*}; check=$${session#*:}; log=$(HANDOFF_DIR)/logs/$$level-$$mode-$$check.log; \
	      case $$level in tsc_top) design=tsc_top; libs="$(call handoff_macro_libs,tsc_top,$$corner)" ;; \
	        *) design=$$level; libs="" ;; esac; \
	      LEVEL=$$level DESIGN=$$design MODE=$$mode CORNER=$$(echo $$corner | tr a-z A-Z) CHECK=$$check \
	        NETLIST=$(HANDOFF_DIR)/$$level/$$level.v SPEF=$(HANDOFF_DIR)/$$level/$$level.spef \
	        SDC=$(HANDOFF_DIR)/$$level/$${level}_$${mode}_$$corner.sdc MACRO_LIBS="$$libs" \
	        $(PNR) flow/common/handoff_timing.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	      grep '^HANDOFF ' $$log >> $(HANDOFF_TIMING).sessions; \
	    done; \
	  done; \
	done
	set -o pipefail; signoff/checks/check_handoff_timing.py $(HANDOFF_TIMING).sessions \
	  $(foreach level,$(HANDOFF_LEVELS),$(level)=$(BUILD)/signoff/$(level)/report.json) | tee $(HANDOFF_TIMING)

# INTEGRATION TABLES
# The integration notes include the pin and scan tables, which are generated from the routed levels and
# committed, and quote the clock latency reports.
.PHONY: pin-tables scan-table clock-latency
pin-tables: doc/pins_tsc_top.rst doc/pins_tsc_tile.rst

define pin_table_rules
doc/pins_$(1).rst: $(BUILD)/$(1)/views/$(1).lef flow/common/pin_table.py
	python3 flow/common/pin_table.py $$< pin-tables > $$@
endef
$(foreach level,tsc_tile tsc_top,$(eval $(call pin_table_rules,$(level))))

scan-table: doc/scan_chains.rst
doc/scan_chains.rst: $(BUILD)/tsc_top/$(tsc_top_LAST).def $(BUILD)/tsc_tile/$(tsc_tile_LAST).def flow/common/scan_table.py
	python3 flow/common/scan_table.py $(BUILD)/tsc_top/$(tsc_top_LAST).def $(BUILD)/tsc_tile/$(tsc_tile_LAST).def \
	  scan-table > $@

LATENCY_CORNERS = ss ff
clock-latency: $(foreach level,$(LEVELS),$(foreach corner,$(LATENCY_CORNERS),$(BUILD)/$(level)/reports/clock_latency-$(corner).rpt))

define clock_latency_rules
$(BUILD)/$(1)/reports/clock_latency-$(2).sig: $(BUILD)/$(1)/$($(1)_LAST).odb $(BUILD)/$(1)/views/$(1).spef \
  flow/common/clock_latency.tcl $(call layout_inputs,$(1)) FORCE
	$$(call sign,$(PNR_VERSION))

$(BUILD)/$(1)/reports/clock_latency-$(2).rpt: $(BUILD)/$(1)/reports/clock_latency-$(2).sig
	$$(call run,$(BUILD)/$(1)/logs/clock_latency-$(2).log,$(call layout_env,$(1),$(BUILD)/$(1)/$($(1)_LAST).odb,$(2)) \
	  SPEF=$(BUILD)/$(1)/views/$(1).spef REPORT=$$@ $(PNR) flow/common/clock_latency.tcl)
endef
$(foreach level,tsc_tile tsc_top,$(foreach corner,$(LATENCY_CORNERS),$(eval $(call clock_latency_rules,$(level),$(corner)))))

# TOP CLOCK TREE
# Arrival and skew at the top's registers and port registers, and the wire capacitance of the clock trunks and
# leaves at SS: after clock tree synthesis on placement estimates, and on the final database with the hand-off
# SPEF.
.PHONY: clock-tree
clock-tree: $(BUILD)/tsc_top/reports/clock_tree-cts.rpt $(BUILD)/tsc_top/reports/clock_tree-final.rpt

$(BUILD)/tsc_top/reports/clock_tree-cts.sig: $(BUILD)/tsc_top/cts.odb flow/top/clock_tree.tcl $(call layout_inputs,tsc_top) FORCE
	$(call sign,$(PNR_VERSION))

$(BUILD)/tsc_top/reports/clock_tree-cts.rpt: $(BUILD)/tsc_top/reports/clock_tree-cts.sig
	$(call run,$(BUILD)/tsc_top/logs/clock_tree-cts.log,$(call layout_env,tsc_top,$(BUILD)/tsc_top/cts.odb) \
	  REPORT=$@ $(PNR) flow/top/clock_tree.tcl)

$(BUILD)/tsc_top/reports/clock_tree-final.sig: $(BUILD)/tsc_top/$(tsc_top_LAST).odb $(BUILD)/tsc_top/views/tsc_top.spef \
  flow/top/clock_tree.tcl $(call layout_inputs,tsc_top) FORCE
	$(call sign,$(PNR_VERSION))

$(BUILD)/tsc_top/reports/clock_tree-final.rpt: $(BUILD)/tsc_top/reports/clock_tree-final.sig
	$(call run,$(BUILD)/tsc_top/logs/clock_tree-final.log,$(call layout_env,tsc_top,$(BUILD)/tsc_top/$(tsc_top_LAST).odb) \
	  SPEF=$(BUILD)/tsc_top/views/tsc_top.spef REPORT=$@ $(PNR) flow/top/clock_tree.tcl)

# PORT HOLD PADDING
# The hold cells on the paths from the converter and pass-through inputs and to the outputs, and how many a
# minimum delay from the chip would let go (integration notes, Port timing).
.PHONY: port-hold
port-hold: $(BUILD)/tsc_top/reports/port_hold.rpt

$(BUILD)/tsc_top/reports/port_hold.sig: $(BUILD)/tsc_top/$(tsc_top_LAST).odb $(BUILD)/tsc_top/views/tsc_top.spef \
  flow/top/port_hold.tcl $(call layout_inputs,tsc_top) FORCE
	$(call sign,$(PNR_VERSION))

$(BUILD)/tsc_top/reports/port_hold.rpt: $(BUILD)/tsc_top/reports/port_hold.sig
	$(call run,$(BUILD)/tsc_top/logs/port_hold.log,$(call layout_env,tsc_top,$(BUILD)/tsc_top/$(tsc_top_LAST).odb) \
	  SPEF=$(BUILD)/tsc_top/views/tsc_top.spef REPORT=$@ $(PNR) flow/top/port_hold.tcl)

FORCE:
include tests/gates/gates.mk
include signoff/checks/checks.mk
include ci.mk
