# CONTINUOUS INTEGRATION
# make ci runs the steps side by side, as far as each step's inputs allow, and fails when a step fails unless
# signoff/pending has a row ci:STEP for it. A listed step that fails is shown as open and counted with the
# passes. A step whose input step failed is not run. Each step's output goes to build/ci/logs/STEP.log, and
# build/ci/status/STEP holds its result and seconds.
CI_DIR = $(BUILD)/ci
CI_STATUS = $(CI_DIR)/status
CI_LEVELS = tsc_tile tsc_top
CI_THREADS = 4
SIGNOFF ?= signoff
SIGNOFF_JOBS = 4
PENDING = signoff/pending
# The tile is tested where it stands in the top's testbench, so its mutants are drawn in the top's run.
tsc_tile_CI_BENCH_CHECKS = lock,design,bench
tsc_top_CI_BENCH_CHECKS = lock,design,bench,coverage,mutants
tsc_tile_CI_BENCH_JOBS = 2
tsc_top_CI_BENCH_JOBS = 5

CI_LAYOUT_CHECKS = check-flat-tsc_top check-stage-slack check-pass-through $(addprefix check-fanout-,$(CI_LEVELS)) \
  $(addprefix check-final-,$(CI_LEVELS)) check-hold-cells

# The loop and infrastructure unit tests build the whole top several times and run outside CI (make unit-tests).

CI_STEPS = model filters fault-tests formal unit-tile flow $(addprefix equiv-,$(CI_LEVELS)) \
  $(addprefix early-,$(CI_LEVELS)) $(addprefix floorplan-,$(CI_LEVELS)) $(addprefix vt-,$(CI_LEVELS)) \
  $(addprefix results-,$(CI_LEVELS)) $(addprefix gates-scan-,$(CI_LEVELS)) $(addprefix gates-reset-,$(CI_LEVELS)) \
  gates-faults $(CI_LAYOUT_CHECKS) bench check-latency

# ORDER
# The testbench needs only the RTL and the top's bump list, which the tile's layout and the top's grid give, so
# it runs beside the rest of the flow. Five steps at a time keep the cores busy: the layout takes four, the
# testbench seven.
CI_JOBS = 5
CI_FIRST = supplies
CI_AFTER_FLOW = $(filter-out model filters fault-tests formal unit-tile flow bench check-latency,$(CI_STEPS))
$(CI_STATUS)/flow $(CI_STATUS)/bench: $(CI_STATUS)/supplies
$(addprefix $(CI_STATUS)/,$(CI_AFTER_FLOW)): $(CI_STATUS)/flow
$(CI_STATUS)/check-latency: $(CI_STATUS)/bench

.PHONY: ci ci-steps $(addprefix ci-,$(CI_FIRST) $(CI_STEPS))
ci:
	@rm -rf $(CI_STATUS)
	@mkdir -p $(CI_DIR)/logs $(CI_STATUS)
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k ci-steps; \
	passed=0; failed=0; skipped=""; \
	echo "== summary"; \
	for step in $(CI_FIRST) $(CI_STEPS); do \
	  if [ ! -f $(CI_STATUS)/$$step ]; then skipped="$$skipped $$step"; failed=$$((failed + 1)); continue; fi; \
	  read -r result seconds reason < $(CI_STATUS)/$$step; \
	  case $$result in \
	    pass|open) passed=$$((passed + 1)) ;; \
	    skipped) skipped="$$skipped $$step" ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	  [ $$result = skipped ] || printf '%-22s %-5s %5d s  %s\n' $$step $$result $$seconds "$$reason"; \
	done; \
	[ -z "$$skipped" ] || echo "not run:$$skipped"; \
	echo "total $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix $(CI_STATUS)/,$(CI_FIRST) $(CI_STEPS))

# A step runs in a make of its own with one job, so that the steps' tools keep their thread counts.
$(addprefix $(CI_STATUS)/,$(CI_FIRST) $(CI_STEPS)):
	@step=$(@F); log=$(CI_DIR)/logs/$$step.log; \
	for need in $^; do \
	  read -r result rest < $$need; \
	  case $$result in pass|open) ;; *) echo "skipped 0 $$(basename $$need) did not pass" > $@; exit 0 ;; esac; \
	done; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 -S ci-$$step > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	reason=""; \
	if [ $$status -eq 0 ]; then result=pass; \
	else \
	  result=FAIL; reason=$$log; \
	  while read -r key text; do \
	    case "$$key" in ''|'#'*) continue ;; esac; \
	    if [[ ci:$$step == $$key ]]; then result=open; reason=$$text; break; fi; \
	  done < <(cat $(PENDING) 2> /dev/null); \
	fi; \
	echo "$$result $$seconds $$reason" > $@; \
	printf '%-22s %-5s %5d s  %s\n' $$step $$result $$seconds "$$reason"; \
	[ $$result != FAIL ] || tail -n 25 $$log

# MODEL
ci-model:
	python3 model/tsc_model.py --selftest

ci-filters:
	python3 model/filter_design.py

# OWN CHECKS
ci-fault-tests:
	bash tests/checks/run_fault_tests.sh

# FORMAL
# The loop's two surviving mutants and the tile and top steps must be proved, and the five bad cases must each
# end in a counterexample.
.PHONY: formal
formal: ci-formal
ci-formal:
	BUILD_DIR=$(CI_DIR)/formal bash tests/formal/run.sh
	@BUILD_DIR=$(CI_DIR)/formal-bad bash tests/formal/run.sh --bad | tee $(CI_DIR)/formal-bad.log; \
	found=$$(grep -c '^PROOF .* FAIL counterexample' $(CI_DIR)/formal-bad.log); \
	[ $$found -eq 5 ] || { echo "formal: $$found of 5 bad cases failed"; exit 1; }

# GATE-LEVEL TESTS
$(addprefix ci-,$(GATES_TARGETS)): ci-%: %

# LAYOUT CHECKS
$(addprefix ci-,$(CI_LAYOUT_CHECKS)): ci-%: %

# The latency comes from the testbench run of the step before.
ci-check-latency:
	$(MAKE) --no-print-directory check-latency LATENCY_LOG='$(BUILD)/signoff/ci_tsc_top_bench/bench/run.test=workload.log'

# UNIT TESTS
TILE_TEST = $(abspath tests/tile/tsc_tile_tb.v $(tsc_tile_RTL))
TILE_VECTORS = +vectors=$(abspath tests/cases/tile_vectors.hex)
ci-unit-tile:
	rm -rf $(CI_DIR)/unit-tile
	mkdir -p $(CI_DIR)/unit-tile
	cd $(CI_DIR)/unit-tile && $(call simulate,tsc_tile_tb,$(TILE_TEST),$(TILE_VECTORS)) > sim.log 2>&1 \
	  || { tail -n 20 sim.log; exit 1; }
	tail -n 3 $(CI_DIR)/unit-tile/sim.log
	grep -q '^tile: PASS$$' $(CI_DIR)/unit-tile/sim.log

ci-unit-loop:
	BUILD_DIR=$(abspath $(CI_DIR)/unit-loop) bash tests/loop/run.sh

ci-unit-infra:
	BUILD_DIR=$(abspath $(CI_DIR)/unit-infra) bash tests/infra/run.sh

unit-tests: ci-unit-tile ci-unit-loop ci-unit-infra

# TESTBENCH
# The levels' testbench runs go side by side, each in its own sign-off folder.
ci-bench:
	@mkdir -p $(CI_DIR)/logs
	@pids=""; \
	for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-bench-$$level > $(CI_DIR)/logs/bench-$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(CI_LEVELS); do echo "== $$level"; tail -n 12 $(CI_DIR)/logs/bench-$$level.log; done; \
	exit $$status

# FLOW
ci-supplies:
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) \
	  $(BUILD)/tsc_top/reports/power_sources.toml

ci-flow:
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) $(CI_LEVELS)

# LEVELS
define ci_level_rules
ci-bench-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only $($(1)_CI_BENCH_CHECKS) -j $($(1)_CI_BENCH_JOBS) --out $(BUILD)/signoff/ci_$(1)_bench

ci-equiv-$(1): $(1)-equiv

# The early run takes the placed DEF, the first with the scan chains stitched.
ci-early-$(1):
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_$(1)_early

ci-floorplan-$(1):
	TILE_LEF=$(BUILD)/tsc_tile/views/tsc_tile.lef TILE_DEF=$(BUILD)/tsc_tile/$(tsc_tile_LAST).def \
	  signoff/checks/check_floorplan.tcl $(1) $(BUILD)/$(1)/place.def place

ci-vt-$(1):
	signoff/checks/check_vt.tcl $(1) $(BUILD)/$(1)/$($(1)_LAST).def

ci-results-$(1):
	python3 signoff/checks/check_flow.py --pending $(PENDING) $(1) $(BUILD)/$(1) \
	  $(call before,$($(1)_LAST),$(call stages,$(1))) $($(1)_LAST)
endef

# EQUIVALENCE
# The netlist of the level's last stage against its RTL, with hardened blocks and SRAMs as boxes.
define equiv_rules
.PHONY: $(1)-equiv
$(1)-equiv: $(BUILD)/$(1)/$($(1)_LAST).odb $(BUILD)/$(1)/synth.v
	DESIGN=$(call design_of,$(1)) DESIGN_JSON=designs/$(1).json RTL_FILES="$($(1)_RTL)" BLACKBOXES="$($(1)_BLACKBOXES)" \
	  MACRO_LIBS="$($(1)_SYNTH_MACRO_LIBS)" INPUT=$(BUILD)/$(1)/$($(1)_LAST).odb SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
	  SCAN_ENABLE=scan_en SCAN_OUT=scan_out WORK=$(CI_DIR)/equiv/$(1) $(EQUIV_CHECK)
endef

$(foreach level,$(CI_LEVELS),$(eval $(call ci_level_rules,$(level)))$(eval $(call equiv_rules,$(level))))

# SIGN-OFF
# make signoff builds every level to GDS from whatever build/ holds (from nothing in a fresh checkout), runs
# the gate-level tests and the layout checks, and then the whole sign-off of each level, tile first, with the
# figures recorded in runs/signoff.csv, and the latency check on the top's testbench log. It runs outside CI,
# and every step runs even when one before fails. Run 10 took the tile at four jobs and the top at six.
SIGNOFF_FULL_JOBS = 4
SIGNOFF_RUN_FLAGS = --record
SIGNOFF_OWN_CHECKS = $(GATES_TARGETS) $(CI_LAYOUT_CHECKS)
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory THREADS=$(THREADS) $(LEVELS)
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff/$$level.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory check-latency || status=1; \
	exit $$status

# RELEASE
# make release empties the build folder, rebuilds every level and runs the steps of make signoff under the
# sign-off command's release bars, where nothing may be open. The command holds a release's figures to
# runs/signoff.csv and refuses to record them, so a new figure is recorded by make signoff first. The
# hand-off is then collected and timed on its own. Every step runs even when one before fails.
.PHONY: release
release:
	@test -n '$(strip $(BUILD))' && test '$(abspath $(BUILD))' != / || { echo "release: BUILD must name a folder"; exit 1; }
	mkdir -p '$(BUILD)'
	find '$(BUILD)/' -mindepth 1 -delete
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-timing || status=1; \
	exit $$status
