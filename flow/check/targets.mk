SLICE_DIR ?= build/pcc_slice
TOP_DIR ?= build/pcc_top
SIGNOFF_DIR ?= build/signoff
FLAT_DIR ?= build/flat
PLACED_DIR = $(FLAT_DIR)/placed
BAD_DIR = $(FLAT_DIR)/bad

.PHONY: flat-timing flat-timing-placed flat-timing-fails

# FLAT TIMING
# One session for each mode and corner, as in sign-off. Each prints one summary line, and the paths
# are kept in FLAT_DIR.
FLAT_STA = sta -no_init -no_splash -exit -threads 1 flow/check/flat_timing.tcl
FLAT_SUMMARY = grep -E '^(ok  |FAIL  |      [a-z_]+ +setup )'
FLAT_SIGNOFF_RUNS = $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
FLAT_PLACED_RUNS = $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-placed-$(mode)-$(corner)))
.PHONY: $(FLAT_SIGNOFF_RUNS) $(FLAT_PLACED_RUNS)

# The layouts are flat, so every slash in a SPEF name belongs to the name. OpenSTA finds such a name
# only when the slash is escaped, whatever the file's divider says.
FLAT_ESCAPE = sed -e '/^\*DIVIDER/s/|/\//' -e '/^\*DIVIDER/!s/\([^\\]\)\//\1\\\//g'

$(FLAT_DIR)/signoff/%.spef: $(SIGNOFF_DIR)/%.spef
	@mkdir -p $(@D)
	$(FLAT_ESCAPE) $< > $@

flat-timing: $(FLAT_SIGNOFF_RUNS)

$(FLAT_SIGNOFF_RUNS): flat-timing-%: $(foreach level,pcc_slice pcc_top,$(foreach corner,SS FF, \
    $(FLAT_DIR)/signoff/$(level)/parasitics/$(corner).spef))
	@mkdir -p $(FLAT_DIR)/signoff
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  TOP_NETLIST=$(SIGNOFF_DIR)/pcc_top/layout/final.v SLICE_NETLIST=$(SIGNOFF_DIR)/pcc_slice/layout/final.v \
	  TOP_SPEF=$(FLAT_DIR)/signoff/pcc_top/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  SLICE_SPEF=$(FLAT_DIR)/signoff/pcc_slice/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_REPORT=$(FLAT_DIR)/signoff/$*.txt $(FLAT_STA) > $(FLAT_DIR)/signoff/$*.log 2>&1; \
	  status=$$?; $(FLAT_SUMMARY) $(FLAT_DIR)/signoff/$*.log; exit $$status

# PLACED VIEWS
# Before routing, the flat run reads netlists written from the placed databases, with wire RC estimated
# from placement and ideal clocks.
$(PLACED_DIR)/pcc_slice/parasitics/estimated.spef: $(SLICE_DIR)/3_place.odb flow/check/placed_views.tcl
	@mkdir -p $(PLACED_DIR)
	VIEW_ODB=$< VIEW_DIR=$(PLACED_DIR)/pcc_slice $(OPENROAD) -log $(PLACED_DIR)/pcc_slice.log \
	  flow/check/placed_views.tcl

$(PLACED_DIR)/pcc_top/parasitics/estimated.spef: $(TOP_DIR)/3_place.odb flow/check/placed_views.tcl
	@mkdir -p $(PLACED_DIR)
	VIEW_ODB=$< VIEW_DIR=$(PLACED_DIR)/pcc_top $(OPENROAD) -log $(PLACED_DIR)/pcc_top.log \
	  flow/check/placed_views.tcl

$(PLACED_DIR)/%/parasitics/flat.spef: $(PLACED_DIR)/%/parasitics/estimated.spef
	$(FLAT_ESCAPE) $< > $@

flat-timing-placed: $(FLAT_PLACED_RUNS)

$(FLAT_PLACED_RUNS): flat-timing-placed-%: $(PLACED_DIR)/pcc_slice/parasitics/flat.spef \
    $(PLACED_DIR)/pcc_top/parasitics/flat.spef
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) CLOCK_TREE=0 \
	  TOP_NETLIST=$(PLACED_DIR)/pcc_top/layout/final.v SLICE_NETLIST=$(PLACED_DIR)/pcc_slice/layout/final.v \
	  TOP_SPEF=$(PLACED_DIR)/pcc_top/parasitics/flat.spef SLICE_SPEF=$(PLACED_DIR)/pcc_slice/parasitics/flat.spef \
	  FLAT_REPORT=$(PLACED_DIR)/$*.txt $(FLAT_STA) > $(PLACED_DIR)/$*.log 2>&1; \
	  status=$$?; $(FLAT_SUMMARY) $(PLACED_DIR)/$*.log; exit $$status

# The flat run must fail on a missing SPEF and on a netlist with a cell that no Liberty holds.
FLAT_PLACED_ENV = FLAT_MODE=func FLAT_CORNER=SS CLOCK_TREE=0 \
  TOP_NETLIST=$(PLACED_DIR)/pcc_top/layout/final.v SLICE_NETLIST=$(PLACED_DIR)/pcc_slice/layout/final.v \
  TOP_SPEF=$(PLACED_DIR)/pcc_top/parasitics/flat.spef SLICE_SPEF=$(PLACED_DIR)/pcc_slice/parasitics/flat.spef

flat-timing-fails: $(PLACED_DIR)/pcc_slice/parasitics/flat.spef $(PLACED_DIR)/pcc_top/parasitics/flat.spef
	@mkdir -p $(BAD_DIR)
	if $(FLAT_PLACED_ENV) SLICE_SPEF=$(BAD_DIR)/missing.spef FLAT_REPORT=$(BAD_DIR)/missing.txt $(FLAT_STA) \
	    > $(BAD_DIR)/missing.log 2>&1; then \
	  echo "flat timing passed a missing SPEF"; exit 1; fi
	grep 'FAIL  SLICE_SPEF (.*missing.spef) cannot be read' $(BAD_DIR)/missing.log
	sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_UNKNOWN /' $(PLACED_DIR)/pcc_slice/layout/final.v > $(BAD_DIR)/unknown.v
	if $(FLAT_PLACED_ENV) SLICE_NETLIST=$(BAD_DIR)/unknown.v FLAT_REPORT=$(BAD_DIR)/unknown.txt $(FLAT_STA) \
	    > $(BAD_DIR)/unknown.log 2>&1; then \
	  echo "flat timing passed an unknown cell"; exit 1; fi
	grep 'module BUFx2_UNKNOWN not found' $(BAD_DIR)/unknown.log | head -n 1
	grep 'FAIL  pcc_top does not link' $(BAD_DIR)/unknown.log
