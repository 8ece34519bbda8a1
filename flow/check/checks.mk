SLICE_DIR ?= build/pcc_slice
TOP_DIR ?= build/pcc_top
CHECK_DIR ?= build/check
SLICE_DB ?= $(SLICE_DIR)/3_place.odb
TOP_DB ?= $(TOP_DIR)/3_place.odb
SLICE_ROUTED_DB ?= $(SLICE_DIR)/6_final.odb
TOP_ROUTED_DB ?= $(TOP_DIR)/6_final.odb
SLICE_LIB_VIEW ?= $(SLICE_DIR)/pcc_slice_ss.lib
SLICE_NETLIST ?= $(SLICE_DIR)/1_synth.v
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
CHECK_JOBS ?= 4

CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_JOBS)
CELL_MODELS ?= $(CHECK_DIR)/cells.v
GATE_MODELS = $(CELL_MODELS) tb/gate/icg_cells.v rtl/macro/fakeregfile_128x64.sv

.PHONY: scan-check scan-check-slice scan-check-top scan-check-fails
.PHONY: reset-check reset-check-slice reset-check-top reset-check-fails
.PHONY: reset-check-routed reset-check-routed-slice reset-check-routed-top reset-check-routed-fails
.PHONY: scan-inputs-check scan-inputs-check-fails

# CELL MODELS
$(CELL_MODELS): flow/check/cell_models.tcl flow/common/asap7.tcl
	@mkdir -p $(CHECK_DIR)
	CELL_MODELS=$@ $(YOSYS) -c flow/check/cell_models.tcl

# SCAN SHIFT
# The databases are read, never remade, so they are no prerequisites here. C++ optimisation is off
# because the shift runs in seconds and the compiler would take minutes.
VERILATE = verilator --binary --timing -j $(CHECK_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_tb -o scan_tb

# Trace and shift one level: output folder, database, environment of the trace, Verilator options
define scan_shift
	@mkdir -p $(1)
	$(3) CHECK_ODB=$(2) CHECK_OUT=$(1) NETLIST=$(1)/netlist.v \
	  $(CHECK_OPENROAD) -log $(1)/scan_chains.log flow/check/scan_chains.tcl
	$(VERILATE) $(4) -Mdir $(1)/obj $(GATE_MODELS) $(1)/netlist.v tb/gate/scan_tb.sv \
	  > $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; exit 1; }
	$(1)/obj/scan_tb +chains=$(1)/chains.txt > $(1)/scan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|scan check)' $(1)/scan.txt; exit $$status
endef

scan-check: scan-check-slice scan-check-top
	@echo "scan check: PASS at both levels"

scan-check-slice: $(CELL_MODELS)
	$(call scan_shift,$(CHECK_DIR)/pcc_slice,$(SLICE_DB))

# The top runs on its own netlist with the slice's, and each slice instance passes its chains as the
# slice's table gives them.
scan-check-top: scan-check-slice
	$(call scan_shift,$(CHECK_DIR)/pcc_top,$(TOP_DB),SLICE_LIB=$(SLICE_LIB_VIEW) \
	  SLICE_CHAINS=$(CHECK_DIR)/pcc_slice/chains.txt,-DPCC_TOP --hierarchical tb/gate/scan_top.vlt \
	  $(CHECK_DIR)/pcc_slice/netlist.v)

# The check must fail on a copy of the slice with one scan input cut, and on a netlist in which one
# flop's scan enable is tied low behind the trace's back.
scan-check-fails: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/broken
	CHECK_ODB=$(SLICE_DB) BAD_ODB=$(CHECK_DIR)/broken/cut.odb \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/broken/cut_scan.log flow/check/cut_scan.tcl
	if $(MAKE) --no-print-directory scan-check-slice SLICE_DB=$(CHECK_DIR)/broken/cut.odb \
	    CHECK_DIR=$(CHECK_DIR)/broken/cut CELL_MODELS=$(CELL_MODELS) > $(CHECK_DIR)/broken/cut.txt 2>&1; then \
	  echo "scan check passed a chain with a cut scan input"; exit 1; fi
	grep -E '^FAIL chain [0-9]+: traced open' $(CHECK_DIR)/broken/cut.txt
	@mkdir -p $(CHECK_DIR)/broken/enable
	CHECK_ODB=$(SLICE_DB) CHECK_OUT=$(CHECK_DIR)/broken/enable NETLIST=$(CHECK_DIR)/broken/enable/traced.v \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/broken/enable/scan_chains.log flow/check/scan_chains.tcl
	awk '/^ *SDFH/ && !done { flop = 1 } flop && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); flop = 0; done = 1 } \
	  { print }' $(CHECK_DIR)/broken/enable/traced.v > $(CHECK_DIR)/broken/enable/netlist.v
	! cmp -s $(CHECK_DIR)/broken/enable/traced.v $(CHECK_DIR)/broken/enable/netlist.v
	$(VERILATE) -Mdir $(CHECK_DIR)/broken/enable/obj $(GATE_MODELS) $(CHECK_DIR)/broken/enable/netlist.v \
	  tb/gate/scan_tb.sv > $(CHECK_DIR)/broken/enable/verilator.log 2>&1
	if $(CHECK_DIR)/broken/enable/obj/scan_tb +chains=$(CHECK_DIR)/broken/enable/chains.txt \
	    > $(CHECK_DIR)/broken/enable.txt 2>&1; then \
	  echo "scan check passed a flop with its scan enable tied low"; exit 1; fi
	grep -E '^FAIL chain [0-9]+: traced ok' $(CHECK_DIR)/broken/enable.txt
	@echo "scan check fails as it must on both broken copies"

# SCAN INPUTS
# The functional SDC's false path from scan_in rests on this structure in both routed levels.
SCAN_INPUTS = $(CHECK_OPENROAD) flow/check/scan_inputs.tcl

scan-inputs-check:
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(SLICE_ROUTED_DB) CHECK_LEVEL=pcc_slice $(SCAN_INPUTS) > $(CHECK_DIR)/scan_inputs_slice.txt 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL)  ' $(CHECK_DIR)/scan_inputs_slice.txt; exit $$status
	CHECK_ODB=$(TOP_ROUTED_DB) CHECK_LEVEL=pcc_top $(SCAN_INPUTS) > $(CHECK_DIR)/scan_inputs_top.txt 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL)  ' $(CHECK_DIR)/scan_inputs_top.txt; exit $$status

# The check must fail on a slice whose scan_in[0] also reaches a flop's D pin.
scan-inputs-check-fails:
	@mkdir -p $(CHECK_DIR)/broken
	CHECK_ODB=$(SLICE_ROUTED_DB) BAD_ODB=$(CHECK_DIR)/broken/joined.odb \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/broken/join_scan_input.log flow/check/join_scan_input.tcl
	if CHECK_ODB=$(CHECK_DIR)/broken/joined.odb CHECK_LEVEL=pcc_slice $(SCAN_INPUTS) \
	    > $(CHECK_DIR)/broken/joined.txt 2>&1; then \
	  echo "scan input check passed a scan input that reaches a D pin"; exit 1; fi
	grep -E '^FAIL  pcc_slice: scan_in\[0\] reaches .*/D ' $(CHECK_DIR)/broken/joined.txt

# FOUR-STATE RESET
# Icarus keeps every flop at x until the reset clears it. The slices of the top are the slice's netlist.
CLOCK_PERIODS = +clk_period=$(shell jq -r '.clocks[] | select(.port == "clk") | .period_ns' design.json) \
  +axil_period=$(shell jq -r '.clocks[] | select(.port == "axil_clk") | .period_ns' design.json)

# Compile and run one reset: output folder, netlists and options
define reset_run
	@mkdir -p $(1)
	iverilog -g2012 -DPCC_ENABLE_CHECK -s reset_tb -o $(1)/reset.vvp $(GATE_MODELS) $(2) tb/gate/reset_tb.sv
	vvp -n $(1)/reset.vvp $(CLOCK_PERIODS) $(RESET_ARGS) > $(1)/reset.txt 2>&1; \
	  status=$$?; grep -E '^(FAIL|after reset|reset check)' $(1)/reset.txt; exit $$status
endef

reset-check: reset-check-slice reset-check-top
	@echo "reset check: PASS at both levels"

reset-check-slice: $(CELL_MODELS)
	$(call reset_run,$(CHECK_DIR)/reset/pcc_slice,$(SLICE_NETLIST))

reset-check-top: $(CELL_MODELS)
	$(call reset_run,$(CHECK_DIR)/reset/pcc_top,-DPCC_TOP $(SLICE_NETLIST) $(TOP_NETLIST))

# ROUTED RESET
# Routed netlists are written from the final databases first. The top's run takes the slice's netlist
# from the slice's run.
ROUTED_DIR = $(CHECK_DIR)/reset/routed

reset-check-routed: reset-check-routed-slice reset-check-routed-top

reset-check-routed-slice: $(CELL_MODELS)
	@mkdir -p $(ROUTED_DIR)
	CHECK_ODB=$(SLICE_ROUTED_DB) NETLIST=$(ROUTED_DIR)/pcc_slice.v \
	  $(CHECK_OPENROAD) -log $(ROUTED_DIR)/pcc_slice.log flow/check/write_netlist.tcl
	$(call reset_run,$(ROUTED_DIR)/pcc_slice,$(ROUTED_DIR)/pcc_slice.v)

reset-check-routed-top: reset-check-routed-slice
	CHECK_ODB=$(TOP_ROUTED_DB) NETLIST=$(ROUTED_DIR)/pcc_top.v SLICE_LIB=$(SLICE_LIB_VIEW) \
	  $(CHECK_OPENROAD) -log $(ROUTED_DIR)/pcc_top.log flow/check/write_netlist.tcl
	$(call reset_run,$(ROUTED_DIR)/pcc_top,-DPCC_TOP $(ROUTED_DIR)/pcc_slice.v $(ROUTED_DIR)/pcc_top.v)

# The routed check must fail on a copy of the routed top whose bvalid flop has lost its D input.
reset-check-routed-fails: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/broken
	CHECK_ODB=$(TOP_ROUTED_DB) PORT=s_axil_bvalid BAD_ODB=$(CHECK_DIR)/broken/bvalid_cut.odb \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/broken/cut_reset_db.log flow/check/cut_reset_db.tcl
	if $(MAKE) --no-print-directory reset-check-routed-top CHECK_DIR=$(CHECK_DIR)/broken/routed \
	    CELL_MODELS=$(CELL_MODELS) TOP_ROUTED_DB=$(CHECK_DIR)/broken/bvalid_cut.odb \
	    > $(CHECK_DIR)/broken/routed.txt 2>&1; then \
	  echo "routed reset check passed a top whose bvalid flop is never reset"; exit 1; fi
	grep -m 1 '^cut: D of ' $(CHECK_DIR)/broken/cut_reset_db.log
	grep -m 3 -E '^FAIL s_axil_bvalid is' $(CHECK_DIR)/broken/routed.txt

# The check must fail on the slice with rst_n never asserted, and on a copy of the top whose bvalid
# flop has lost its D input.
reset-check-fails: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/broken
	if $(MAKE) --no-print-directory reset-check-slice CHECK_DIR=$(CHECK_DIR)/broken/no_reset \
	    CELL_MODELS=$(CELL_MODELS) RESET_ARGS=+no_reset > $(CHECK_DIR)/broken/no_reset.txt 2>&1; then \
	  echo "reset check passed a slice that was never reset"; exit 1; fi
	grep -m 3 -E '^FAIL clock enable unknown' $(CHECK_DIR)/broken/no_reset.txt
	CELL_MODELS=$(CELL_MODELS) NETLIST=$(TOP_NETLIST) TOP=pcc_top PORT=s_axil_bvalid \
	  BAD_NETLIST=$(CHECK_DIR)/broken/bvalid_cut.v $(YOSYS) -c flow/check/cut_reset.tcl
	if $(MAKE) --no-print-directory reset-check-top CHECK_DIR=$(CHECK_DIR)/broken/bvalid_cut \
	    CELL_MODELS=$(CELL_MODELS) TOP_NETLIST=$(CHECK_DIR)/broken/bvalid_cut.v \
	    > $(CHECK_DIR)/broken/bvalid_cut.txt 2>&1; then \
	  echo "reset check passed a top whose bvalid flop is never reset"; exit 1; fi
	grep -m 3 -E '^FAIL s_axil_bvalid is' $(CHECK_DIR)/broken/bvalid_cut.txt
	@echo "reset check fails as it must on both broken inputs"
