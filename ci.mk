# CI
CI_OUT = build/signoff/ci
CI_CHECKS = lock,design,bench,coverage

.PHONY: ci ci-function ci-early ci-floorplan

ci: ci-function ci-early ci-floorplan
	@echo "CI: function, slice placement, early sign-off and floorplan checks passed"

# The slice's timing view stands in the top's macro list, so it is written first.
ci-function: pcc_slice-views
	signoff run signoff/pcc_top.toml --only $(CI_CHECKS),mutants -j $(NUM_CORES) --out $(CI_OUT)/pcc_top.function
	signoff run signoff/pcc_slice.toml --only $(CI_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/pcc_slice.function

ci-early: ci-place pcc_top-place
	signoff run signoff/pcc_slice.toml --early build/pcc_slice/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/pcc_slice.early
	signoff run signoff/pcc_top.toml --early build/pcc_top/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/pcc_top.early

ci-floorplan: ci-place pcc_top-place
	$(MAKE) floorplan-check floorplan-check-fails
