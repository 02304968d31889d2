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

PYTHON_EXE ?= python3
OPENROAD  := openroad -exit -no_init -threads $(THREADS)
export FLOW_HOME BUILD THREADS

# Warnings that mean a constraint named nothing
UNMATCHED := STA-03(49|5[0-9]|6[0-9])\].*not found

STAGE = mkdir -p $(BUILD)/logs && $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; \
        test $${PIPESTATUS[0]} -eq 0 && ! grep -E '$(UNMATCHED)' $(BUILD)/logs/$(1).log
SHELL := /bin/bash

.PHONY: all synth floorplan pdn scan place cts grt route final gds flow early check-floorplan check-floorplan-bad \
        vt-share unit-cells flow-stops-bad xprop xprop-bad vt-share-bad check-hold-buffers \
        check-hold-buffers-bad check-clock-tree check-clock-tree-bad check-floorplan-final vt-share-final \
        signoff-tool signoff check-scan check-scan-final check-scan-bad \
        scan-shift scan-shift-bad model bench signoff-ci ci clean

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

$(BUILD)/place.odb: $(BUILD)/scan.odb flow/scripts/place.tcl flow/scripts/stitch.tcl $(wildcard flow/constraints/*)
	$(call STAGE,place)

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/scripts/cts.tcl flow/cts_settings.tcl
	$(call STAGE,cts)

$(BUILD)/grt.odb: $(BUILD)/cts.odb flow/scripts/grt.tcl
	$(call STAGE,grt)

$(BUILD)/route.odb: $(BUILD)/grt.odb flow/scripts/route.tcl
	$(call STAGE,route)

$(BUILD)/final.odb: $(BUILD)/route.odb flow/scripts/final.tcl
	$(call STAGE,final)

# GDS by the flow's own KLayout step, from the final DEF in its results folder;
# the register files have no layout (GDS_ALLOW_EMPTY in flow/config.mk)
$(BUILD)/final.gds: $(BUILD)/final.odb
	mkdir -p $(ORFS_OUT) $(ORFS_WORK)/logs/asap7/punakha_iwb/base
	cp $(BUILD)/final.def $(ORFS_OUT)/6_final.def
	$(ORFS) do-gds 2>&1 | tee $(BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ORFS_OUT)/6_final.gds $@

flow: place
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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
	grep -E '^FAIL (macro_orientation|pin_sides|byte_lanes|keep_out|pins_inside)' $(BUILD)/logs/check_floorplan_bad.log
	test $$(grep -cE '^FAIL (macro_orientation|pin_sides|byte_lanes|keep_out|pins_inside)' $(BUILD)/logs/check_floorplan_bad.log) -eq 5

# Each stop of the flow must fire on its planted fault
flow-stops-bad: $(BUILD)/place.odb
	$(OPENROAD) tests/cases/flow_stops_bad.tcl > $(BUILD)/logs/flow_stops_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/flow_stops_bad.log | grep -E '^(PASS|CAUGHT|MISSED)|planted'; test $$status -eq 0
	grep -E '$(UNMATCHED)' $(BUILD)/logs/flow_stops_bad.log

vt-share-bad: $(BUILD)/place.odb
	mkdir -p $(BUILD)/logs
	PLACED=$(BUILD)/place.odb EDIT=tests/cases/vt_share_bad.tcl $(OPENROAD) scripts/vt_share.tcl \
	  > $(BUILD)/logs/vt_share_bad.log 2>&1; test $$? -ne 0
	grep -E '^FAIL slvt_share: [0-9.]+% of [0-9]+ cells' $(BUILD)/logs/vt_share_bad.log

# hold buffers on the final database
check-hold-buffers: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb $(OPENROAD) scripts/check_hold_buffers.tcl

check-hold-buffers-bad: $(BUILD)/final.odb
	mkdir -p $(BUILD)/logs
	PLACED=$(BUILD)/final.odb EDIT=tests/cases/hold_buffers_bad.tcl $(OPENROAD) scripts/check_hold_buffers.tcl \
	  > $(BUILD)/logs/check_hold_buffers_bad.log 2>&1; test $$? -ne 0
	grep -E '^FAIL hold_buffers: [0-9]+ buffers' $(BUILD)/logs/check_hold_buffers_bad.log

# clock trees, one session a corner, on the final parasitics
check-clock-tree: $(BUILD)/final.odb
	mkdir -p $(BUILD)/logs
	status=0; for corner in SS FF; do \
	  CORNER=$$corner SPEF_SS=$(BUILD)/final.spef SPEF_FF=$(BUILD)/final.spef PLACED=$(BUILD)/final.odb \
	    $(OPENROAD) scripts/check_clock_tree.tcl > $(BUILD)/logs/check_clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|sinks, arrival|spread' $(BUILD)/logs/check_clock_tree_$$corner.log; \
	done; test $$status -eq 0

# planted delay chains must break the skew of all three trees at both corners
check-clock-tree-bad: $(BUILD)/cts.odb
	mkdir -p $(BUILD)/logs
	for corner in SS FF; do \
	  CORNER=$$corner PLACED=$(BUILD)/cts.odb EDIT=tests/cases/clock_tree_bad.tcl $(OPENROAD) scripts/check_clock_tree.tcl \
	    > $(BUILD)/logs/check_clock_tree_bad_$$corner.log 2>&1; test $$? -ne 0 || exit 1; \
	  grep -E '^FAIL (clk|hclk|tck)_skew' $(BUILD)/logs/check_clock_tree_bad_$$corner.log; \
	  test $$(grep -cE '^FAIL (clk|hclk|tck)_skew' $(BUILD)/logs/check_clock_tree_bad_$$corner.log) -eq 3 || exit 1; \
	done

# four-state reset simulation of the final netlist, and its planted fault
# (the pcie_wr_ready flop loses its reset)
xprop: $(BUILD)/final.odb
	bash scripts/xprop.sh $(BUILD)/final.v

xprop-bad: $(BUILD)/final.odb
	$(PYTHON_EXE) tests/cases/xprop_bad.py $(BUILD)/final.v

# scan chains: rules on the placed and final databases, the planted faults,
# and a shift simulation through every chain of the final netlist
check-scan: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/check_scan.tcl

check-scan-final: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb $(OPENROAD) scripts/check_scan.tcl

SCAN_FAULTS := chains|coverage|lengths|hops|lockups|lockup_clock|sync_end|scan_enable
check-scan-bad: $(BUILD)/place.odb
	mkdir -p $(BUILD)/logs
	PLACED=$(BUILD)/place.odb EDIT=tests/cases/scan_bad.tcl $(OPENROAD) scripts/check_scan.tcl \
	  > $(BUILD)/logs/check_scan_bad.log 2>&1; test $$? -ne 0
	grep -E '^FAIL ($(SCAN_FAULTS)):' $(BUILD)/logs/check_scan_bad.log
	test $$(grep -cE '^FAIL ($(SCAN_FAULTS)):' $(BUILD)/logs/check_scan_bad.log) -eq 8

scan-shift: $(BUILD)/final.odb
	bash scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan-shift

scan-shift-bad: $(BUILD)/final.odb
	bash tests/cases/scan_broken.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan-shift-broken

# the floorplan and Vt checks again on the final database
check-floorplan-final: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

vt-share-final: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb $(OPENROAD) scripts/vt_share.tcl

# whole sign-off of the routed block: the sign-off tool, then the own checks.
# RECORD=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan-final check-floorplan-bad vt-share-final vt-share-bad \
              check-scan-final check-scan-bad scan-shift scan-shift-bad \
              check-hold-buffers check-hold-buffers-bad check-clock-tree check-clock-tree-bad xprop xprop-bad

signoff-tool: $(BUILD)/final.gds
	signoff run $(CONFIG) -j $(THREADS) $(RECORD)

signoff: $(BUILD)/final.gds
	OWN_CHECKS="$(OWN_CHECKS)" bash scripts/signoff.sh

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
