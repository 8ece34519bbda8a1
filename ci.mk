# CI
CI_OUT = build/signoff/ci

.PHONY: ci ci-function ci-early ci-floorplan

ci: ci-function ci-place ci-early ci-floorplan
	@echo "CI finished: function, placement, early sign-off and floorplan checks passed"

ci-function:
	signoff run signoff/pcc_top.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/pcc_top.function
	signoff run signoff/pcc_slice.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/pcc_slice.function

ci-early: ci-place pcc_top-synth
	signoff run signoff/pcc_slice.toml --early build/pcc_slice/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/pcc_slice.early
	signoff run signoff/pcc_top.toml --early build/pcc_top/1_synth.v -j $(NUM_CORES) --out $(CI_OUT)/pcc_top.early
