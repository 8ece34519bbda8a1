TOP_DIR ?= build/pcc_top
TOP_SETTINGS ?= flow/top/settings.tcl
TOP_RTL = rtl/common/pcc_pkg.sv rtl/common/pcc_bank.sv rtl/common/pcc_clock_gate.sv \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ENV = OUT_DIR=$(TOP_DIR) SETTINGS=$(TOP_SETTINGS) SDC_FILE=constraints/pcc_top.func.sdc
TOP_COMMON = flow/common/asap7.tcl flow/common/read_libs.tcl $(TOP_SETTINGS)
SLICE_VIEWS = $(SLICE_DIR)/pcc_slice.lef $(SLICE_DIR)/pcc_slice_ss.lib $(SLICE_DIR)/pcc_slice_tt.lib \
  $(SLICE_DIR)/pcc_slice_ff.lib

.PHONY: pcc_top-synth pcc_slice-views pcc_top-floorplan pcc_top-place clean-pcc_top
.PHONY: pcc_top-cts pcc_top-grt pcc_top-route pcc_top-final pcc_top-gds
.PHONY: floorplan-check floorplan-check-slice floorplan-check-top floorplan-check-fails

pcc_top-synth: $(TOP_DIR)/1_synth.v
pcc_slice-views: $(SLICE_VIEWS)
pcc_top-floorplan: $(TOP_DIR)/2_floorplan.odb
pcc_top-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/1_synth.v: $(TOP_RTL) flow/top/synth.tcl flow/common/abc_delay.script $(TOP_COMMON)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	RTL_FILES="$(TOP_RTL)" $(TOP_ENV) $(YOSYS) -l $(TOP_DIR)/logs/1_synth.log -c flow/top/synth.tcl

# SLICE VIEWS
# Each Liberty view is written in a session of its own corner, beside a report of the slice's clock
# insertion as the view times it.
# Sign-off takes the views of the routed slice. CI, which stops at placement, takes them from the placed
# slice with a tree built in the view's own session.
SLICE_VIEW_ODB ?= $(SLICE_DIR)/6_final.odb

$(SLICE_DIR)/pcc_slice.lef: $(SLICE_VIEW_ODB) flow/top/slice_lef.tcl
	SLICE_ODB=$< SLICE_LEF=$@ $(OPENROAD) -log $(SLICE_DIR)/logs/pcc_slice_lef.log flow/top/slice_lef.tcl

$(SLICE_DIR)/pcc_slice_%.lib $(SLICE_DIR)/pcc_slice_%_clock.txt: $(SLICE_VIEW_ODB) flow/top/slice_lib.tcl \
    flow/common/clock_report.tcl constraints/pcc_slice.func.sdc
	SLICE_ODB=$< CORNER=$* SLICE_LIB=$(SLICE_DIR)/pcc_slice_$*.lib $(OPENROAD) -log $(SLICE_DIR)/logs/pcc_slice_$*_lib.log \
	  flow/top/slice_lib.tcl

# FLOORPLAN AND PLACEMENT
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(SLICE_DIR)/pcc_slice.lef flow/top/floorplan.tcl \
    flow/common/scan_swap.tcl $(TOP_COMMON)
	SLICE_LEF=$(SLICE_DIR)/pcc_slice.lef $(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/2_floorplan.log \
	  flow/top/floorplan.tcl

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(SLICE_DIR)/pcc_slice_ss.lib constraints/pcc_top.func.sdc \
    flow/top/place.tcl flow/top/level.tcl flow/common/scan_stitch.tcl flow/common/scan_chains.tcl \
    $(TOP_COMMON)
	SLICE_LIB=$(SLICE_DIR)/pcc_slice_ss.lib QT_QPA_PLATFORM=offscreen $(TOP_ENV) \
	  $(OPENROAD) -log $(TOP_DIR)/logs/3_place.log flow/top/place.tcl

# CLOCK TREE, ROUTE AND GDS
TOP_STAGE = flow/common/load_stage.tcl flow/common/read_corners.tcl flow/top/level.tcl constraints/pcc_top.func.sdc \
  $(TOP_COMMON) \
  $(SLICE_DIR)/pcc_slice_ss.lib $(SLICE_DIR)/pcc_slice_ff.lib
SLICE_CLOCK_REPORT ?= $(SLICE_DIR)/pcc_slice_ss_clock.txt
TOP_STAGE_ENV = $(TOP_ENV) BLOCK_LIB_SLOW=$(SLICE_DIR)/pcc_slice_ss.lib BLOCK_LIB_FAST=$(SLICE_DIR)/pcc_slice_ff.lib

pcc_top-cts: $(TOP_DIR)/4_cts.odb
pcc_top-grt: $(TOP_DIR)/5_1_grt.odb
pcc_top-route: $(TOP_DIR)/5_2_route.odb
pcc_top-final: $(TOP_DIR)/6_final.odb
pcc_top-gds: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb flow/common/cts.tcl flow/common/scan_reorder.tcl flow/common/scan_chains.tcl \
    flow/common/clock_sinks.tcl \
    flow/common/clock_report.tcl $(SLICE_CLOCK_REPORT) $(TOP_STAGE)
	STAGE_INPUT=3_place.odb BLOCK_CLOCK_REPORT=$(SLICE_CLOCK_REPORT) $(TOP_STAGE_ENV) $(OPENROAD) \
	  -log $(TOP_DIR)/logs/4_cts.log flow/common/cts.tcl

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/common/grt.tcl $(TOP_STAGE)
	STAGE_INPUT=4_cts.odb $(TOP_STAGE_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_1_grt.log flow/common/grt.tcl

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb flow/common/droute.tcl $(TOP_STAGE)
	STAGE_INPUT=5_1_grt.odb $(TOP_STAGE_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_2_route.log flow/common/droute.tcl

# The routed top goes through one ECO pass: repair on its extracted wires, repeaters on long clock
# branches and later leaves for early port registers, with the crossing nets held (level.tcl). Every
# signal wire is then removed and the top is routed again from its guides. The held route of earlier
# passes left 475 corner-spacing markers beside its special shapes, and the stage that routed the top
# again after it doubled the time.
# awready and wready are gated by rst_n_q, a clk register, so that path has half a clk period less the
# 750 ps budget, 163 ps with the uncertainty. At global route it read -57.1 ps at SS behind the reset
# register's SDFHx1 (92 ps from its clock to QN); an SDFHx4 there read 23 ps better.
TOP_RESIZE = rst_n_q$$_DFF_P_=SDFHx4_ASAP7_75t_R
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_route.odb flow/common/eco.tcl flow/common/port_skew.tcl $(TOP_STAGE)
	STAGE_INPUT=5_2_route.odb ECO_STAGE=5_3_eco ECO_SDC=constraints/pcc_top.func.sdc ECO_CLOCK_SPAN=120 \
	  ECO_RESIZE='$(TOP_RESIZE)' $(TOP_STAGE_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_3_eco.log flow/common/eco.tcl

# The shift-mode pass stays out of the chain: 'make $(TOP_DIR)/5_4_eco_shift.odb' runs a full pass.
$(TOP_DIR)/5_4_eco_shift.odb: $(TOP_DIR)/5_3_eco.odb flow/common/eco.tcl constraints/pcc_top.shift.sdc $(TOP_STAGE)
	STAGE_INPUT=5_3_eco.odb ECO_STAGE=5_4_eco_shift ECO_SDC=constraints/pcc_top.shift.sdc $(TOP_STAGE_ENV) $(OPENROAD) \
	  -log $(TOP_DIR)/logs/5_4_eco_shift.log flow/common/eco.tcl

# The closure pass (close.tcl) takes the routed top from the ECO pass: the south tap's chain, wide
# clock leaves, surplus hold buffers and the wide M7 rule on crossing nets that miss the slew limit.
$(TOP_DIR)/5_4_close.odb: $(TOP_DIR)/5_3_eco.odb flow/top/close.tcl flow/common/port_skew.tcl flow/common/hold_trim.tcl $(TOP_STAGE)
	STAGE_INPUT=5_3_eco.odb ECO_STAGE=5_4_close ECO_SDC=constraints/pcc_top.func.sdc $(TOP_STAGE_ENV) $(OPENROAD) \
	  -log $(TOP_DIR)/logs/5_4_close.log flow/top/close.tcl

# The trim pass routes its changed nets beside every other wire (routed again from the guides, the
# top of the RTL before the handshake mend lost 45 ps of setup on the reset's path across both rows,
# m6-top-trim-2). It
# - moves register clock pins that stand far from their leaf buffer, with a slow edge, to nearer leaves
#   of their tap;
# - delays axil_clk by one stage of its delay chain: the mean of its registers, from which the output
#   budget of awready counts, stood after the clk register that gates it (the ECO pass read -38.9 ps
#   there, m8-top-eco-1), and the clk and axil_clk paths between registers kept over 100 ps of setup;
# - takes the reset register's clock from higher up the south tap's tree, as far as the port register
#   window and the slack of its other paths allow;
# - repairs hold after those edits: the ECO pass's repeaters on two long axil_clk branches left two
#   write-data registers clocked late against their inputs (-57.4 ps);
# - routes again the nets that the closure pass's route left in violation (2 shorts on M6 against a
#   slice's edge in m8-top-close-1).
TOP_DELAY_CLOCK_NETS = axil_clk_delayed_17
TOP_EARLY_REGISTERS = rst_n_q$$$$_DFF_P_
$(eval $(call held_eco,$(TOP_DIR),5_5_trim,5_4_close,constraints/pcc_top.func.sdc,\
  $(TOP_STAGE_ENV) ECO_REPAIR=0 ECO_CLOCK_SLEW=60 ECO_CLOCK_REACH=30 ECO_DELAY_CLOCK_NETS='$(TOP_DELAY_CLOCK_NETS)' \
  ECO_EARLY_REGISTERS='$(TOP_EARLY_REGISTERS)' ECO_HOLD_REPAIR=1 ECO_DRC_REPORT=$(TOP_DIR)/reports/5_4_close_drc.rpt,\
  $(TOP_STAGE),$(SLICE_DIR)/pcc_slice.lef,\
  $(TOP_SETTINGS)))

# The skew pass reads the trim pass's routed wires.
# - In the flow's report of the trim pass's final database (m8-top-trim-1) four readout registers
#   missed setup at SS by up to 11.3 ps: their leaves, split off by the closure pass or left by the
#   trim pass's pin moves, clocked them about 35 ps before the leaf of their launch registers. Each of
#   those three leaves gets one buffer of its driver's cell ahead of its sinks (ECO_DELAY_CLOCK_NETS);
#   the registers on them keep at least 59 ps of setup on their own outputs and 82 ps of hold on their
#   inputs in that report.
# - Earlier passes repaired the pilot inputs' hold against a budget reference that the SDC picked
#   before the wires were annotated, 25 ps before sign-off's at SS (m9-top-signoff-1, where 10 pilot
#   inputs then missed setup by up to 22.1 ps). Endpoints within 10 ps of setup give up hold buffers on
#   their own path while 12 ps of hold stay at FF (ECO_SURPLUS_HOLD), and tlast's last buffer ahead of
#   tready_q's gate, which that walk does not reach, comes out by name (ECO_REMOVE_BUFFERS).
# - Sign-off's clock group read the axil_clk port registers 131.6 ps apart at SS against a window of
#   94.1 ps (m9-top-signoff-1): eleven write registers in the spine, clocked through the ECO pass's
#   repeaters on two branches that cross a slice row, stood 93 to 131 ps after the mean. The four
#   behind a repair buffer on one branch (wire22662) join the seven on the other branch's repeater
#   (ECO_REMOVE_BUFFERS, ECO_CLOCK_MOVES), and the two branches that hold the other 61 registers each
#   get one more BUFx12f (ECO_DELAY_CLOCK_NETS), which moves the mean about 17 ps later; on placement
#   estimates the registers then lie from -19 to +70 ps of it, and the output budget of awready, which
#   counts from that mean, gains 21 ps.
# - Two gates on tvalid's path to tready_q take faster cells (ECO_RESIZE), and hold is repaired after
#   the clock edits (ECO_HOLD_REPAIR). That repair ran on estimated wires for the nets it changed, and
#   the routed pass read idle_seen, an axil_clk register behind a clk register, 0.7 ps short of hold
#   at FF (m9-top-skew-2): one BUFx2 goes ahead of its input (ECO_DELAY_PINS).
# - The held route does not check corner spacing against the wires that it holds, so both nets of each
#   corner-spacing pair that sign-off's routing group names are routed again with the pass
#   (ECO_REROUTE_NETS from flow/top/spacing_nets.txt, written by flow/top/spacing_nets.py from the
#   routing group's violations.txt), but for nets held across a slice row, which keep their wires.
TOP_SKEW_CLOCK_NETS = close_leaf_2_net close_leaf_3_net clknet_leaf_13_clk_tap_spine_out \
  clknet_1_1_0_axil_clk clknet_2_0_0_axil_clk
TOP_SKEW_RESIZE = _30935_=AND5x2_ASAP7_75t_SL _30934_=NOR2x1_ASAP7_75t_SL
TOP_SKEW_REMOVE = hold29477 wire22662
TOP_SKEW_MOVES = $(foreach register,write_data[28] write_data[24] write_address[3] write_address[4],\
  u_registers.$(register)$$$$_DFFE_PP_=clknet_3_2_0_axil_clk)
TOP_SPACING_NETS ?= flow/top/spacing_nets.txt
$(eval $(call held_eco,$(TOP_DIR),5_6_skew,5_5_trim,constraints/pcc_top.func.sdc,\
  $(TOP_STAGE_ENV) ECO_REPAIR=0 ECO_DELAY_CLOCK_NETS='$(TOP_SKEW_CLOCK_NETS)' ECO_RESIZE='$(TOP_SKEW_RESIZE)' \
  ECO_SURPLUS_HOLD=1 ECO_REMOVE_BUFFERS='$(TOP_SKEW_REMOVE)' ECO_CLOCK_MOVES='$(TOP_SKEW_MOVES)' ECO_HOLD_REPAIR=1 \
  ECO_DELAY_PINS='u_registers.idle_seen$$$$_SDFF_PN0_/D' ECO_DELAY_CELL=BUFx2_ASAP7_75t_R \
  ECO_REROUTE_NETS='$$(shell cat $(TOP_SPACING_NETS))',\
  $(TOP_STAGE) $(TOP_SPACING_NETS),$(SLICE_DIR)/pcc_slice.lef,$(TOP_SETTINGS)))

# The spacing pass reads the skew pass's routed wires and routes again, beside every other wire, only
# the net of each corner-spacing pair that the skew pass routed (flow/top/spacing_nets_7.txt, written
# by flow/top/spacing_nets.py --prefer build/pcc_top/5_6_skew_routed.txt from the routing group's
# violations.txt of m9-top-signoff-2: 44 pairs, 34 nets). The held route does not see corner spacing
# against the wires that it holds (its scratch session ended with 0 violations where sign-off read 44,
# each beside a held wire), so each round leaves new pairs in proportion to the nets that it routes:
# the skew pass routed 413 nets again each time and left 85, 59 and 44 pairs; routing the pass's own
# net of each pair, and holding the other, routes a tenth as many.
TOP_SPACING_NETS_7 ?= flow/top/spacing_nets_7.txt
$(eval $(call held_eco,$(TOP_DIR),5_7_spacing,5_6_skew,constraints/pcc_top.func.sdc,\
  $(TOP_STAGE_ENV) ECO_REPAIR=0 ECO_REROUTE_NETS='$$(shell cat $(TOP_SPACING_NETS_7))',\
  $(TOP_STAGE) $(TOP_SPACING_NETS_7),$(SLICE_DIR)/pcc_slice.lef,$(TOP_SETTINGS)))

# ROUTE AGAIN FROM THE GUIDES
# The spacing pass cleared 29 of the 44 pairs and left 19 new ones beside other held wires, 34 in all
# (m10-top-route-check-1): in the scratch session the held wires are special nets, and the router's
# check sees no corner spacing against them (a check of the scratch session's routed DEF around the
# south cluster found 0 markers where sign-off finds 11). Routing the pass's own net again gave the
# same wire where nothing else moved. The pairs crowd two spots at the die's middle, the north strip
# and the south edge, where each net routed again met a new held wire at a rate of one in two. Every
# signal wire is therefore removed and routed again from the guides, as the closure pass did, so that
# the router sees every corner; no cell changes.
$(TOP_DIR)/5_8_route.odb: $(TOP_DIR)/5_7_spacing.odb flow/common/eco.tcl $(TOP_STAGE)
	STAGE_INPUT=5_7_spacing.odb ECO_STAGE=5_8_route ECO_SDC=constraints/pcc_top.func.sdc ECO_REPAIR=0 ECO_ROUTE_ALL=1 \
	  $(TOP_STAGE_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_8_route.log flow/common/eco.tcl

# FIX PASS
# The route from the guides (m10-top-route-1) ended with one violation in the router's report, a
# short on M6 between net27655 and the edge of g_slice[5], and with setup -41.9 ps at SS on one endpoint:
# u_sequencer.idle at the south edge, behind a net held across both slice rows (net13802) that the route
# took 111 ps long with 336 ps of slew. The register keeps 187 ps of hold at FF on its input and 536 ps
# of setup on its own outputs, so its clock pin takes four BUFx2 in series, about 60 ps later, and the
# short's net is routed again beside every other wire. With the later clock alone its scan input missed
# hold by 15.6 ps at FF (m10-top-fix-1), so that pin takes four BUFx2 too.
TOP_FIX_DELAY_PINS = $(foreach n,1 2 3 4,u_sequencer.idle$$$$_SDFF_PN0_/CLK u_sequencer.idle$$$$_SDFF_PN0_/SI)
$(eval $(call held_eco,$(TOP_DIR),5_9_fix,5_8_route,constraints/pcc_top.func.sdc,\
  $(TOP_STAGE_ENV) ECO_REPAIR=0 ECO_DELAY_PINS='$(TOP_FIX_DELAY_PINS)' ECO_DELAY_CELL=BUFx2_ASAP7_75t_R \
  ECO_DRC_REPORT=$(TOP_DIR)/reports/5_8_route_drc.rpt,\
  $(TOP_STAGE),$(SLICE_DIR)/pcc_slice.lef,$(TOP_SETTINGS)))

TOP_FINAL_INPUT ?= 5_9_fix
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/$(TOP_FINAL_INPUT).odb flow/common/final.tcl flow/common/vt_share.tcl $(TOP_STAGE)
	STAGE_INPUT=$(TOP_FINAL_INPUT).odb $(TOP_STAGE_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/6_final.log flow/common/final.tcl

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/pcc_slice.lef flow/common/gds.mk
	$(MAKE) -f flow/common/gds.mk GDS_DIR=$(TOP_DIR) GDS_DESIGN=pcc_top GDS_EXTRA=$(SLICE_DIR)/6_final.gds \
	  GDS_EXTRA_LEFS=$(SLICE_DIR)/pcc_slice.lef

# FLOORPLAN AND SCAN CHECK
CHECK = openroad -no_init -no_splash -exit flow/check/floorplan.tcl

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice: $(SLICE_DIR)/3_place.odb
	CHECK_ODB=$< CHECK_SETTINGS=$(SLICE_SETTINGS) $(CHECK)

floorplan-check-top: $(TOP_DIR)/3_place.odb
	CHECK_ODB=$< CHECK_SETTINGS=$(TOP_SETTINGS) $(CHECK)

# The check must fail on a missing database, on a copy of the top with S0 mirrored and on one with S0
# moved 0.108 um east, off its straps.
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
	CHECK_ODB=$< BAD_ODB=$(TOP_DIR)/check/moved.odb $(OPENROAD) -log $(TOP_DIR)/check/moved.log \
	  flow/check/move_slice.tcl
	if CHECK_ODB=$(TOP_DIR)/check/moved.odb CHECK_SETTINGS=$(TOP_SETTINGS) $(CHECK) \
	    > $(TOP_DIR)/check/moved.txt; then \
	  echo "floorplan check passed a slice off its straps"; exit 1; fi
	grep 'VDD straps on M7 missing' $(TOP_DIR)/check/moved.txt

clean-pcc_top:
	rm -rf $(TOP_DIR)
