# CI
CI_OUT = build/signoff/ci
CI_CHECKS = lock,design,bench,coverage,mutants
CI_JOBS = 4
CI_LEVELS = pcc_top pcc_slice pcc_top_eco1 pcc_slice_eco2 pcc_top_eco2
CI_FUNCTION = $(addprefix ci-function-,$(CI_LEVELS))

.PHONY: ci ci-function $(CI_FUNCTION) ci-early ci-early-slice ci-early-top ci-floorplan

# The function checks read no layout, so they run beside the placements. Each OpenROAD session takes
# NUM_CORES threads and each sign-off run CI_JOBS.
ci:
	$(MAKE) --no-print-directory -k -j --output-sync=target ci-function eco1-bench eco2-bench ci-early ci-floorplan
	@echo "CI: function checks of five configurations, revision benches, placement, early sign-off and floorplan checks passed"

# FUNCTION
ci-function: $(CI_FUNCTION)

$(CI_FUNCTION): ci-function-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/$*.function

ci-function-pcc_top_eco1: eco1-src
ci-function-pcc_slice_eco2 ci-function-pcc_top_eco2: eco2-src
ci-function-pcc_slice ci-function-pcc_slice_eco2 ci-function-pcc_top_eco1: CI_JOBS = 2

# Revision A's mutants are drawn on the same source lines as revision B's, and they would add about
# 10 minutes of 6 cores, so they run in make signoff only.
ci-function-pcc_top_eco1: CI_CHECKS = lock,design,bench,coverage

# PLACEMENT AND EARLY SIGN-OFF
ci-early: ci-early-slice ci-early-top

ci-early-slice: ci-place
	signoff run signoff/pcc_slice.toml --early build/pcc_slice/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/pcc_slice.early

# The top's configuration names the slice's views of all three corners, and the early run reads them.
ci-early-top: pcc_top-place pcc_slice-views
	signoff run signoff/pcc_top.toml --early build/pcc_top/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/pcc_top.early

ci-floorplan: ci-place pcc_top-place
	$(MAKE) floorplan-check floorplan-check-fails
