include flow/common/held.mk

SLICE_DIR ?= build/pcc_slice
SLICE_SETTINGS ?= flow/slice/settings.tcl
SLICE_SDC ?= constraints/pcc_slice.func.sdc
SLICE_RTL = rtl/common/pcc_pkg.sv rtl/common/pcc_bank.sv rtl/common/pcc_clock_gate.sv \
  $(sort $(wildcard rtl/slice/*.sv))
SLICE_ENV = OUT_DIR=$(SLICE_DIR) SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC)
SLICE_COMMON = flow/common/asap7.tcl flow/common/read_libs.tcl $(SLICE_SETTINGS)

.PHONY: pcc_slice-synth pcc_slice-floorplan pcc_slice-pdn pcc_slice-place ci-place clean-pcc_slice
.PHONY: pcc_slice-cts pcc_slice-grt pcc_slice-route pcc_slice-final pcc_slice-gds pcc_slice-clock-tree

pcc_slice-synth: $(SLICE_DIR)/1_synth.v
pcc_slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
pcc_slice-pdn: $(SLICE_DIR)/2_pdn.odb
pcc_slice-place: $(SLICE_DIR)/3_place.odb
pcc_slice-cts: $(SLICE_DIR)/4_cts.odb
pcc_slice-grt: $(SLICE_DIR)/5_1_grt.odb
pcc_slice-route: $(SLICE_DIR)/5_2_route.odb
pcc_slice-final: $(SLICE_DIR)/6_final.odb
pcc_slice-gds: $(SLICE_DIR)/6_final.gds

$(SLICE_DIR)/1_synth.v: $(SLICE_RTL) flow/slice/synth.tcl flow/common/abc_delay.script $(SLICE_COMMON)
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	RTL_FILES="$(SLICE_RTL)" $(SLICE_ENV) $(YOSYS) -l $(SLICE_DIR)/logs/1_synth.log -c flow/slice/synth.tcl

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v flow/slice/floorplan.tcl flow/slice/fences.tcl \
    flow/common/scan_swap.tcl $(SLICE_COMMON)
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/2_floorplan.log flow/slice/floorplan.tcl

# The grid's check of the top's M7 straps reads the top's settings. They are no prerequisite, since
# the check changes no database.
$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON)
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/2_pdn.log flow/slice/pdn.tcl

# The check must stop the grid on the M7 offsets of the old 10.8 um grid, whose last VDD strap
# overhangs the slice's M6 straps at the east edge.
PDN_FAILS_DIR = build/pdn_check_fails
.PHONY: pdn-check-fails
pdn-check-fails: $(SLICE_DIR)/2_floorplan.odb
	rm -rf $(PDN_FAILS_DIR) && mkdir -p $(PDN_FAILS_DIR)/logs $(PDN_FAILS_DIR)/reports
	cp $(SLICE_DIR)/2_floorplan.odb $(PDN_FAILS_DIR)/
	sed 's/^set vdd_strap_offset .*/set vdd_strap_offset 2.7/' flow/top/settings.tcl > $(PDN_FAILS_DIR)/settings.tcl
	grep -q '^set vdd_strap_offset 2.7$$' $(PDN_FAILS_DIR)/settings.tcl
	if TOP_SETTINGS=$(PDN_FAILS_DIR)/settings.tcl OUT_DIR=$(PDN_FAILS_DIR) SETTINGS=$(SLICE_SETTINGS) \
	    SDC_FILE=$(SLICE_SDC) $(OPENROAD) flow/slice/pdn.tcl > $(PDN_FAILS_DIR)/logs/2_pdn.log 2>&1; then \
	  echo "the grid's strap check passed a wrong M7 offset"; exit 1; fi
	grep "VDD M7 strap at x = .* overhangs the end of the M6 strap" $(PDN_FAILS_DIR)/logs/2_pdn.log
	@echo "the grid's strap check fails as it must on a wrong M7 offset"

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_pdn.odb $(SLICE_SDC) flow/slice/place.tcl flow/slice/fences.tcl \
    flow/common/scan_stitch.tcl flow/common/scan_chains.tcl flow/common/vt_share.tcl flow/common/write_boxes.tcl \
    flow/common/layout_image.py $(SLICE_COMMON)
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/3_place.log flow/slice/place.tcl
	klayout -b -r flow/common/layout_image.py -rd boxes=$(SLICE_DIR)/reports/3_place_boxes.txt \
	  -rd image=$(SLICE_DIR)/3_place.png

SLICE_STAGE = flow/common/load_stage.tcl flow/common/read_corners.tcl flow/slice/fences.tcl $(SLICE_COMMON)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb flow/common/cts.tcl flow/common/scan_reorder.tcl flow/common/scan_chains.tcl \
    flow/common/clock_sinks.tcl \
    flow/common/clock_report.tcl $(SLICE_STAGE)
	STAGE_INPUT=3_place.odb $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/4_cts.log flow/common/cts.tcl

# CLOCK TREE REPORT
# Levels, buffers, gates and the split of the insertion delay, after the tree on estimated wires and on the
# routed slice from its extraction.
pcc_slice-clock-tree: $(SLICE_DIR)/reports/4_cts_clock_tree.txt $(SLICE_DIR)/reports/6_final_clock_tree.txt

$(SLICE_DIR)/reports/4_cts_clock_tree.txt: $(SLICE_DIR)/4_cts.odb flow/common/clock_tree_report.tcl $(SLICE_STAGE)
	STAGE_INPUT=4_cts.odb $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/4_cts_clock_tree.log \
	  flow/common/clock_tree_report.tcl

$(SLICE_DIR)/reports/6_final_clock_tree.txt: $(SLICE_DIR)/6_final.odb flow/common/clock_tree_report.tcl $(SLICE_STAGE)
	STAGE_INPUT=6_final.odb CLOCK_TREE_SPEF=$(SLICE_DIR)/6_final.spef $(SLICE_ENV) $(OPENROAD) \
	  -log $(SLICE_DIR)/logs/6_final_clock_tree.log flow/common/clock_tree_report.tcl

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/4_cts.odb flow/common/grt.tcl $(SLICE_STAGE)
	STAGE_INPUT=4_cts.odb $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/5_1_grt.log flow/common/grt.tcl

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_1_grt.odb flow/common/droute.tcl $(SLICE_STAGE)
	STAGE_INPUT=5_1_grt.odb $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/5_2_route.log flow/common/droute.tcl

$(SLICE_DIR)/5_3_eco.odb: $(SLICE_DIR)/5_2_route.odb flow/common/eco.tcl $(SLICE_STAGE)
	STAGE_INPUT=5_2_route.odb ECO_STAGE=5_3_eco ECO_SDC=constraints/pcc_slice.func.sdc $(SLICE_ENV) $(OPENROAD) \
	  -log $(SLICE_DIR)/logs/5_3_eco.log flow/common/eco.tcl

$(SLICE_DIR)/5_4_eco_shift.odb: $(SLICE_DIR)/5_3_eco.odb flow/common/eco.tcl constraints/pcc_slice.shift.sdc $(SLICE_STAGE)
	STAGE_INPUT=5_3_eco.odb ECO_STAGE=5_4_eco_shift ECO_SDC=constraints/pcc_slice.shift.sdc $(SLICE_ENV) $(OPENROAD) \
	  -log $(SLICE_DIR)/logs/5_4_eco_shift.log flow/common/eco.tcl

# Each full ECO pass routes every signal net again (about 45 minutes on 8 threads for the slice), and
# its route moved slews on the scan-enable tree past the limit that its repair had met. The fix pass
# repairs the routed slice again and routes only its changed nets beside every other wire.
$(eval $(call held_eco,$(SLICE_DIR),5_4_fix,5_3_eco,constraints/pcc_slice.func.sdc,$(SLICE_ENV),$(SLICE_STAGE),,\
  $(SLICE_SETTINGS)))

# The held pass leaves corner spacing between its rerouted nets and the wires that it held, which the
# scratch session's router does not check. The last pass therefore routes every signal net again from
# its guides, as the full ECO pass does, and no held route comes after it. Ahead of that route it gives
# the leaf buffers whose registers read more than 68 ps of clock slew at SS the next larger buffer
# (about 55 ps at TT, against sign-off's 60), and repairs on the held pass's routed wires as that pass
# does: port register leaves, slew, hold and setup. Slew is repaired at a margin of 40%, not the level's
# 20%, the nets that the repair creates are timed on wires estimated from placement (the extraction
# gives them none), and no net may drive more than 32 loads: on the slice only scan-enable nets drive
# more than 16, and routed they read 1.4 to 2.4 times their placement estimate (one BUFx24 driving
# 70 SE pins over 31 x 18 um, 169 ps estimated, read 404 ps routed). Its rules name no cell or net,
# so they hold for any build of the chain.
$(SLICE_DIR)/5_7_route.odb: $(SLICE_DIR)/5_4_fix.odb flow/common/eco.tcl flow/common/clock_leaf.tcl \
    flow/common/port_skew.tcl $(SLICE_STAGE)
	STAGE_INPUT=5_4_fix.odb ECO_STAGE=5_7_route ECO_SDC=constraints/pcc_slice.func.sdc ECO_CLOCK_LEAF_SLEW=68 \
	  ECO_SLEW_MARGIN=40 ECO_ESTIMATE_NEW_NETS=1 ECO_MAX_FANOUT=32 ECO_ROUTE_ALL=1 $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/5_7_route.log flow/common/eco.tcl

# The clock leaves of the last pass are judged at SS against a threshold that assumes TT reads about 0.81
# of SS. A leaf whose slew is set by its wire reads nearer its SS figure at TT, so this step times the
# routed slice at TT alone, as sign-off does, and gives each leaf buffer whose register clock pins read
# more than 58 ps there (sign-off's limit is 60) the same buffer in the next faster threshold flavour,
# which changes no place and no wire (flow/common/leaf_vt.tcl). The step's database is then timed at SS
# and FF (flow/common/leaf_timing.tcl), and the chain stops if setup or hold is missed.
$(SLICE_DIR)/5_8_leaf.odb: $(SLICE_DIR)/5_7_route.odb flow/common/leaf_vt.tcl flow/common/leaf_timing.tcl $(SLICE_STAGE)
	STAGE_INPUT=5_7_route LEAF_STAGE=5_8_leaf LEAF_TT_SLEW=58 $(SLICE_ENV) $(OPENROAD) \
	  -log $(SLICE_DIR)/logs/5_8_leaf.log flow/common/leaf_vt.tcl
	STAGE_INPUT=5_8_leaf.odb $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/5_8_leaf_timing.log \
	  flow/common/leaf_timing.tcl || { rm -f $@; exit 1; }

SLICE_FINAL_INPUT ?= 5_8_leaf
$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/$(SLICE_FINAL_INPUT).odb flow/common/final.tcl flow/common/vt_share.tcl $(SLICE_STAGE)
	STAGE_INPUT=$(SLICE_FINAL_INPUT).odb $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/6_final.log flow/common/final.tcl

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb flow/common/gds.mk
	$(MAKE) -f flow/common/gds.mk GDS_DIR=$(SLICE_DIR) GDS_DESIGN=pcc_slice

# CI
ci-place: $(SLICE_DIR)/3_place.odb
	ODB=$< $(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/ci_place.log flow/common/check_place.tcl
	! grep -E '\[WARNING (STA|ORD)-[0-9]+\] .*(not found|no valid objects)' $(SLICE_DIR)/logs/ci_place.log

clean-pcc_slice:
	rm -rf $(SLICE_DIR)
