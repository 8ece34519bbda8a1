# SIGN-OFF
# Every level is rebuilt to GDS, then the command and the project's own checks run. It takes hours and
# runs outside CI. Each level's verdict stands in build/signoff/NAME/report.json.
.PHONY: signoff signoff-slice signoff-top signoff-checks
.PHONY: signoff-revisions signoff-reva-top signoff-revb-slice signoff-revb-top

signoff: signoff-slice signoff-top signoff-checks signoff-revisions

signoff-slice: $(SLICE_DIR)/6_final.gds
	signoff run signoff/pcc_slice.toml -j $(NUM_CORES)

signoff-top: signoff-slice $(TOP_DIR)/6_final.gds
	signoff run signoff/pcc_top.toml -j $(NUM_CORES)

# The project's own checks run on the routed databases and on the command's outputs.
signoff-checks: signoff-top
	$(MAKE) -k scan-check SLICE_DB=$(SLICE_DIR)/6_final.odb TOP_DB=$(TOP_DIR)/6_final.odb
	$(MAKE) -k scan-inputs-check
	$(MAKE) -k reset-check reset-check-routed
	$(MAKE) -k flat-timing targets-check
	$(MAKE) -k activity-check mutant-proofs

# REVISIONS
# Each revision's layout is a scripted ECO on the routed level below it (eco/eco.mk), with its own
# configuration and the same limits.
signoff-revisions: signoff-reva-top signoff-revb-slice signoff-revb-top

signoff-reva-top: signoff-top $(ECO1_TOP_DIR)/6_final.gds
	signoff run signoff/pcc_top_eco1.toml -j $(NUM_CORES)

signoff-revb-slice: signoff-slice $(ECO2_SLICE_DIR)/6_final.gds
	signoff run signoff/pcc_slice_eco2.toml -j $(NUM_CORES)

signoff-revb-top: signoff-reva-top signoff-revb-slice $(ECO2_TOP_DIR)/6_final.gds
	signoff run signoff/pcc_top_eco2.toml -j $(NUM_CORES)
