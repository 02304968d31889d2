# Punakha-IWB build: synthesis through ORFS, then the project's own OpenROAD stages

ROOT      := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= build/pd
CONFIG    := signoff/punakha_iwb.toml

RTL_FILES ?= $(abspath $(filter-out rtl/iwb_clock_gate.sv,$(sort $(wildcard rtl/*.sv))))

# The platform's list plus DFFHQx4, which has no scan twin
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_WORK := $(ROOT)/$(BUILD)/orfs
ORFS_OUT  := $(ORFS_WORK)/results/asap7/punakha_iwb/base
ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
             WORK_HOME=$(ORFS_WORK) ROOT=$(ROOT) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(THREADS) \
             DONT_USE_CELLS="$(DONT_USE)"

OPENROAD  := openroad -exit -no_init -threads $(THREADS)
export FLOW_HOME BUILD THREADS

# Warnings that mean a constraint named nothing
UNMATCHED := STA-03(49|5[0-9]|6[0-9])\].*not found

STAGE = mkdir -p $(BUILD)/logs && $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; \
        test $${PIPESTATUS[0]} -eq 0 && ! grep -E '$(UNMATCHED)' $(BUILD)/logs/$(1).log
SHELL := /bin/bash

.PHONY: all synth floorplan pdn scan place flow early check-floorplan check-floorplan-bad \
        vt-share unit-cells flow-stops-bad model bench signoff-ci ci clean

all: place

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(RTL_FILES) flow/cells/iwb_clock_gate.v flow/config.mk
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_OUT)/1_2_yosys.v
	cp $(ORFS_OUT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/punakha_iwb/base/synth_stat.txt $(BUILD)/synth_stat.txt

# own stages, each from the database of the one before
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/scripts/floorplan.tcl flow/scripts/setup.tcl flow/settings.tcl
	$(call STAGE,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/scripts/pdn.tcl
	$(call STAGE,pdn)

$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scripts/scan.tcl
	$(call STAGE,scan)

$(BUILD)/place.odb: $(BUILD)/scan.odb flow/scripts/place.tcl $(wildcard flow/constraints/*)
	$(call STAGE,place)

flow: place

# reports on the flow's own results
vt-share: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/vt_share.tcl

# cells per unit, from a synthesis that keeps every module
unit-cells:
	$(ORFS) WORK_HOME=$(ROOT)/build/pd-units/orfs SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(ROOT)/build/pd-units/orfs/results/asap7/punakha_iwb/base/1_2_yosys.v
	grep -E '^=== |cells$$|Chip area' build/pd-units/orfs/reports/asap7/punakha_iwb/base/synth_stat.txt

early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.odb --out build/signoff-early -j $(THREADS)

check-floorplan: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The committed bad case must fail the check on each planted fault
check-floorplan-bad: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan_bad.log 2>&1; test $$? -ne 0
	grep -E '^FAIL (macro_orientation|pin_sides|byte_lanes|keep_out)' $(BUILD)/logs/check_floorplan_bad.log
	test $$(grep -cE '^FAIL (macro_orientation|pin_sides|byte_lanes|keep_out)' $(BUILD)/logs/check_floorplan_bad.log) -eq 4

# Each stop of the flow must fire on its planted fault
flow-stops-bad: $(BUILD)/place.odb
	$(OPENROAD) tests/cases/flow_stops_bad.tcl > $(BUILD)/logs/flow_stops_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/flow_stops_bad.log | grep -E '^(PASS|CAUGHT|MISSED)|planted'; test $$status -eq 0
	grep -E '$(UNMATCHED)' $(BUILD)/logs/flow_stops_bad.log

# verification
model:
	$(MAKE) -C model

bench:
	signoff run $(CONFIG) --only design,bench -j $(THREADS)

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,goals,coverage,mutants --out build/signoff-ci -j $(THREADS)

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
