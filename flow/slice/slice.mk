SLICE_DIR ?= build/pcc_slice
SLICE_SETTINGS ?= flow/slice/settings.tcl
SLICE_SDC ?= constraints/pcc_slice.func.sdc
SLICE_RTL = rtl/common/pcc_pkg.sv rtl/common/pcc_bank.sv rtl/common/pcc_clock_gate.sv \
  $(sort $(wildcard rtl/slice/*.sv))
SLICE_ENV = OUT_DIR=$(SLICE_DIR) SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC)
SLICE_COMMON = flow/common/asap7.tcl flow/common/read_libs.tcl $(SLICE_SETTINGS)

.PHONY: pcc_slice-synth pcc_slice-floorplan pcc_slice-pdn pcc_slice-place ci-place clean-pcc_slice

pcc_slice-synth: $(SLICE_DIR)/1_synth.v
pcc_slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
pcc_slice-pdn: $(SLICE_DIR)/2_pdn.odb
pcc_slice-place: $(SLICE_DIR)/3_place.odb

$(SLICE_DIR)/1_synth.v: $(SLICE_RTL) flow/slice/synth.tcl $(SLICE_COMMON)
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	RTL_FILES="$(SLICE_RTL)" $(SLICE_ENV) $(YOSYS) -l $(SLICE_DIR)/logs/1_synth.log -c flow/slice/synth.tcl

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v flow/slice/floorplan.tcl flow/slice/fences.tcl \
    flow/common/scan_swap.tcl $(SLICE_COMMON)
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/2_floorplan.log flow/slice/floorplan.tcl

$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON)
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/2_pdn.log flow/slice/pdn.tcl

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_pdn.odb $(SLICE_SDC) flow/slice/place.tcl flow/slice/fences.tcl \
    flow/common/scan_stitch.tcl flow/common/vt_share.tcl flow/common/layout_image.py $(SLICE_COMMON)
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/3_place.log flow/slice/place.tcl
	klayout -b -r flow/common/layout_image.py -rd boxes=$(SLICE_DIR)/reports/3_place_boxes.txt \
	  -rd image=$(SLICE_DIR)/3_place.png

# CI
ci-place: $(SLICE_DIR)/3_place.odb
	ODB=$< $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/ci_place.log flow/common/check_place.tcl
	! grep -E '\[WARNING (STA|ORD)-[0-9]+\] .*(not found|no valid objects)' $(SLICE_DIR)/logs/ci_place.log

clean-pcc_slice:
	rm -rf $(SLICE_DIR)
