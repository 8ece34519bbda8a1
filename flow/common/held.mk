# HELD ECO ROUTE
# An ECO pass whose changed nets are routed in a scratch session beside every other wire: folder, stage,
# input stage, SDC, environment of the stages, prerequisites, block LEFs of the scratch session, settings
define held_eco
$(1)/$(2)_placed.odb: $(1)/$(3).odb flow/common/eco.tcl flow/common/port_skew.tcl flow/common/hold_trim.tcl $(6)
	STAGE_INPUT=$(3).odb ECO_STAGE=$(2) ECO_SDC=$(4) ECO_ROUTE=held $(5) $(OPENROAD) \
	  -log $(1)/logs/$(2)_placed.log flow/common/eco.tcl

$(1)/$(2)_scratch.def: $(1)/$(2)_placed.odb eco/held.py
	python3 eco/held.py hold --def $(1)/$(2)_placed.def --changed $(1)/$(2)_changed.txt \
	  --cells $(1)/$(2)_cells.txt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --routed $(1)/$(2)_routed.txt --output $$@

$(1)/$(2)_routed.def: $(1)/$(2)_scratch.def eco/route_held.tcl $(8)
	ECO_STAGE=$(2) ECO_SCRATCH_DEF=$$< ECO_ROUTED_DEF=$$@ ECO_BLOCK_LEFS="$(strip $(7))" OUT_DIR=$(1) \
	  SETTINGS=$(strip $(8)) $(OPENROAD) -log $(1)/logs/$(2)_scratch.log eco/route_held.tcl

$(1)/$(2)_wires.txt: $(1)/$(2)_routed.def eco/held.py
	python3 eco/held.py wires --def $$< --changed $(1)/$(2)_routed.txt \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $$@

$(1)/$(2).odb: $(1)/$(2)_wires.txt eco/route.tcl
	STAGE_INPUT=$(2)_placed.odb ECO_STAGE=$(2) ECO_ROUTE=held ECO_CHANGED=$(1)/$(2)_routed.txt \
	  ECO_WIRES=$(1)/$(2)_wires.txt ECO_SDC=$(4) $(5) $(OPENROAD) -log $(1)/logs/$(2).log eco/route.tcl
endef
