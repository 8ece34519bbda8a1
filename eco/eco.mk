# REVISIONS
# Revision A (ECO 1) is the frozen sources with the patches of eco/ applied, in a copy under
# build/eco1/src. The frozen tree is never patched, so make still rebuilds the base design from it.
# The patches change files and add none, so each file list of a revision is the base list under its
# copy.
ECO1_DIR = build/eco1
ECO1_PATCHES = eco/eco1/top.patch eco/eco1/bench.patch eco/eco1/model.patch
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv tb/*/*.v tb/*/*.vlt)) design.json \
  designs/pcc_slice.json model/pcc_model.py

.PHONY: eco1-src eco1-synth eco1-bench eco1-bench-fails clean-eco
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

eco1-src: $(ECO1_DIR)/src.stamp

# SYNTHESIS
# The project's own synthesis of each level, on the copy's RTL: folder, script, RTL, settings, SDC
define eco_synth
$(1)/1_synth.v: $(3) $(2) flow/common/abc_delay.script flow/common/asap7.tcl flow/common/read_libs.tcl $(4)
	@mkdir -p $(1)/logs $(1)/reports
	RTL_FILES="$(3)" OUT_DIR=$(1) SETTINGS=$(4) SDC_FILE=$(5) $(YOSYS) -l $(1)/logs/1_synth.log -c $(2)
endef

ECO1_TOP_RTL = $(addprefix $(ECO1_DIR)/src/,$(TOP_RTL))

$(eval $(call eco_synth,$(ECO1_DIR)/pcc_top,flow/top/synth.tcl,$(ECO1_TOP_RTL),$(TOP_SETTINGS),constraints/pcc_top.func.sdc))

eco1-synth: $(ECO1_DIR)/pcc_top/1_synth.v

# BENCH
# The sign-off bench is run by Verilator as the bench check runs it, once for each plusargs entry of
# the revision's design.json. A run passes on BENCH PASS with no BENCH FAIL and no error. The list of
# verdicts is written only when every run passed, so a passed bench is not run again.
ECO_VERILATE = verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps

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

$(ECO1_DIR)/bench/Vpcc_tb: $(ECO1_BENCH)
	$(call eco_verilate,$(@D),pcc_tb,$(ECO1_BENCH))

$(ECO1_DIR)/bench/verdicts.txt: $(ECO1_DIR)/bench/Vpcc_tb $(ECO1_DIR)/src/design.json
	$(call eco_runs,$<,$(call eco_plusargs,$(ECO1_DIR)/src/design.json),$(@D),$@)

eco1-bench: $(ECO1_DIR)/bench/verdicts.txt

# NEW TESTS AGAINST THE OLD RTL
# Each revision's bench must fail on the RTL before it: revision A's tie tests on the frozen RTL, which
# gives equal magnitudes to the lower index.
ECO1_BENCH_BASE = $(TOP_RTL) $(ECO_BENCH_MODELS) $(ECO1_DIR)/src/tb/pcc_tb_model.sv $(ECO1_DIR)/src/tb/pcc_tb.sv

$(ECO1_DIR)/bench_base/Vpcc_tb: $(ECO1_BENCH_BASE)
	$(call eco_verilate,$(@D),pcc_tb,$(ECO1_BENCH_BASE))

# A bench ends its run with exit status 0 either way, so the verdict is read from the log.
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

eco1-bench-fails: $(ECO1_DIR)/bench_base/Vpcc_tb
	timeout 300 $< +test=ties +seed=3 +max_errors=100 +period_ns=$(ECO_PERIOD) \
	  > $(ECO1_DIR)/bench_base/ties.log 2>&1 || true
	if $(call bench_passed,$(ECO1_DIR)/bench_base/ties.log); then \
	  echo "revision A's tie tests passed on the frozen RTL"; exit 1; fi
	grep -E '^BENCH FAIL .*bench: .* won at angle' $(ECO1_DIR)/bench_base/ties.log
	@echo "revision A's tie tests fail on the frozen RTL, as they must"

clean-eco:
	rm -rf $(ECO1_DIR)
