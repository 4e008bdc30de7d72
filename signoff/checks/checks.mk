# LAYOUT CHECKS
# The rules read the flow's results as they stand and never build them, so that a check does not start the
# flow. A missing result fails the check. Logs go to $(BUILD)/checks.
CHECK_DIR = $(BUILD)/checks
CHECK_TILE_VIEWS = $(BUILD)/tsc_tile/views
CHECK_LEVELS = tsc_tile tsc_top

.PHONY: check-flat-tsc_top check-stage-slack check-pass-through check-latency check-hold-cells \
  $(addprefix check-final-,$(CHECK_LEVELS)) $(addprefix check-fanout-,$(CHECK_LEVELS))

# FLAT TIMING
# The top's netlist and parasitics are written afresh from its final database, and the tile's come from its
# views. One session a corner and mode: setup at SS, hold at FF. The shift mode runs too, so that the scan
# chains are also timed flat across the tile edge. Every session runs before the rule fails.
CHECK_FLAT_DIR = $(CHECK_DIR)/flat
CHECK_FLAT_INPUTS = $(CHECK_FLAT_DIR)/tsc_top.v $(CHECK_FLAT_DIR)/tsc_top.spef \
  $(CHECK_TILE_VIEWS)/tsc_tile.v $(CHECK_TILE_VIEWS)/tsc_tile.spef

CHECK_FLAT_DB = $(BUILD)/tsc_top/$(tsc_top_LAST).odb

check-flat-tsc_top:
	@mkdir -p $(CHECK_FLAT_DIR)
	@rm -f $(CHECK_FLAT_DIR)/tsc_top.v $(CHECK_FLAT_DIR)/tsc_top.spef
	@INPUT=$(CHECK_FLAT_DB) OUTPUT=$(CHECK_FLAT_DIR)/tsc_top.v OUTPUT_SPEF=$(CHECK_FLAT_DIR)/tsc_top.spef \
	  $(PNR) signoff/checks/write_spef.tcl > $(CHECK_FLAT_DIR)/write_spef.log 2>&1 \
	  || { tail -n 20 $(CHECK_FLAT_DIR)/write_spef.log; echo "CHECK flat_timing FAIL - no top SPEF"; exit 1; }
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CHECK_FLAT_DIR)/$$mode-$$corner.log; \
	    CHECK_ARGUMENTS="$$corner $(CHECK_FLAT_INPUTS) constraints/tsc_top_$$mode.sdc" \
	      $(PNR) signoff/checks/check_flat_timing.tcl > $$log 2>&1 || status=1; \
	    if grep -q '^CHECK ' $$log; then grep '^CHECK ' $$log | sed "s/$$/ (mode $$mode)/"; \
	    else tail -n 20 $$log; status=1; fi; \
	  done; \
	done; \
	exit $$status

# STAGE SLACK
check-stage-slack:
	signoff/checks/check_stage_slack.tcl $(BUILD)/tsc_tile/$(tsc_tile_LAST).def constraints/tsc_tile_func.sdc \
	  $(CHECK_TILE_VIEWS)/tsc_tile.spef

# FANOUT
$(addprefix check-fanout-,$(CHECK_LEVELS)): check-fanout-%:
	TILE_LEF=$(CHECK_TILE_VIEWS)/tsc_tile.lef signoff/checks/check_fanout.tcl $* $(BUILD)/$*/$($*_LAST).def

# LATENCY
# The testbench's workload run prints the latency. The whole sign-off run of the top leaves its log here, and
# CI points LATENCY_LOG at its own testbench run.
LATENCY_LOG = $(BUILD)/signoff/tsc_top/bench/run.test=workload.log
check-latency:
	signoff/checks/check_latency.py '$(LATENCY_LOG)'

# PASS-THROUGH
check-pass-through:
	TILE_LEF=$(CHECK_TILE_VIEWS)/tsc_tile.lef signoff/checks/check_pass_through.tcl $(BUILD)/tsc_top/$(tsc_top_LAST).def

# FINAL FLOORPLAN
$(addprefix check-final-,$(CHECK_LEVELS)): check-final-%:
	TILE_LEF=$(CHECK_TILE_VIEWS)/tsc_tile.lef TILE_DEF=$(BUILD)/tsc_tile/$(tsc_tile_LAST).def \
	  signoff/checks/check_floorplan.tcl $* $(BUILD)/$*/$($*_LAST).def final

# HOLD CELLS
# Release 1.2's bounds on the top's hold cells, which the sign-off command does not count: at most 300 on scan
# links and 3,000 in all (design review, finding 19).
HOLD_CELL_BOUNDS = --max hold_cells.scan_link=300 --max hold_cells.total=3000
check-hold-cells:
	TILE_LEF=$(CHECK_TILE_VIEWS)/tsc_tile.lef python3 flow/common/hold_count.py $(BUILD)/tsc_top/$(tsc_top_LAST).def \
	  $(HOLD_CELL_BOUNDS)
