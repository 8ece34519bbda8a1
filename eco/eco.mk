# REVISIONS
# Revision A (ECO 1) and revision B (ECO 2 on revision A) are the frozen sources with the patches of
# eco/ applied, in a copy under build/ecoN/src. The frozen tree is never patched, so make still rebuilds
# the base design from it. The patches change files and add none, so each file list of a revision is
# the base list under its copy.
ECO1_DIR = build/eco1
ECO2_DIR = build/eco2
ECO1_PATCHES = eco/eco1/top.patch eco/eco1/bench.patch eco/eco1/model.patch
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2/slice.patch eco/eco2/top.patch eco/eco2/bench.patch
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv tb/*/*.v tb/*/*.vlt)) design.json \
  designs/pcc_slice.json model/pcc_model.py

.PHONY: eco1-src eco1-synth eco1-bench eco1-bench-fails
.PHONY: eco2-src eco2-synth eco2-bench eco2-bench-fails eco2-reset-check eco2-reset-check-fails clean-eco
FORCE:

# PATCHED COPY
# The hash of the inputs is rewritten only when their content changes, and the copy is written through
# rsync with checksums, so an unchanged file keeps its time and nothing after it is remade. The copy's
# design files name the copy's RTL, bench and model.
define eco_copy
$(1)/inputs.sha256: FORCE
	@mkdir -p $(1)
	@sha256sum $(ECO_SOURCES) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/src.stamp: $(1)/inputs.sha256
	rm -rf $(1)/stage
	mkdir -p $(1)/stage
	cp --parents $(ECO_SOURCES) $(1)/stage
	for patch in $(2); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(1)/stage -i $(CURDIR)/$$$$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\|model\)/#"$(1)/src/\1/#' $(1)/stage/design.json $(1)/stage/designs/pcc_slice.json
	rsync -rc --delete $(1)/stage/ $(1)/src/
	rm -rf $(1)/stage
	touch $$@

$(addprefix $(1)/src/,$(ECO_SOURCES)): $(1)/src.stamp ;
endef

$(eval $(call eco_copy,$(ECO1_DIR),$(ECO1_PATCHES)))
$(eval $(call eco_copy,$(ECO2_DIR),$(ECO2_PATCHES)))

eco1-src: $(ECO1_DIR)/src.stamp
eco2-src: $(ECO2_DIR)/src.stamp

# SYNTHESIS
# The project's own synthesis of each level, on the copy's RTL: folder, script, RTL, settings, SDC
define eco_synth
$(1)/1_synth.v: $(3) $(2) flow/common/abc_delay.script flow/common/asap7.tcl flow/common/read_libs.tcl $(4)
	@mkdir -p $(1)/logs $(1)/reports
	RTL_FILES="$(3)" OUT_DIR=$(1) SETTINGS=$(4) SDC_FILE=$(5) $(YOSYS) -l $(1)/logs/1_synth.log -c $(2)
endef

ECO1_TOP_RTL = $(addprefix $(ECO1_DIR)/src/,$(TOP_RTL))
ECO2_TOP_RTL = $(addprefix $(ECO2_DIR)/src/,$(TOP_RTL))
ECO2_SLICE_RTL = $(addprefix $(ECO2_DIR)/src/,$(SLICE_RTL))

$(eval $(call eco_synth,$(ECO1_DIR)/pcc_top,flow/top/synth.tcl,$(ECO1_TOP_RTL),$(TOP_SETTINGS),constraints/pcc_top.func.sdc))
$(eval $(call eco_synth,$(ECO2_DIR)/pcc_top,flow/top/synth.tcl,$(ECO2_TOP_RTL),$(TOP_SETTINGS),constraints/pcc_top.func.sdc))
$(eval $(call eco_synth,$(ECO2_DIR)/pcc_slice,flow/slice/synth.tcl,$(ECO2_SLICE_RTL),$(SLICE_SETTINGS),$(SLICE_SDC)))

eco1-synth: $(ECO1_DIR)/pcc_top/1_synth.v
eco2-synth: $(ECO2_DIR)/pcc_slice/1_synth.v $(ECO2_DIR)/pcc_top/1_synth.v

# BENCH
# The sign-off bench is run by Verilator as the bench check runs it, once for each plusargs entry of
# the revision's design.json. A run passes on BENCH PASS with no BENCH FAIL and no error. The list of
# verdicts is written only when every run passed, so a passed bench is not run again.
# The benches are compiled without optimization. Verilator turns the top bench's initial block into one
# function of 112,000 lines, which takes about 4 minutes at the default -Os and 30 s at -O0, while a
# run takes 10 s in place of 1 s.
ECO_VERILATE = verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal --timescale 1ns/1ps

# Build a bench: folder, top module, sources
define eco_verilate
	@mkdir -p $(1)
	$(ECO_VERILATE) --top-module $(2) -Mdir $(1) $(3) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Run one bench: binary, plusargs list, folder of the logs, verdict list
define eco_runs
	rm -f $(3)/run.*.log $(4).new
	n=0; echo "$(2)" | tr ';' '\n' | while read -r args; do \
	  timeout 300 $(1) $$args +period_ns=$(ECO_PERIOD) > $(3)/run.$$n.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_passed,$(3)/run.$$n.log) \
	      && ! grep -q '%Error' $(3)/run.$$n.log; then \
	    echo "PASS $$args" >> $(4).new; else echo "FAIL $$args (log $(3)/run.$$n.log)" >> $(4).new; fi; \
	  n=$$((n + 1)); done
	cat $(4).new
	test -s $(4).new
	! grep -q '^FAIL' $(4).new
	mv $(4).new $(4)
endef

ECO_PERIOD = $(shell jq -r '.clocks[0].period_ns' design.json)
eco_plusargs = $(shell jq -r '.bench.plusargs | join(";")' $(1))
ECO_BENCH_MODELS = tb/gate/icg_cells.v rtl/macro/fakeregfile_128x64.sv

ECO1_BENCH = $(ECO1_TOP_RTL) $(addprefix $(ECO1_DIR)/src/,$(ECO_BENCH_MODELS) tb/pcc_tb_model.sv tb/pcc_tb.sv)
ECO2_BENCH = $(ECO2_TOP_RTL) $(addprefix $(ECO2_DIR)/src/,$(ECO_BENCH_MODELS) tb/pcc_tb_model.sv tb/pcc_tb.sv)
ECO2_SLICE_BENCH = $(ECO2_SLICE_RTL) \
  $(addprefix $(ECO2_DIR)/src/,$(ECO_BENCH_MODELS) tb/pcc_tb_model.sv tb/pcc_slice_tb.sv)

$(ECO1_DIR)/bench/Vpcc_tb: $(ECO1_BENCH)
	$(call eco_verilate,$(@D),pcc_tb,$(ECO1_BENCH))

$(ECO2_DIR)/bench/Vpcc_tb: $(ECO2_BENCH)
	$(call eco_verilate,$(@D),pcc_tb,$(ECO2_BENCH))

$(ECO2_DIR)/slice_bench/Vpcc_slice_tb: $(ECO2_SLICE_BENCH)
	$(call eco_verilate,$(@D),pcc_slice_tb,$(ECO2_SLICE_BENCH))

$(ECO1_DIR)/bench/verdicts.txt: $(ECO1_DIR)/bench/Vpcc_tb $(ECO1_DIR)/src/design.json
	$(call eco_runs,$<,$(call eco_plusargs,$(ECO1_DIR)/src/design.json),$(@D),$@)

$(ECO2_DIR)/bench/verdicts.txt: $(ECO2_DIR)/bench/Vpcc_tb $(ECO2_DIR)/src/design.json
	$(call eco_runs,$<,$(call eco_plusargs,$(ECO2_DIR)/src/design.json),$(@D),$@)

# The slice's extra bench, with the plusargs of its entry in signoff/pcc_slice_eco2.toml
$(ECO2_DIR)/slice_bench/verdicts.txt: $(ECO2_DIR)/slice_bench/Vpcc_slice_tb
	$(call eco_runs,$<,+seed=1,$(@D),$@)

eco1-bench: $(ECO1_DIR)/bench/verdicts.txt
eco2-bench: $(ECO2_DIR)/bench/verdicts.txt $(ECO2_DIR)/slice_bench/verdicts.txt

# NEW TESTS AGAINST THE OLD RTL
# Each revision's bench must fail on the RTL before it: revision A's tie tests on the frozen RTL, which
# gives equal magnitudes to the lower index, and revision B's overflow tests on revision A, whose
# readout bit 44 and STATUS bit 2 stay 0.
ECO1_BENCH_BASE = $(TOP_RTL) $(ECO_BENCH_MODELS) $(ECO1_DIR)/src/tb/pcc_tb_model.sv $(ECO1_DIR)/src/tb/pcc_tb.sv
ECO2_BENCH_OLD = $(ECO1_TOP_RTL) $(addprefix $(ECO1_DIR)/src/,$(ECO_BENCH_MODELS)) \
  $(ECO2_DIR)/src/tb/pcc_tb_model.sv $(ECO2_DIR)/src/tb/pcc_tb.sv
ECO2_SLICE_BENCH_OLD = $(addprefix $(ECO1_DIR)/src/,$(SLICE_RTL) $(ECO_BENCH_MODELS)) \
  $(ECO2_DIR)/src/tb/pcc_tb_model.sv $(ECO2_DIR)/src/tb/pcc_slice_tb.sv

$(ECO1_DIR)/bench_base/Vpcc_tb: $(ECO1_BENCH_BASE)
	$(call eco_verilate,$(@D),pcc_tb,$(ECO1_BENCH_BASE))

$(ECO2_DIR)/bench_old/Vpcc_tb: $(ECO2_BENCH_OLD)
	$(call eco_verilate,$(@D),pcc_tb,$(ECO2_BENCH_OLD))

$(ECO2_DIR)/slice_bench_old/Vpcc_slice_tb: $(ECO2_SLICE_BENCH_OLD)
	$(call eco_verilate,$(@D),pcc_slice_tb,$(ECO2_SLICE_BENCH_OLD))

# A bench ends its run with exit status 0 either way, so the verdict is read from the log.
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

eco1-bench-fails: $(ECO1_DIR)/bench_base/Vpcc_tb
	timeout 300 $< +test=ties +seed=3 +max_errors=100 +period_ns=$(ECO_PERIOD) \
	  > $(ECO1_DIR)/bench_base/ties.log 2>&1 || true
	if $(call bench_passed,$(ECO1_DIR)/bench_base/ties.log); then \
	  echo "revision A's tie tests passed on the frozen RTL"; exit 1; fi
	grep -E '^BENCH FAIL .*bench: .* won at angle' $(ECO1_DIR)/bench_base/ties.log
	@echo "revision A's tie tests fail on the frozen RTL, as they must"

eco2-bench-fails: $(ECO2_DIR)/bench_old/Vpcc_tb $(ECO2_DIR)/slice_bench_old/Vpcc_slice_tb
	timeout 300 $(ECO2_DIR)/bench_old/Vpcc_tb +test=symbols +seed=1 +max_errors=20 +period_ns=$(ECO_PERIOD) \
	  > $(ECO2_DIR)/bench_old/symbols.log 2>&1 || true
	if $(call bench_passed,$(ECO2_DIR)/bench_old/symbols.log); then \
	  echo "revision B's overflow tests passed on revision A's top"; exit 1; fi
	grep -E '^BENCH FAIL .*: STATUS.overflow is 0, expected 1' $(ECO2_DIR)/bench_old/symbols.log
	timeout 300 $(ECO2_DIR)/slice_bench_old/Vpcc_slice_tb +seed=1 +max_errors=3 +period_ns=$(ECO_PERIOD) \
	  > $(ECO2_DIR)/slice_bench_old/slice.log 2>&1 || true
	if $(call bench_passed,$(ECO2_DIR)/slice_bench_old/slice.log); then \
	  echo "revision B's slice bench passed on revision A's slice"; exit 1; fi
	grep -E '^BENCH FAIL .*ring [1357] angle [0-9]+: rdo_data 0' $(ECO2_DIR)/slice_bench_old/slice.log
	@echo "revision B's overflow tests fail on revision A, as they must"

# FOUR-STATE RESET
# The check of flow/check/checks.mk on revision B's synthesised netlists, with the copy's reset bench,
# which no longer expects rdo_data bit 44 known after reset. Run with the frozen bench, the slice must
# fail on that bit.
define eco_reset_run
	@mkdir -p $(1)
	iverilog -g2012 -DPCC_ENABLE_CHECK -s reset_tb -o $(1)/reset.vvp $(GATE_MODELS) $(2) $(3)
	vvp -n $(1)/reset.vvp $(CLOCK_PERIODS) > $(1)/reset.txt 2>&1; \
	  status=$$?; grep -E '^(FAIL|after reset|reset check)' $(1)/reset.txt; exit $$status
endef

eco2-reset-check: $(CELL_MODELS) $(ECO2_DIR)/pcc_slice/1_synth.v $(ECO2_DIR)/pcc_top/1_synth.v
	$(call eco_reset_run,$(ECO2_DIR)/reset/pcc_slice,$(ECO2_DIR)/pcc_slice/1_synth.v,$(ECO2_DIR)/src/tb/gate/reset_tb.sv)
	$(call eco_reset_run,$(ECO2_DIR)/reset/pcc_top,-DPCC_TOP $(ECO2_DIR)/pcc_slice/1_synth.v \
	  $(ECO2_DIR)/pcc_top/1_synth.v,$(ECO2_DIR)/src/tb/gate/reset_tb.sv)

eco2-reset-check-fails: $(CELL_MODELS) $(ECO2_DIR)/pcc_slice/1_synth.v
	if $(MAKE) --no-print-directory eco2-reset-run-frozen > $(ECO2_DIR)/reset_frozen.txt 2>&1; then \
	  echo "the frozen reset bench passed revision B's slice"; exit 1; fi
	grep -E '^FAIL rdo_data\[47:44\] is' $(ECO2_DIR)/reset_frozen.txt

.PHONY: eco2-reset-run-frozen
eco2-reset-run-frozen:
	$(call eco_reset_run,$(ECO2_DIR)/reset/frozen_bench,$(ECO2_DIR)/pcc_slice/1_synth.v,tb/gate/reset_tb.sv)

# LAYOUT
# Each revision is patched into the routed database of the design before it: the base top for revision
# A, the base slice and revision A's top for revision B. The bases can be pointed elsewhere, for example
# at copies of a routed build.
ECO_TOP_BASE ?= $(TOP_DIR)
ECO_SLICE_BASE ?= $(SLICE_DIR)
ECO1_TOP_DIR ?= build/pcc_top_eco1
ECO2_SLICE_DIR ?= build/pcc_slice_eco2
ECO2_SLICE_FINAL_INPUT ?= 5_8_spacing
ECO2_TOP_DIR ?= build/pcc_top_eco2
PYTHON ?= python3

# The changed nets are routed in a scratch session from a DEF that holds every other wire (held), or
# in the patched database itself, whose first pass covers the whole die (changed), or from
# the guides after every wire is removed (all).
ECO_ROUTE ?= held

# Revision A's 7 flops of u_compare.best_angle are the base's u_compare.best_key and take the new name
# there, so revision B's top, which starts from revision A's, renames nothing.
ECO_RENAME = u_readout.u_compare.best_angle=u_readout.u_compare.best_key

ECO_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO_LIBS = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

.PHONY: eco1-layout eco2-slice-layout eco2-slice-views eco2-layout

# Generic gates of one level: output, RTL, top, black box, settings, kept modules
define eco_logic
	@mkdir -p $(dir $(1))
	RTL_FILES="$(2)" TOP=$(3) BLACKBOX="$(4)" SETTINGS=$(5) KEEP_MODULES="$(6)" OUT=$(1) $(YOSYS) -l $(1:.v=.log) \
	  -c eco/logic.tcl
endef

$(ECO1_DIR)/logic/base_top.v: $(TOP_RTL) eco/logic.tcl $(TOP_COMMON)
	$(call eco_logic,$@,$(TOP_RTL),pcc_top,pcc_slice,$(TOP_SETTINGS))

$(ECO1_DIR)/logic/pcc_top.v: $(ECO1_TOP_RTL) eco/logic.tcl $(TOP_COMMON)
	$(call eco_logic,$@,$(ECO1_TOP_RTL),pcc_top,pcc_slice,$(TOP_SETTINGS))

$(ECO2_DIR)/logic/base_slice.v: $(SLICE_RTL) eco/logic.tcl $(SLICE_COMMON)
	$(call eco_logic,$@,$(SLICE_RTL),pcc_slice,,$(SLICE_SETTINGS),ring_engine)

$(ECO2_DIR)/logic/pcc_slice.v: $(ECO2_SLICE_RTL) eco/logic.tcl $(SLICE_COMMON)
	$(call eco_logic,$@,$(ECO2_SLICE_RTL),pcc_slice,,$(SLICE_SETTINGS),ring_engine)

$(ECO2_DIR)/logic/pcc_top.v: $(ECO2_TOP_RTL) eco/logic.tcl $(TOP_COMMON)
	$(call eco_logic,$@,$(ECO2_TOP_RTL),pcc_top,pcc_slice,$(TOP_SETTINGS))

# HELD ROUTE IN BANDS
# The detailed router keeps the memory of every worker of a pass until the pass ends. With changed nets
# all over the slice its first pass grew to 20 GB, so the nets are routed in ECO_ROUTE_BANDS bands of
# equal count, by the mean height of their cells, each in a session of its own. A band's session holds
# the wires of the bands below it, and the nets of the bands above it without wires. A net of one band
# can then be left shorted to a held wire of a band below, and every net that a band's session leaves
# in violation is routed again in one last session, beside the wires of all others.
ECO_ROUTE_BANDS ?= 3
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Route a scratch DEF: folder, stage, block LEFs, settings, groups of nets that share a band
define held_bands
	rm -f $(1)/$(2)_wires.txt.new
	previous=$(1)/$(2)_scratch.def; \
	for band in $$(seq $(ECO_ROUTE_BANDS)); do \
	  $(PYTHON) eco/bands.py --def $$previous --source $(1)/$(2)_scratch.def --nets $(1)/$(2)_routed.txt \
	    --bands $(ECO_ROUTE_BANDS) --band $$band $(if $(5),--together $(5)) --tech-lef $(ECO_TECH_LEF) \
	    --listing $(1)/$(2)_band$$band.txt --output $(1)/$(2)_band$$band.def || exit 1; \
	  ECO_STAGE=$(2)_band$$band ECO_SCRATCH_DEF=$(1)/$(2)_band$$band.def \
	    ECO_ROUTED_DEF=$(1)/$(2)_band$${band}_routed.def ECO_BLOCK_LEFS="$(strip $(3))" OUT_DIR=$(1) \
	    SETTINGS=$(strip $(4)) $(OPENROAD) -log $(1)/logs/$(2)_scratch_$$band.log eco/route_held.tcl || exit 1; \
	  $(PYTHON) eco/held.py wires --def $(1)/$(2)_band$${band}_routed.def --changed $(1)/$(2)_band$$band.txt \
	    --tech-lef $(ECO_TECH_LEF) --output $(1)/$(2)_band$$band.wires || exit 1; \
	  cat $(1)/$(2)_band$$band.wires >> $(1)/$(2)_wires.txt.new; \
	  previous=$(1)/$(2)_band$${band}_routed.def; \
	done
	sed -n 's/.*srcs: //p' $(1)/reports/$(2)_band*_scratch_drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
	  > $(1)/$(2)_left.txt
	if [ -s $(1)/$(2)_left.txt ]; then \
	  $(PYTHON) eco/bands.py --def $(1)/$(2)_band$(ECO_ROUTE_BANDS)_routed.def --source $(1)/$(2)_scratch.def \
	    --nets $(1)/$(2)_routed.txt --only $(1)/$(2)_left.txt --tech-lef $(ECO_TECH_LEF) --listing $(1)/$(2)_last.txt \
	    --output $(1)/$(2)_last.def && \
	  ECO_STAGE=$(2)_last ECO_SCRATCH_DEF=$(1)/$(2)_last.def ECO_ROUTED_DEF=$(1)/$(2)_last_routed.def \
	    ECO_BLOCK_LEFS="$(strip $(3))" OUT_DIR=$(1) SETTINGS=$(strip $(4)) $(OPENROAD) -log $(1)/logs/$(2)_scratch_last.log \
	    eco/route_held.tcl && \
	  $(PYTHON) eco/held.py wires --def $(1)/$(2)_last_routed.def --changed $(1)/$(2)_last.txt --tech-lef $(ECO_TECH_LEF) \
	    --output $(1)/$(2)_last.wires && \
	  cat $(1)/$(2)_last.wires >> $(1)/$(2)_wires.txt.new; fi
	mv $(1)/$(2)_wires.txt.new $(1)/$(2)_wires.txt
endef

# One revision of one level: folder, start database, level, prefix, generic base, generic revision,
# mapped revision, mapped netlists in the start database, LEFs, settings, SDC, environment of the stages,
# block LEFs, renamed registers, stage before the final one, route of the changed nets (ECO_ROUTE if empty)
define eco_layout
$(1)/instances.txt: $(2) eco/instances.tcl
	@mkdir -p $(1)/logs $(1)/reports
	ECO_BASE_ODB=$(2) ECO_INSTANCES=$$@ $(OPENROAD) -log $(1)/logs/instances.log eco/instances.tcl

$(1)/patch.tcl: $(1)/instances.txt eco/cones.py $(5) $(6) $(7) $(foreach entry,$(8),$(firstword $(subst =, ,$(entry)))) $(9)
	$(PYTHON) eco/cones.py --base-logic $(5) --revision-logic $(6) --revision $(7) --reuse $(8) \
	  --instances $(1)/instances.txt --top $(3) --lef $(9) --liberty $(ECO_LIBS) --rename $(14) \
	  --prefix $(4) --yosys yosys --output $$@.new > $(1)/logs/cones.log || { cat $(1)/logs/cones.log; exit 1; }
	head -2 $(1)/logs/cones.log
	mv $$@.new $$@

$(1)/5_5_revision_placed.odb: $(1)/patch.tcl $(2) eco/revision.tcl flow/common/load_stage.tcl \
    flow/common/read_corners.tcl $(10) $(11)
	STAGE_INPUT=$(abspath $(2)) ECO_STAGE=5_5_revision ECO_PATCH=$(1)/patch.tcl ECO_PREFIX=$(4) \
	  ECO_SDC=$(strip $(11)) OUT_DIR=$(1) SETTINGS=$(strip $(10)) SDC_FILE=$(strip $(11)) $(12) \
	  $(OPENROAD) -log $(1)/logs/5_5_revision_placed.log eco/revision.tcl

$(1)/5_5_revision_scratch.def: $(1)/5_5_revision_placed.odb eco/held.py
	$(PYTHON) eco/held.py hold --def $(1)/5_5_revision_placed.def --changed $(1)/5_5_revision_changed.txt \
	  --cells $(1)/5_5_revision_cells.txt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --routed $(1)/5_5_revision_routed.txt --output $$@

$(1)/5_5_revision_wires.txt: $(1)/5_5_revision_scratch.def eco/bands.py eco/held.py eco/route_held.tcl $(10)
	$$(call held_bands,$(1),5_5_revision,$(13),$(10))

$(1)/5_5_revision.odb: $(1)/5_5_revision_placed.odb eco/route.tcl \
    $(if $(filter held,$(or $(16),$(ECO_ROUTE))),$(1)/5_5_revision_wires.txt)
	STAGE_INPUT=5_5_revision_placed.odb ECO_STAGE=5_5_revision ECO_ROUTE=$(or $(16),$(ECO_ROUTE)) \
	  ECO_CHANGED=$(1)/5_5_revision_$(if $(filter held,$(or $(16),$(ECO_ROUTE))),routed,changed).txt \
	  ECO_WIRES=$(1)/5_5_revision_wires.txt \
	  ECO_SDC=$(strip $(11)) OUT_DIR=$(1) SETTINGS=$(strip $(10)) SDC_FILE=$(strip $(11)) $(12) \
	  $(OPENROAD) -log $(1)/logs/5_5_revision.log eco/route.tcl

$(1)/6_final.odb: $(1)/$(15).odb flow/common/final.tcl flow/common/vt_share.tcl flow/common/clock_report.tcl
	STAGE_INPUT=$(15).odb OUT_DIR=$(1) SETTINGS=$(strip $(10)) SDC_FILE=$(strip $(11)) $(12) \
	  $(OPENROAD) -log $(1)/logs/6_final.log flow/common/final.tcl
endef

# The patch reuses the start database's gates by name, so it reads their connections from the netlist
# that the database's final stage wrote. The base top's synthesis, written again later from the same
# inputs, named its gates differently, and a patch that read it failed equivalence on 14 registers
# (m6-reva-top-signoff-2).
$(ECO_TOP_BASE)/6_final.v: $(ECO_TOP_BASE)/6_final.odb ;
$(ECO1_TOP_DIR)/6_final.v: $(ECO1_TOP_DIR)/6_final.odb ;

# REVISION A, TOP
# Revision A's changed nets lie in the readout, in the north strip, where held routes leave corner
# spacings beside the wires that they hold (runs/m10_routes.rst). Held in bands on the fixed top
# (m10-reva-layout-2) the route also took nets held across the slice rows on longer ways: a crossing net
# into the slices' cfg_data[20] read 419 ps and setup -83.3 ps, and hold missed by 15.8 ps in the
# readout. Every signal net of revision A's top is therefore routed from its guides, as the base's
# 5_8_route does.
ECO1_TOP_ROUTE ?= all
$(eval $(call eco_layout,$(ECO1_TOP_DIR),$(ECO_TOP_BASE)/6_final.odb,pcc_top,rev_a_,\
  $(ECO1_DIR)/logic/base_top.v,$(ECO1_DIR)/logic/pcc_top.v,$(ECO1_DIR)/pcc_top/1_synth.v,\
  $(ECO_TOP_BASE)/6_final.v,$(ECO_CELL_LEFS) $(ECO_SLICE_BASE)/pcc_slice.lef,\
  $(TOP_SETTINGS),constraints/pcc_top.func.sdc,\
  BLOCK_LIB_SLOW=$(ECO_SLICE_BASE)/pcc_slice_ss.lib BLOCK_LIB_FAST=$(ECO_SLICE_BASE)/pcc_slice_ff.lib,\
  $(ECO_SLICE_BASE)/pcc_slice.lef,$(ECO_RENAME),5_5_revision,$(ECO1_TOP_ROUTE)))

$(ECO1_TOP_DIR)/6_final.gds: $(ECO1_TOP_DIR)/6_final.odb $(ECO_SLICE_BASE)/6_final.gds $(ECO_SLICE_BASE)/pcc_slice.lef \
    flow/common/gds.mk
	$(MAKE) -f flow/common/gds.mk GDS_DIR=$(ECO1_TOP_DIR) GDS_DESIGN=pcc_top GDS_EXTRA=$(ECO_SLICE_BASE)/6_final.gds \
	  GDS_EXTRA_LEFS=$(ECO_SLICE_BASE)/pcc_slice.lef

eco1-layout: $(ECO1_TOP_DIR)/6_final.gds

# REVISION B, SLICE
$(eval $(call eco_layout,$(ECO2_SLICE_DIR),$(ECO_SLICE_BASE)/6_final.odb,pcc_slice,rev_b_,\
  $(ECO2_DIR)/logic/base_slice.v,$(ECO2_DIR)/logic/pcc_slice.v,$(ECO2_DIR)/pcc_slice/1_synth.v,\
  $(ECO_SLICE_BASE)/1_synth.v,$(ECO_CELL_LEFS),$(SLICE_SETTINGS),$(SLICE_SDC),,,,$(ECO2_SLICE_FINAL_INPUT)))

# REPAIR ON THE ROUTED REVISION
# On the routed revision the patch missed setup on new paths, and its loads on nets of the start slowed
# paths of the start. A last pass repairs the patch's own cells on the routed parasitics (eco/repair.tcl)
# and then routes every signal net again from its guides, as the base slice's 5_7_route does. A held route
# of the changed nets is not checked for corner spacing against the wires that it holds, and on the third
# layout it left 240 such markers beside the 1,326 nets that it routed.
ECO2_SLICE_REPAIR = $(ECO2_SLICE_DIR)/5_6_repair

$(ECO2_SLICE_REPAIR)_placed.odb: $(ECO2_SLICE_DIR)/5_5_revision.odb eco/repair.tcl
	STAGE_INPUT=5_5_revision.odb ECO_STAGE=5_6_repair ECO_SDC=$(SLICE_SDC) ECO_INSTANCES=$(ECO2_SLICE_DIR)/instances.txt \
	  OUT_DIR=$(ECO2_SLICE_DIR) SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC) \
	  $(OPENROAD) -log $(ECO2_SLICE_DIR)/logs/5_6_repair_placed.log eco/repair.tcl

$(ECO2_SLICE_REPAIR).odb: $(ECO2_SLICE_REPAIR)_placed.odb eco/route.tcl
	STAGE_INPUT=5_6_repair_placed.odb ECO_STAGE=5_6_repair ECO_ROUTE=all ECO_CHANGED=$(ECO2_SLICE_REPAIR)_changed.txt \
	  ECO_SDC=$(SLICE_SDC) OUT_DIR=$(ECO2_SLICE_DIR) SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC) \
	  $(OPENROAD) -log $(ECO2_SLICE_DIR)/logs/5_6_repair.log eco/route.tcl

# HOLD ON THE ROUTED REVISION
# The route again made the input wire of dl_in[51] faster, and sign-off read hold -0.3 ps at its bus
# register at SS (m6-revb-slice-signoff-4). One buffer goes ahead of that register, with no repair, and
# its nets are routed beside every other wire (a held route). That route left two
# corner spacings on M3 against held wires (m6-revb-slice-signoff-5), which are routed again with it.
# On the present slice the route again left 22 scan-enable pins at up to 338 ps against 320
# (m9-revb-slice-layout-1), so the pass also repairs slew at a 10% margin.
ECO2_SLICE_DELAY_PINS = u_bus_stage.dl_out[51]$$$$_DFF_P_/D
ECO2_SLICE_REROUTE_NETS = clknet_leaf_191_u_seed_unit.stepper_clk seed_d[9]
$(eval $(call held_eco,$(ECO2_SLICE_DIR),5_7_hold,5_6_repair,$(SLICE_SDC),\
  OUT_DIR=$(ECO2_SLICE_DIR) SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC) ECO_REPAIR=0 ECO_SLEW_MARGIN=10 \
  ECO_DELAY_PINS='$(ECO2_SLICE_DELAY_PINS)' ECO_DELAY_CELL=BUFx2_ASAP7_75t_R \
  ECO_REROUTE_NETS='$(ECO2_SLICE_REROUTE_NETS)',$(SLICE_STAGE),,$(SLICE_SETTINGS)))

# SPACING AND CLOCK SLEW ON THE HELD ROUTE
# The hold pass's held route left 10 corner spacings (1 on M2, 9 on M3) beside the wires that it held,
# each between a net that it routed and a held one (m9-revb-slice-check-1). This pass routes again only
# the pass's own net of each pair (eco/spacing_nets_revb_slice.txt, written by flow/top/spacing_nets.py
# --prefer with the hold pass's routed list), beside every other wire.
# Sign-off's clocks group read 60.7 ps of clock slew at TT against 60 on 5 seed registers of
# clknet_leaf_6_u_seed_unit.stepper_clk, whose BUFx8 drives 20 registers up to 27 um away (74.6 ps at
# the farthest at SS in the flow, against 58.1 ps at its output); the leaf buffer takes a BUFx12f.
# That clocks the leaf's registers a few ps earlier, so hold is repaired after it.
ECO2_SLICE_SPACING_NETS = eco/spacing_nets_revb_slice.txt
$(eval $(call held_eco,$(ECO2_SLICE_DIR),5_8_spacing,5_7_hold,$(SLICE_SDC),\
  OUT_DIR=$(ECO2_SLICE_DIR) SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC) ECO_REPAIR=0 \
  ECO_RESIZE=clkbuf_leaf_6_u_seed_unit.stepper_clk=BUFx12f_ASAP7_75t_R ECO_HOLD_REPAIR=1 \
  ECO_REROUTE_NETS='$$(shell cat $(ECO2_SLICE_SPACING_NETS))',$(SLICE_STAGE) $(ECO2_SLICE_SPACING_NETS),,$(SLICE_SETTINGS)))

$(ECO2_SLICE_DIR)/6_final.gds: $(ECO2_SLICE_DIR)/6_final.odb flow/common/gds.mk
	$(MAKE) -f flow/common/gds.mk GDS_DIR=$(ECO2_SLICE_DIR) GDS_DESIGN=pcc_slice

# Views for the top, each Liberty view in a session of its own corner
$(ECO2_SLICE_DIR)/pcc_slice.lef: $(ECO2_SLICE_DIR)/6_final.odb flow/top/slice_lef.tcl
	SLICE_ODB=$< SLICE_LEF=$@ $(OPENROAD) -log $(ECO2_SLICE_DIR)/logs/pcc_slice_lef.log flow/top/slice_lef.tcl

$(ECO2_SLICE_DIR)/pcc_slice_%.lib: $(ECO2_SLICE_DIR)/6_final.odb flow/top/slice_lib.tcl constraints/pcc_slice.func.sdc
	SLICE_ODB=$< CORNER=$* SLICE_LIB=$@ $(OPENROAD) -log $(ECO2_SLICE_DIR)/logs/pcc_slice_$*_lib.log \
	  flow/top/slice_lib.tcl

ECO2_SLICE_VIEWS = $(addprefix $(ECO2_SLICE_DIR)/,pcc_slice.lef pcc_slice_ss.lib pcc_slice_tt.lib pcc_slice_ff.lib)
eco2-slice-layout: $(ECO2_SLICE_DIR)/6_final.gds
eco2-slice-views: $(ECO2_SLICE_VIEWS)

# REVISION B, TOP
$(eval $(call eco_layout,$(ECO2_TOP_DIR),$(ECO1_TOP_DIR)/6_final.odb,pcc_top,rev_b_,\
  $(ECO1_DIR)/logic/pcc_top.v,$(ECO2_DIR)/logic/pcc_top.v,$(ECO2_DIR)/pcc_top/1_synth.v,\
  $(ECO1_TOP_DIR)/6_final.v,$(ECO_CELL_LEFS) $(ECO2_SLICE_DIR)/pcc_slice.lef,\
  $(TOP_SETTINGS),constraints/pcc_top.func.sdc,\
  BLOCK_LIB_SLOW=$(ECO2_SLICE_DIR)/pcc_slice_ss.lib BLOCK_LIB_FAST=$(ECO2_SLICE_DIR)/pcc_slice_ff.lib,\
  $(ECO2_SLICE_DIR)/pcc_slice.lef,,5_5_revision))

$(ECO2_TOP_DIR)/5_5_revision_placed.odb: $(ECO2_SLICE_DIR)/pcc_slice_ss.lib $(ECO2_SLICE_DIR)/pcc_slice_ff.lib

$(ECO2_TOP_DIR)/6_final.gds: $(ECO2_TOP_DIR)/6_final.odb $(ECO2_SLICE_DIR)/6_final.gds $(ECO2_SLICE_DIR)/pcc_slice.lef \
    flow/common/gds.mk
	$(MAKE) -f flow/common/gds.mk GDS_DIR=$(ECO2_TOP_DIR) GDS_DESIGN=pcc_top GDS_EXTRA=$(ECO2_SLICE_DIR)/6_final.gds \
	  GDS_EXTRA_LEFS=$(ECO2_SLICE_DIR)/pcc_slice.lef

eco2-layout: $(ECO2_TOP_DIR)/6_final.gds $(ECO2_SLICE_VIEWS)

# SCAN
# The scan check of flow/check/checks.mk on each revision's routed levels. The chain tables are traced
# from the databases, so the top of revision B takes the chains of revision B's slice.
.PHONY: eco1-scan-check eco2-scan-check

eco1-scan-check: $(ECO1_TOP_DIR)/6_final.odb
	$(MAKE) --no-print-directory scan-check CHECK_DIR=$(ECO1_TOP_DIR)/check SLICE_DB=$(ECO_SLICE_BASE)/6_final.odb \
	  TOP_DB=$< SLICE_LIB_VIEW=$(ECO_SLICE_BASE)/pcc_slice_ss.lib

eco2-scan-check: $(ECO2_TOP_DIR)/6_final.odb $(ECO2_SLICE_DIR)/6_final.odb $(ECO2_SLICE_DIR)/pcc_slice_ss.lib
	$(MAKE) --no-print-directory scan-check CHECK_DIR=$(ECO2_TOP_DIR)/check SLICE_DB=$(ECO2_SLICE_DIR)/6_final.odb \
	  TOP_DB=$< SLICE_LIB_VIEW=$(ECO2_SLICE_DIR)/pcc_slice_ss.lib

# CHANGES
# Instances added, removed, resized and moved against the start database, at most 1% of its instances
ECO_CHANGES = $(OPENROAD) eco/changes.tcl

.PHONY: eco-changes eco1-changes eco2-slice-changes eco2-changes eco-changes-fails

# Count one revision: folder, start database
define eco_changes
	CHANGES_BASE=$(2) CHANGES_ECO=$(1)/6_final.odb CHANGES_LIST=$(1)/changes.txt $(ECO_CHANGES) \
	  > $(1)/logs/changes.log 2>&1; status=$$?; grep -E '^(changes|ok  |FAIL  )' $(1)/logs/changes.log; exit $$status
endef

eco1-changes: $(ECO1_TOP_DIR)/6_final.odb
	$(call eco_changes,$(ECO1_TOP_DIR),$(ECO_TOP_BASE)/6_final.odb)

eco2-slice-changes: $(ECO2_SLICE_DIR)/6_final.odb
	$(call eco_changes,$(ECO2_SLICE_DIR),$(ECO_SLICE_BASE)/6_final.odb)

eco2-changes: $(ECO2_TOP_DIR)/6_final.odb
	$(call eco_changes,$(ECO2_TOP_DIR),$(ECO1_TOP_DIR)/6_final.odb)

eco-changes: eco1-changes eco2-slice-changes eco2-changes

# The check must fail on a copy of the base top with every fiftieth cell moved by one site.
ECO_BAD_DIR = build/eco_changes_bad
eco-changes-fails: $(ECO_TOP_BASE)/6_final.odb
	@mkdir -p $(ECO_BAD_DIR)/logs
	CHANGES_BASE=$< CHANGES_ECO=$(ECO_BAD_DIR)/6_final.odb $(OPENROAD) -log $(ECO_BAD_DIR)/logs/move_cells.log \
	  eco/move_cells.tcl
	if $(MAKE) --no-print-directory eco-changes-run CHANGES_DIR=$(ECO_BAD_DIR) CHANGES_START=$< \
	    > $(ECO_BAD_DIR)/logs/check.log 2>&1; then \
	  echo "changes check passed a copy with 2% of its cells moved"; exit 1; fi
	grep -E '^FAIL  changes: [0-9]+ instances changed, over 1% of the base' $(ECO_BAD_DIR)/logs/changes.log

.PHONY: eco-changes-run
eco-changes-run:
	$(call eco_changes,$(CHANGES_DIR),$(CHANGES_START))

clean-eco:
	rm -rf $(ECO1_DIR) $(ECO2_DIR) $(ECO1_TOP_DIR) $(ECO2_SLICE_DIR) $(ECO2_TOP_DIR) $(ECO_BAD_DIR)
