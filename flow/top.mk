TOP_DIR ?= build/pcc_top
TOP_SETTINGS ?= flow/top/settings.tcl
TOP_RTL = rtl/common/pcc_pkg.sv rtl/common/pcc_bank.sv rtl/common/pcc_clock_gate.sv \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ENV = OUT_DIR=$(TOP_DIR) SETTINGS=$(TOP_SETTINGS)
TOP_COMMON = flow/common/asap7.tcl flow/common/read_libs.tcl $(TOP_SETTINGS)
SLICE_VIEWS = $(SLICE_DIR)/pcc_slice.lef $(SLICE_DIR)/pcc_slice_ss.lib $(SLICE_DIR)/pcc_slice_tt.lib \
  $(SLICE_DIR)/pcc_slice_ff.lib

.PHONY: pcc_top-synth pcc_slice-views pcc_top-floorplan pcc_top-place clean-pcc_top
.PHONY: floorplan-check floorplan-check-slice floorplan-check-top floorplan-check-fails

pcc_top-synth: $(TOP_DIR)/1_synth.v
pcc_slice-views: $(SLICE_VIEWS)
pcc_top-floorplan: $(TOP_DIR)/2_floorplan.odb
pcc_top-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/1_synth.v: $(TOP_RTL) flow/top/synth.tcl flow/common/abc_delay.script $(TOP_COMMON)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	RTL_FILES="$(TOP_RTL)" $(TOP_ENV) $(YOSYS) -l $(TOP_DIR)/logs/1_synth.log -c flow/top/synth.tcl

# SLICE VIEWS
# Each Liberty view is written in a session of its own corner.
$(SLICE_DIR)/pcc_slice.lef: $(SLICE_DIR)/3_place.odb flow/top/slice_lef.tcl
	SLICE_ODB=$< SLICE_LEF=$@ $(OPENROAD) -log $(SLICE_DIR)/logs/pcc_slice_lef.log flow/top/slice_lef.tcl

$(SLICE_DIR)/pcc_slice_%.lib: $(SLICE_DIR)/3_place.odb flow/top/slice_lib.tcl constraints/pcc_slice.func.sdc
	SLICE_ODB=$< CORNER=$* SLICE_LIB=$@ $(OPENROAD) -log $(SLICE_DIR)/logs/pcc_slice_$*_lib.log \
	  flow/top/slice_lib.tcl

# FLOORPLAN AND PLACEMENT
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(SLICE_DIR)/pcc_slice.lef flow/top/floorplan.tcl \
    flow/common/scan_swap.tcl $(TOP_COMMON)
	SLICE_LEF=$(SLICE_DIR)/pcc_slice.lef $(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/2_floorplan.log \
	  flow/top/floorplan.tcl

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(SLICE_DIR)/pcc_slice_ss.lib constraints/pcc_top.func.sdc \
    flow/top/place.tcl flow/common/scan_stitch.tcl $(TOP_COMMON)
	SLICE_LIB=$(SLICE_DIR)/pcc_slice_ss.lib QT_QPA_PLATFORM=offscreen $(TOP_ENV) \
	  $(OPENROAD) -log $(TOP_DIR)/logs/3_place.log flow/top/place.tcl

# FLOORPLAN AND SCAN CHECK
CHECK = openroad -no_init -no_splash -exit flow/check/floorplan.tcl

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice: $(SLICE_DIR)/3_place.odb
	CHECK_ODB=$< CHECK_SETTINGS=$(SLICE_SETTINGS) $(CHECK)

floorplan-check-top: $(TOP_DIR)/3_place.odb
	CHECK_ODB=$< CHECK_SETTINGS=$(TOP_SETTINGS) $(CHECK)

# The check must fail on a missing database and on a copy of the top with S0 mirrored.
floorplan-check-fails: $(TOP_DIR)/3_place.odb
	@mkdir -p $(TOP_DIR)/check
	if CHECK_ODB=$(TOP_DIR)/check/missing.odb CHECK_SETTINGS=$(TOP_SETTINGS) $(CHECK) \
	    > $(TOP_DIR)/check/missing.txt; then \
	  echo "floorplan check passed a missing database"; exit 1; fi
	grep 'CHECK_ODB does not name a readable file' $(TOP_DIR)/check/missing.txt
	CHECK_ODB=$< BAD_ODB=$(TOP_DIR)/check/mirrored.odb $(OPENROAD) -log $(TOP_DIR)/check/mirrored.log \
	  flow/check/mirror_slice.tcl
	if CHECK_ODB=$(TOP_DIR)/check/mirrored.odb CHECK_SETTINGS=$(TOP_SETTINGS) $(CHECK) \
	    > $(TOP_DIR)/check/mirrored.txt; then \
	  echo "floorplan check passed a mirrored slice"; exit 1; fi
	grep 'S0 .* is MY, not R0' $(TOP_DIR)/check/mirrored.txt

clean-pcc_top:
	rm -rf $(TOP_DIR)
