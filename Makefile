# Grackle-DPD build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_CPUS ?= 0-7

BUILD ?= build/flow
RESULTS := $(BUILD)/results/asap7/grackle_dpd/base
LOGS := $(BUILD)/logs/asap7/grackle_dpd/base
REPORTS := $(BUILD)/reports/asap7/grackle_dpd/base
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views

RTL ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# Cells kept out of every stage. DFFHQx4 has no scan twin, so synthesis must map flops to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*
# Synthesis also leaves scan flops to the scan swap and SLVT to the clock tree and repair
SYNTH_DONT_USE := $(DONT_USE) SDF* *_ASAP7_75t_SL

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL))"

SHELL := /bin/bash
# Yosys's ABC can stall on a long temporary folder path
export TMPDIR := /tmp
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route finish gds views signoff ci early check-floorplan picture clean FORCE

all: place

# Stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so a stage runs
# again when the content of an input changes and never for a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl $(CONSTRAINTS)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk $(CONSTRAINTS) flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl flow/via_stacks.tcl flow/check_floorplan.tcl \
	$(wildcard flow/freeze_outline.txt)
PLACE_INPUTS := flow/config.mk flow/place.mk $(CONSTRAINTS) flow/pins.tcl flow/place_prepare.tcl flow/place_region.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/check_place.tcl flow/report_place.tcl
CTS_INPUTS := flow/config.mk flow/cts.mk $(CONSTRAINTS) flow/clock_prepare.tcl flow/clock_repair.tcl flow/shift_hold.tcl \
	flow/shift_gates.tcl
GRT_INPUTS := flow/config.mk flow/route.mk flow/route_prepare.tcl flow/route_antennas.tcl
ROUTE_INPUTS := flow/config.mk flow/route.mk flow/route_gcells.tcl flow/route_gcells_restore.tcl
ROUTE_REPAIR_INPUTS := flow/config.mk flow/route.mk flow/route_repair.tcl flow/route_eco.tcl flow/shift_gates.tcl flow/route_gcells.tcl \
	flow/route_gcells_restore.tcl $(CONSTRAINTS)
FINISH_INPUTS := flow/config.mk flow/finish.mk flow/final_prepare.tcl flow/final_timing.tcl
VIEWS_INPUTS := flow/config.mk flow/finish.mk flow/views.tcl $(CONSTRAINTS) $(RESULTS)/6_final.spef

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_DONT_USE))

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS),$(DONT_USE))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS) FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(PLACE_INPUTS),$(DONT_USE) $(GLOBAL_PLACEMENT))

$(STAMPS)/cts: $(RESULTS)/3_place.odb $(CTS_INPUTS) FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(CTS_INPUTS),$(DONT_USE))

$(STAMPS)/grt: $(RESULTS)/4_cts.odb $(GRT_INPUTS) FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(GRT_INPUTS),$(DONT_USE))

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb $(ROUTE_INPUTS) FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(ROUTE_INPUTS),$(DONT_USE) gcells=$(DETAIL_ROUTE_GCELLS))

$(STAMPS)/route_repair: $(RESULTS)/5_2_route_drt.odb $(ROUTE_REPAIR_INPUTS) FORCE
	$(call stamp,$(RESULTS)/5_2_route_drt.odb $(ROUTE_REPAIR_INPUTS),$(DONT_USE))

$(STAMPS)/finish: $(RESULTS)/5_route.odb $(FINISH_INPUTS) FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(FINISH_INPUTS),$(DONT_USE))

$(STAMPS)/gds: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$(RESULTS)/6_final.def)

$(STAMPS)/views: $(RESULTS)/6_final.gds $(VIEWS_INPUTS) FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(VIEWS_INPUTS))

# Detailed routing runs on gcells DETAIL_ROUTE_GCELLS times as wide and tall as the global router's. At 2 the
# router's peak was 28.5 GB (run r15), against 47.8 GB at 1 (run r16), which needed swap on a 48 GB machine. The
# setting is part of the route stamp.
DETAIL_ROUTE_GCELLS ?= 2
export DETAIL_ROUTE_GCELLS

# Global placement is timing driven. GLOBAL_PLACEMENT=untimed leaves its timing passes out (4 minutes against 20
# at r12's size), for CI, whose checks of the placement don't depend on timing. The setting is part of the
# placement stamp, so a change of it places the block again.
GLOBAL_PLACEMENT ?= timed
UNTIMED_PLACEMENT = $(if $(filter untimed,$(GLOBAL_PLACEMENT)),GLOBAL_PLACEMENT_ARGS=)

# Stages
# The synthesized netlist is the first to meet the SDC. OpenSTA only warns about a name that matches nothing,
# so the stage fails on any such warning.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	@if grep -E "STA-[0-9]+\] .*'[^']*' (clock )?not found|STA-[0-9]+\] no valid objects" $(LOGS)/1_synth.log; then \
		echo "constraints name objects that the netlist lacks"; exit 1; fi

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(UNTIMED_PLACEMENT) do-place

# The clock tree step also repairs setup and hold at both corners, once the SRAM clock pins are on the tree,
# and then hold in shift mode
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold run

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

# Detailed routing keeps its database apart, so that the post-route repair can start again without it.
# Its hooks set the gcell grid of DETAIL_ROUTE_GCELLS and put the global router's back afterwards.
$(RESULTS)/5_2_route_drt.odb: $(STAMPS)/route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_gcells.tcl \
		POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_gcells_restore.tcl do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# The post-route repair swaps cells to SLVT, and the ECO after it (flow/route_eco.tcl) delays the clocks of
# registers whose data still arrive late, then repairs hold in each mode at each corner alone, and routes the
# changes, each step in a session of its own. A step named hold_MODE_CORNER loads that corner alone. The router
# can stop on a pin without an access point (DRT-1231) on a net that the edits did not touch; the routing is then
# tried again, up to four times, with the wires of each such pin's net removed.
ECO_STEPS := 01_extract 02_skew 03_extract 04_hold_func_fast 05_hold_func_typ 06_hold_func_slow \
	07_hold_shift_fast 08_hold_shift_typ 09_hold_shift_slow 10_route
$(RESULTS)/5_route.odb: $(STAMPS)/route_repair
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl \
		RUN_LOG_NAME_STEM=5_2_route_repair run
	for step in $(ECO_STEPS); do \
		IFS=_ read -r number action mode corner <<< "$$step"; \
		[ "$$action" = route ] && continue; \
		GRACKLE_ECO_STEP=$$action GRACKLE_ECO_MODE=$$mode $(ORFS) DONT_USE_CELLS="$(DONT_USE)" \
			CORNERS="$${corner:-slow typ fast}" RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl \
			RUN_LOG_NAME_STEM=5_2_route_eco_$$step run || exit 1; \
	done
	pins=; for attempt in 1 2 3 4; do \
		GRACKLE_ECO_STEP=route GRACKLE_ECO_PINS="$$pins" $(ORFS) DONT_USE_CELLS="$(DONT_USE)" \
			RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco_10_route_$$attempt run && break; \
		found=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
			$(LOGS)/5_2_route_eco_10_route_$$attempt.log); \
		[ -n "$$found" ] && [ $$attempt -lt 4 ] || exit 1; \
		pins="$$pins $$found"; \
	done
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(STAMPS)/finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish

$(RESULTS)/6_final.gds: $(STAMPS)/gds
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-gds

# Hand-off views
# Each timing model is written in a session that loads its corner alone, and each mode's constraints in one of
# their own. The hold-fix report by clock domain joins them, and the views are then read back as the chip level
# reads them. A hold-fix share over its limit stops no hand-off: the own checks judge it.
VIEWS_CHECK := $(BUILD)/views_check
$(VIEWS)/grackle_dpd.lef: $(STAMPS)/views scripts/check_views.sh scripts/check_views.tcl scripts/check_views.py \
		scripts/check_hold_fix_area.tcl
	rm -rf $(VIEWS) $(VIEWS_CHECK)
	@mkdir -p $(VIEWS)
	for corner in fast typ slow; do \
		GRACKLE_VIEWS=$(CURDIR)/$(VIEWS) $(ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	for mode in func shift; do \
		GRACKLE_VIEWS=$(CURDIR)/$(VIEWS) GRACKLE_VIEW_MODE=$$mode $(ORFS) CORNERS=slow \
			RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$mode run || exit 1; \
	done
	CHECK_ODB=$(RESULTS)/6_final.odb CHECK_OUT=$(VIEWS) taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit \
		scripts/check_hold_fix_area.tcl > $(LOGS)/views_hold_fix_area.log 2>&1 || true
	@grep -E '^(hold_fix_area|PASS|FAIL)' $(LOGS)/views_hold_fix_area.log || true
	@test -s $(VIEWS)/hold_fix_area.csv || { echo "hold-fix report not written (log $(LOGS)/views_hold_fix_area.log)"; exit 1; }
	PYTHON_EXE=$(PYTHON_EXE) taskset -c $(FLOW_CPUS) scripts/check_views.sh --views $(VIEWS) --out $(VIEWS_CHECK)

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
views: $(VIEWS)/grackle_dpd.lef

# Checks
# These judge the databases as they are and never start a stage, so run make place first. With
# PLACEMENT=global they judge the global placement of make global-place instead, as CI does.
PLACEMENT ?= detailed
PLACED = $(RESULTS)/$(if $(filter global,$(PLACEMENT)),3_3_place_gp,3_place).odb

# Global placement alone, for CI. The scan stitch runs at its end, so the chains exist there. It shares the
# placement stamp, so a change to the placement inputs runs it again, and make place still runs every step.
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(UNTIMED_PLACEMENT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place: $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(PLACED) \
		$(if $(filter global,$(PLACEMENT)),--global-placement)

early:
	signoff run signoff/grackle_dpd.toml --early $(PLACED) --out $(BUILD)/signoff/early

ci:
	$(MAKE) --no-print-directory GLOBAL_PLACEMENT=untimed global-place
	$(MAKE) --no-print-directory PLACEMENT=global check-floorplan early scanshift

.PHONY: global-place

picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/3_place.odb runs/place_layout.png

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS) $(VIEWS)

# Sign-off
# Rebuilds everything from the sources, then runs the sign-off command and the project's own checks. Both
# always run, and the target fails if either fails.
# The run records its figures in runs/signoff.csv. It has the machine to itself by then, so it takes more cores.
SIGNOFF_CORES ?= 12
signoff:
	$(MAKE) clean
	$(MAKE) gds views
	status=0; \
	signoff run signoff/grackle_dpd.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Continuous-integration checks, as .ci/run calls them
include scripts/checks.mk

.PHONY: test
test:
	bash scripts/ci_checks.sh
