# GATE-LEVEL TESTS
# The netlists and the top database are read where the layout left them and never rebuilt from here, so a run
# checks whatever the last layout wrote.
BUILD ?= build
GATES_DIR = $(BUILD)/gates
GATES_TILE_NETLIST ?= $(BUILD)/tsc_tile/views/tsc_tile.v
GATES_TOP_DB ?= $(BUILD)/tsc_top/$(tsc_top_LAST).odb
GATES_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATES_MACROS = $(abspath tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v)
GATES_TIMEOUT ?= 600
GATES_TESTS = $(abspath tests/gates)

GATES_TILE_FILES = $(abspath $(GATES_TILE_NETLIST))
GATES_SCAN_FILES = $(GATES_TESTS)/scan_shifter.sv
# Chain clocks, the last repeated
tsc_tile_GATES_CLOCKS = clk
tsc_top_GATES_CLOCKS = clk clk clk clk clk clk clk clk pclk
GATES_TARGETS = gates-scan-tsc_tile gates-scan-tsc_top gates-reset-tsc_tile gates-reset-tsc_top gates-faults

.PHONY: gates $(GATES_TARGETS)
gates: $(GATES_TARGETS)

# The layout tool writes the top netlist on one thread.
$(GATES_TARGETS): THREADS = 1

# HELPERS
# $(call gates_need,CHECK,FILES): the check fails on a missing input.
gates_need = for file in $(2); do [ -e $$file ] || { echo "CHECK $(1) FAIL - missing $$file"; exit 1; }; done

# $(call gates_step,CHECK,LOG,COMMAND): a preparing step; if it fails, so does the check, with its last line.
gates_step = $(3) > $(2) 2>&1 || { echo "CHECK $(1) FAIL - $$(tail -n 1 $(2)) ($(2))"; exit 1; }

# $(call gates_prepare,CHECK,FOLDER): a clean folder with the cell models. The clock gate and the SRAM come from
# the testbench models instead.
gates_prepare = rm -rf $(2) && mkdir -p $(2) && \
  $(call gates_step,$(1),$(2)/cells.log,python3 -B $(GATES_TESTS)/cell_models.py --kit $(GATES_CELL_DIR) \
    --skip ICGx1_ASAP7_75t_L --out $(2)/cells.v)

# $(call gates_top_netlist,CHECK,FOLDER): the top netlist, with the tile and the SRAMs as instances.
gates_top_netlist = $(call gates_step,$(1),$(2)/netlist.log,INPUT=$(GATES_TOP_DB) OUTPUT=$(2)/tsc_top.v \
  $(PNR) tests/gates/write_netlist.tcl)

# $(call gates_trace,CHECK,FOLDER,LEVEL,NETLISTS,OUTPUT): lengths and parities of the chains.
gates_trace = $(call gates_step,$(1),$(2)/$(5).log,python3 -B $(GATES_TESTS)/scan_chains.py --netlist $(4) \
  --library $(2)/cells.v $(GATES_MACROS) --top $(3) --chains $($(3)_SCAN_CHAINS) \
  --clocks $($(3)_GATES_CLOCKS) --plusargs $(2)/$(5).plusargs)

# $(call gates_fault,CHECK,FOLDER,NETLISTS,LEVEL,FAULT,OUTPUT): a broken copy of the first netlist.
gates_fault = $(call gates_step,$(1),$(2)/$(6).log,python3 -B $(GATES_TESTS)/netlist_fault.py --netlist $(3) \
  --library $(2)/cells.v $(GATES_MACROS) --top $(4) $(5) --out $(2)/$(6).v)

# $(call gates_sim,CHECK,FOLDER,TESTBENCH,FILES,PLUSARGS): run a testbench in FOLDER and print its verdict. A
# run that ends without a verdict, with a verdict of another check, or with an error exit fails.
gates_sim = rm -rf $(2) && mkdir -p $(2) && cd $(2) && \
  { timeout $(GATES_TIMEOUT) $(call simulate,$(3),$(4),+check=$(1) $(5)) > sim.log 2>&1; status=$$?; \
    verdict=$$(grep -E '^CHECK $(1) (PASS|FAIL) ' sim.log | tail -n 1); \
    case "$$status:$$verdict" in \
      "0:CHECK $(1) PASS "*) echo "$$verdict" ;; \
      *":CHECK $(1) FAIL "*) echo "$$verdict"; exit 1 ;; \
      124:*) echo "CHECK $(1) FAIL - no verdict within $(GATES_TIMEOUT) s ($(2)/sim.log)"; exit 1 ;; \
      *) echo "CHECK $(1) FAIL - simulator exit $$status, $${verdict:-no verdict} ($(2)/sim.log)"; exit 1 ;; \
    esac; }

# SCAN SHIFT
# The chains are traced in the netlist, and each must shift a random pattern with that length and parity.
gates-scan-tsc_tile: GATES_RUN = $(abspath $(GATES_DIR)/scan-tsc_tile)
gates-scan-tsc_tile:
	@$(call gates_need,scan_tsc_tile,$(GATES_TILE_NETLIST) $(GATES_CELL_DIR) $(GATES_MACROS))
	@$(call gates_prepare,scan_tsc_tile,$(GATES_RUN))
	@$(call gates_trace,scan_tsc_tile,$(GATES_RUN),tsc_tile,$(GATES_TILE_FILES),tile)
	@$(call gates_sim,scan_tsc_tile,$(GATES_RUN)/sim,tile_scan_tb,$(GATES_RUN)/cells.v $(GATES_TILE_FILES) \
	  $(GATES_SCAN_FILES) $(GATES_TESTS)/tile_scan_tb.sv,$$(cat $(GATES_RUN)/tile.plusargs))

gates-scan-tsc_top: GATES_RUN = $(abspath $(GATES_DIR)/scan-tsc_top)
gates-scan-tsc_top:
	@$(call gates_need,scan_tsc_top,$(GATES_TOP_DB) $(GATES_TILE_NETLIST) $(GATES_CELL_DIR) $(GATES_MACROS))
	@$(call gates_prepare,scan_tsc_top,$(GATES_RUN))
	@$(call gates_top_netlist,scan_tsc_top,$(GATES_RUN))
	@$(call gates_trace,scan_tsc_top,$(GATES_RUN),tsc_top,$(GATES_RUN)/tsc_top.v $(GATES_TILE_FILES),top)
	@$(call gates_sim,scan_tsc_top,$(GATES_RUN)/sim,top_scan_tb,$(GATES_RUN)/cells.v $(GATES_RUN)/tsc_top.v \
	  $(GATES_TILE_FILES) $(GATES_MACROS) $(GATES_SCAN_FILES) $(GATES_TESTS)/top_scan_tb.sv, \
	  $$(cat $(GATES_RUN)/top.plusargs))

# RESET
gates-reset-tsc_tile: GATES_RUN = $(abspath $(GATES_DIR)/reset-tsc_tile)
gates-reset-tsc_tile:
	@$(call gates_need,reset_tsc_tile,$(GATES_TILE_NETLIST) $(GATES_CELL_DIR))
	@$(call gates_prepare,reset_tsc_tile,$(GATES_RUN))
	@$(call gates_sim,reset_tsc_tile,$(GATES_RUN)/sim,tile_reset_tb,$(GATES_RUN)/cells.v $(GATES_TILE_FILES) \
	  $(GATES_TESTS)/tile_reset_tb.sv)

gates-reset-tsc_top: GATES_RUN = $(abspath $(GATES_DIR)/reset-tsc_top)
gates-reset-tsc_top:
	@$(call gates_need,reset_tsc_top,$(GATES_TOP_DB) $(GATES_TILE_NETLIST) $(GATES_CELL_DIR) $(GATES_MACROS))
	@$(call gates_prepare,reset_tsc_top,$(GATES_RUN))
	@$(call gates_top_netlist,reset_tsc_top,$(GATES_RUN))
	@$(call gates_sim,reset_tsc_top,$(GATES_RUN)/sim,top_reset_tb,$(GATES_RUN)/cells.v $(GATES_RUN)/tsc_top.v \
	  $(GATES_TILE_FILES) $(GATES_MACROS) $(GATES_TESTS)/top_reset_tb.sv)

# BAD INPUTS
# Every run here must fail with a verdict of its testbench; a run that stops without one is missed. The scan runs
# expect the chains of the good netlist, as the stitching left them.
# $(call gates_bad,NAME,TESTBENCH,FILES,PLUSARGS): one bad input, whose verdict is kept for the count.
gates_bad = ( $(call gates_sim,$(1),$(GATES_RUN)/$(1),$(2),$(3),$(4)) ) > $(GATES_RUN)/$(1).verdict \
  || failed=$$((failed + 1));

GATES_FAULTS = tile_tied_si top_swapped_si tile_coef_unknown top_valid_no_reset top_presetn_unknown

gates-faults: GATES_RUN = $(abspath $(GATES_DIR)/faults)
gates-faults:
	@$(call gates_need,gate_faults,$(GATES_TOP_DB) $(GATES_TILE_NETLIST) $(GATES_CELL_DIR) $(GATES_MACROS))
	@$(call gates_prepare,gate_faults,$(GATES_RUN))
	@$(call gates_top_netlist,gate_faults,$(GATES_RUN))
	@$(call gates_trace,gate_faults,$(GATES_RUN),tsc_tile,$(GATES_TILE_FILES),tile)
	@$(call gates_trace,gate_faults,$(GATES_RUN),tsc_top,$(GATES_RUN)/tsc_top.v $(GATES_TILE_FILES),top)
	@$(call gates_fault,gate_faults,$(GATES_RUN),$(GATES_TILE_FILES),tsc_tile,--tie-si 2 100,tile_tied_si)
	@$(call gates_fault,gate_faults,$(GATES_RUN),$(GATES_RUN)/tsc_top.v $(GATES_TILE_FILES),tsc_top, \
	  --swap-si 3 5,top_swapped_si)
	@$(call gates_fault,gate_faults,$(GATES_RUN),$(GATES_RUN)/tsc_top.v $(GATES_TILE_FILES),tsc_top, \
	  --no-reset ddc_valid,top_valid_no_reset)
	@failed=0; \
	$(call gates_bad,tile_tied_si,tile_scan_tb,$(GATES_RUN)/cells.v $(GATES_RUN)/tile_tied_si.v $(GATES_SCAN_FILES) \
	  $(GATES_TESTS)/tile_scan_tb.sv,$$(cat $(GATES_RUN)/tile.plusargs)) \
	$(call gates_bad,top_swapped_si,top_scan_tb,$(GATES_RUN)/cells.v $(GATES_RUN)/top_swapped_si.v \
	  $(GATES_TILE_FILES) $(GATES_MACROS) $(GATES_SCAN_FILES) $(GATES_TESTS)/top_scan_tb.sv, \
	  $$(cat $(GATES_RUN)/top.plusargs)) \
	$(call gates_bad,tile_coef_unknown,tile_reset_tb,$(GATES_RUN)/cells.v $(GATES_TILE_FILES) \
	  $(GATES_TESTS)/tile_reset_tb.sv,+leave_x=coef_data) \
	$(call gates_bad,top_valid_no_reset,top_reset_tb,$(GATES_RUN)/cells.v $(GATES_RUN)/top_valid_no_reset.v \
	  $(GATES_TILE_FILES) $(GATES_MACROS) $(GATES_TESTS)/top_reset_tb.sv) \
	$(call gates_bad,top_presetn_unknown,top_reset_tb,$(GATES_RUN)/cells.v $(GATES_RUN)/tsc_top.v \
	  $(GATES_TILE_FILES) $(GATES_MACROS) $(GATES_TESTS)/top_reset_tb.sv,+leave_x=presetn) \
	caught=0; \
	for fault in $(GATES_FAULTS); do \
	  verdict=$$(cat $(GATES_RUN)/$$fault.verdict); \
	  case "$$verdict" in \
	    "CHECK $$fault FAIL - "*) echo "MISSED  $$verdict" ;; \
	    "CHECK $$fault FAIL "*) caught=$$((caught + 1)); echo "caught  $$verdict" ;; \
	    *) echo "MISSED  $$fault: $$verdict" ;; \
	  esac; \
	done; \
	total=$(words $(GATES_FAULTS)); \
	if [ $$caught -eq $$total ] && [ $$failed -eq $$total ]; then \
	  echo "CHECK gate_faults PASS $$caught/$$total bad inputs fail"; \
	else \
	  echo "CHECK gate_faults FAIL $$caught/$$total bad inputs fail"; exit 1; \
	fi
