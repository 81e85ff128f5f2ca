# Own checks: four-state reset and scan shift

CHECK_RESULTS ?= build/flow/results/asap7/grackle_dpd/base

# Extra arguments, for example XCHECK_ARGS="--odb build/flow/results/asap7/grackle_dpd/base/3_place.odb"
XCHECK_ARGS ?=
SCAN_ODB ?= $(CHECK_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt

.PHONY: xcheck scanshift

xcheck:
	scripts/reset_xcheck.sh $(XCHECK_ARGS)

scanshift:
	scripts/scan_shift.sh --odb $(SCAN_ODB) --chains $(SCAN_CHAINS)
