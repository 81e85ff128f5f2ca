# Own checks: four-state reset, scan shift and the targets that sign-off does not measure

CHECK_RESULTS ?= $(RESULTS)

# Extra arguments, for example XCHECK_ARGS="--odb build/flow/results/asap7/grackle_dpd/base/3_place.odb"
XCHECK_ARGS ?=
SCAN_ODB ?= $(PLACED)
SCAN_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
SCAN_OUT ?= $(BUILD)/scan

.PHONY: xcheck scanshift reset-ports own-checks own-checks-selftest

xcheck:
	scripts/reset_xcheck.sh $(XCHECK_ARGS)

# Reset pins into the D inputs of output-port registers, on the synthesized netlist of make synth
RESET_PORTS_NETLIST ?= $(RESULTS)/1_2_yosys.v
reset-ports:
	python3 scripts/check_reset_ports.py $(RESET_PORTS_NETLIST)

scanshift:
	scripts/scan_shift.sh --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)

# Own checks on the final results
# OWN_RESULTS holds 4_cts.odb, 6_final.odb and scan_chains.txt. OWN_SPEF, if set, replaces the TT extraction.
OWN_RESULTS ?= $(CHECK_RESULTS)
OWN_DIR ?= $(BUILD)/own
OWN_SPEF ?=
FREEZE_OUTLINE ?= flow/freeze_outline.txt
OPENROAD_SCRIPT := openroad -no_init -no_splash -exit

OWN_CHECKS := clock_tree slvt_share hold_fix_area tt_hold outline routing_layers reset_xcheck scan_shift
own_clock_tree = CHECK_ODB=$(OWN_RESULTS)/4_cts.odb $(OPENROAD_SCRIPT) scripts/check_clock_tree.tcl
own_slvt_share = CHECK_ODB=$(OWN_RESULTS)/6_final.odb $(OPENROAD_SCRIPT) scripts/check_slvt_share.tcl
own_hold_fix_area = CHECK_ODB=$(OWN_RESULTS)/6_final.odb CHECK_OUT=$(OWN_DIR) $(OPENROAD_SCRIPT) \
	scripts/check_hold_fix_area.tcl
own_tt_hold = scripts/check_tt_hold.sh --odb $(OWN_RESULTS)/6_final.odb --out $(OWN_DIR) $(if $(OWN_SPEF),--spef $(OWN_SPEF))
own_outline = python3 scripts/check_floorplan.py --final-outline $(OWN_RESULTS)/6_final.odb --freeze $(FREEZE_OUTLINE)
own_routing_layers = python3 scripts/check_floorplan.py --final-routing $(OWN_RESULTS)/6_final.odb
own_reset_xcheck = scripts/reset_xcheck.sh --odb $(OWN_RESULTS)/6_final.odb --out $(OWN_DIR)/reset
own_scan_shift = scripts/scan_shift.sh --odb $(OWN_RESULTS)/6_final.odb --chains $(OWN_RESULTS)/scan_chains.txt \
	--out $(OWN_DIR)/scan

# Run one check into its log, show its progress and keep its verdict
# A check passes only with a zero exit status and a last verdict line that starts with PASS.
define run_own_check
	@echo "=== $(1)"
	@log=$(OWN_DIR)/$(1).log; \
	: > $$log; \
	{ $(own_$(1)); } > $$log 2>&1 < /dev/null & \
	tail --pid=$$! -n +1 -f $$log | grep -v -E '^(\[(INFO|WARNING)|OpenROAD |Features|This program|Components|$$)'; \
	wait $$!; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL|NOT CHECKED) ' $$log | tail -1); \
	if [ $$status -ne 0 ] && [[ $$verdict == PASS* || -z $$verdict ]]; then \
	  verdict="FAIL $(1): stopped with status $$status (log $$log)"; fi; \
	echo "$$verdict" > $(OWN_DIR)/$(1).verdict
endef

own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/*.verdict
	$(call run_own_check,clock_tree)
	$(call run_own_check,slvt_share)
	$(call run_own_check,hold_fix_area)
	$(call run_own_check,tt_hold)
	$(call run_own_check,outline)
	$(call run_own_check,routing_layers)
	$(call run_own_check,reset_xcheck)
	$(call run_own_check,scan_shift)
	@echo "=== own checks on $(OWN_RESULTS)"
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  verdict=$$(cat $(OWN_DIR)/$$check.verdict 2> /dev/null); \
	  [ -n "$$verdict" ] || verdict="FAIL $$check: no verdict"; \
	  echo "$$verdict"; \
	  [[ $$verdict == PASS* ]] || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) did not pass"; \
	[ $$failed -eq 0 ]

# Each own check on a damaged copy of the final results, where it must fail
own-checks-selftest:
	scripts/own_checks_selftest.sh --results $(OWN_RESULTS) --out $(OWN_DIR)/selftest --tt-spef $(OWN_DIR)/grackle_dpd_tt.spef
