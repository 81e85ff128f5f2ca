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
.PHONY: all synth floorplan place ci early check-floorplan picture clean FORCE

all: place

# Stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so a stage runs
# again when the content of an input changes and never for a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.mk $(CONSTRAINTS)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk $(CONSTRAINTS) flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl flow/via_stacks.tcl flow/check_floorplan.tcl
PLACE_INPUTS := flow/config.mk flow/place.mk $(CONSTRAINTS) flow/pins.tcl flow/scan_stitch.tcl flow/check_place.tcl flow/report_place.tcl

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_DONT_USE))

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS),$(DONT_USE))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS) FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(PLACE_INPUTS),$(DONT_USE))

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
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Checks
# These judge the databases as they are and never start a stage, so run make place first.
check-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb

early:
	signoff run signoff/grackle_dpd.toml --early $(RESULTS)/3_place.odb

ci: place check-floorplan early

picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/3_place.odb runs/place_layout.png

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS)

# Continuous-integration checks, as .ci/run calls them
include scripts/checks.mk

.PHONY: test
test:
	bash scripts/ci_checks.sh
