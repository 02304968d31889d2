# Punakha-IWB build: synthesis through ORFS, then the project's own OpenROAD stages

ROOT      := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= build/pd
CONFIG    := signoff/punakha_iwb.toml

RTL_SOURCES := $(filter-out rtl/iwb_clock_gate.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES   ?= $(abspath $(RTL_SOURCES))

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

.PHONY: all synth floorplan pdn scan place cts cts_shift grt route eco final gds flow adopt early check-floorplan \
        check-floorplan-bad grid-deck grid-deck-bad vt-share unit-cells flow-stops-bad xprop xprop-bad vt-share-bad \
        check-hold-buffers check-hold-buffers-bad check-clock-tree check-clock-tree-bad check-floorplan-final \
        vt-share-final signoff-tool signoff check-scan check-scan-final check-scan-bad \
         scan-shift scan-shift-bad scan-trace-bad gate-bist gate-bist-fault gate-scan-shift gate-xprop gate-tests \
         model bench signoff-ci signoff-tests signoff-goals tap-status-bad bench-planted ahb-waits ci clean FORCE \
         restart-bench restart-planted gate-check gate-check-bad gate-restart \
         power-idle power-workload power-window-bad

all: place

# Stages run on the content of their inputs, not on file dates. Each output
# depends only on its stamp, $(BUILD)/STAGE.inputs, with the tool version and
# the sha256 of every file that the stage reads, the previous stage's stamp
# among them. scripts/stamp.sh rewrites a stamp only when that content
# changes. Stamps are written under make -n too (+), so that it shows what
# would rerun.
OPENROAD_VERSION := openroad $(strip $(shell openroad -version 2>/dev/null))
YOSYS_VERSION    := $(strip $(shell yosys -V 2>/dev/null))
# A stage that succeeds keeps a copy of its stamp as STAGE.built, so that
# inputs changed and changed back (after make -n, or a stopped run) find
# its output current again.
STAMP = +@bash scripts/stamp.sh $@
BUILT = @cp $< $(<:.inputs=.built)

# read by every OpenROAD stage through setup.tcl and the flow's SDC
SETUP_INPUTS := flow/scripts/setup.tcl flow/scripts/stops.tcl flow/settings.tcl \
                $(sort $(wildcard flow/constraints/*)) /opt/signoff/sdc.tcl

# what a stage reads beyond the setup, its own script and the stage before it
inputs_pdn := flow/scripts/grid.tcl
inputs_place := flow/scripts/stitch.tcl
inputs_cts := flow/scripts/restitch.tcl flow/scripts/clock_trunk.tcl flow/cts_settings.tcl flow/scripts/hold_repair.tcl
inputs_cts_shift := flow/scripts/eco_swaps.tcl flow/scripts/hold_repair.tcl
inputs_grt := flow/scripts/layer_rc.tcl flow/scripts/hold_repair.tcl
inputs_eco := flow/scripts/extraction.tcl flow/scripts/extract_route.tcl flow/scripts/eco_swaps.tcl flow/scripts/eco_shift.tcl
inputs_final := flow/scripts/extraction.tcl

# the OpenROAD stages in order, each from the database of the one before
STAGES := floorplan pdn scan place cts cts_shift grt route eco final

# ECO_CELLS=1 puts a repair chain in place of the swap-only eco stage: a
# repair session in each mode (flow/scripts/eco_repair.tcl), then the func
# check after the last change (eco_timing.tcl), which fails the stage under
# 0 ps. It stays out of the default flow until a route session of it has
# completed (runs/eco-stage.rst).
# Each session is timed from a SPEF of its starting database that a process
# of its own extracts, since an extraction in the session would drop the
# router's patches. The nets that a session changed are routed with every
# other wire held, and the router's checker then looks at them with every
# net regular.
ECO_CELLS ?=
ifeq ($(ECO_CELLS),1)
inputs_eco_func := flow/scripts/extraction.tcl flow/scripts/extract_route.tcl flow/scripts/eco_cells.tcl \
                   flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl
inputs_eco_shift := $(inputs_eco_func)
inputs_eco_bist := $(inputs_eco_func)

ECO_RUN = env $(2) $(OPENROAD) flow/scripts/$(1).tcl > $(BUILD)/logs/$(3).log 2>&1; status=$$?; \
          tail -n 5 $(BUILD)/logs/$(3).log; test $$status -eq 0 && ! grep -E '$(UNMATCHED)' $(BUILD)/logs/$(3).log
ECO_EXTRACT = $(call ECO_RUN,extract_route,EXTRACT_STAGE=$(1) EXTRACT_SPEF=$(BUILD)/$(1).spef,extract_$(1))
# A route session runs under a memory limit, so that one that outgrows it
# fails rather than the other runs on the machine, and routes the changed
# nets west to east up to a budget of the router's first-pass workers
# (ECO_ROUTE_BUDGET, 0 for all, see eco_defer_nets), leaving the rest to
# the next session. A session that fails is run again on half the budget
# (on 120 workers after a failure with no budget).
# A check that finds markers sends their nets to the next session too, up to
# six such rounds, and the sixth keeps its markers. ECO_ROUTE_WAIT runs
# before each session (a wait for free memory, for example).
ECO_ROUTE_MEMORY ?= 18
ECO_ROUTE_BUDGET ?= 0
ECO_ROUTE_WAIT ?= true
ECO_ROUTE = ulimit -v $$(($(ECO_ROUTE_MEMORY) * 1048576)); rm -f $(BUILD)/logs/$(1)_drc.routed $(BUILD)/logs/$(1)_drc.more; \
            in=$(1)_placed; rounds=1; budget=$(ECO_ROUTE_BUDGET); \
            for session in $$(seq 1 40); do \
              last=$$(test $$rounds -eq 6 && echo ECO_LAST=1); $(ECO_ROUTE_WAIT); \
              if ! ( $(call ECO_RUN,eco_route,$$last ECO_IN=$$in ECO_OUT=$(1) ECO_ROUTE_BUDGET=$$budget,$(1)_route_$$session) ); then \
                budget=$$(( budget == 0 ? 120 : budget / 2 )); test $$budget -ge 25 || exit 1; continue; \
              fi; \
              if $(call ECO_RUN,eco_check,$$last ECO_OUT=$(1),$(1)_check_$$session); then \
                test -f $(BUILD)/logs/$(1)_drc.more || break; \
                mv $(BUILD)/$(1).odb $(BUILD)/$(1)_part_$$session.odb; in=$(1)_part_$$session; continue; \
              fi; \
              test -f $(BUILD)/$(1)_again.odb -a $$rounds -lt 6 || exit 1; rounds=$$((rounds + 1)); \
              mv $(BUILD)/$(1)_again.odb $(BUILD)/$(1)_again_$$session.odb; in=$(1)_again_$$session; \
            done; test ! -f $(BUILD)/logs/$(1)_drc.more
define ECO_SESSION
mkdir -p $(BUILD)/logs
$(call ECO_EXTRACT,$(2))
$(call ECO_RUN,eco_repair,ECO_MODE=$(1:eco_%=%) ECO_IN=$(2) ECO_OUT=$(1),$(1))
if [ -f $(BUILD)/$(1).route ]; then $(call ECO_ROUTE,$(1)); else cp $(BUILD)/$(1)_placed.odb $(BUILD)/$(1).odb; fi
endef
define ECO_CHECK
mkdir -p $(BUILD)/logs
$(call ECO_EXTRACT,$(2))
$(call ECO_RUN,eco_timing,ECO_MODE=func ECO_IN=$(2),eco)
cp $(BUILD)/$(2).odb $(BUILD)/eco.odb
endef
$(foreach mode,func shift bist,$(eval script_eco_$(mode) := eco_repair)$(eval recipe_eco_$(mode) := ECO_SESSION))
script_eco := eco_timing
recipe_eco := ECO_CHECK
.PHONY: eco_func eco_shift eco_bist

STAGES := floorplan pdn scan place cts cts_shift grt route eco_func eco_shift eco_bist eco final

# the func check must fail on the routed database before any repair
eco-check-bad: $(BUILD)/eco_func.odb
	$(call ECO_RUN,eco_timing,ECO_MODE=func ECO_IN=route,eco_check_bad); test $$? -ne 0
	grep -E '^eco: func timing under 0 after the last change' $(BUILD)/logs/eco_check_bad.log
else
eco-check-bad:
	@echo "eco-check-bad: the func check belongs to the repair chain, so run it with ECO_CELLS=1" >&2; exit 1
endif
.PHONY: eco-check-bad

output = $(if $(filter synth,$(1)),$(BUILD)/synth.v,$(if $(filter gds,$(1)),$(BUILD)/final.gds,$(BUILD)/$(1).odb))

define openroad_stage
$(BUILD)/$(1).inputs: export STAMP_NOTE = $$(OPENROAD_VERSION)
$(BUILD)/$(1).inputs: export STAMP_FILES = $(BUILD)/$(2).inputs flow/scripts/$(or $(script_$(1)),$(1)).tcl $$(SETUP_INPUTS) \
                                           $$(inputs_$(1))
$(BUILD)/$(1).inputs: $(call output,$(2)) FORCE
	$$(STAMP) $(BUILD)/$(1).odb
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	$$(call $(or $(recipe_$(1)),STAGE),$(1),$(2))
	$$(BUILT)
$(1): $(BUILD)/$(1).odb
endef
$(foreach i,$(shell seq $(words $(STAGES))),$(eval $(call openroad_stage,$(word $(i),$(STAGES)),$(word $(i),synth $(STAGES)))))

# PLACE_EFFORT=ci selects CI's lighter global placement (flow/scripts/place.tcl).
# Its stamp names the effort, so that the full flow never builds on it.
PLACE_EFFORT ?=
export PLACE_EFFORT
$(BUILD)/place.inputs: export STAMP_NOTE = $(OPENROAD_VERSION)$(if $(PLACE_EFFORT), placement effort $(PLACE_EFFORT))

# synthesis
$(BUILD)/synth.inputs: export STAMP_NOTE = $(YOSYS_VERSION), DONT_USE $(DONT_USE)
$(BUILD)/synth.inputs: export STAMP_FILES = $(RTL_SOURCES) flow/cells/iwb_clock_gate.v flow/config.mk flow/constraints/flow.sdc
$(BUILD)/synth.inputs: FORCE
	$(STAMP) $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_OUT)/1_2_yosys.v
	cp $(ORFS_OUT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/punakha_iwb/base/synth_stat.txt $(BUILD)/synth_stat.txt
	$(BUILT)

synth: $(BUILD)/synth.v

# GDS by the flow's own KLayout step, from the final DEF in its results folder;
# the register files have no layout (GDS_ALLOW_EMPTY in flow/config.mk)
$(BUILD)/gds.inputs: export STAMP_NOTE = $(shell klayout -v)
$(BUILD)/gds.inputs: export STAMP_FILES = $(BUILD)/final.inputs flow/config.mk
$(BUILD)/gds.inputs: $(BUILD)/final.odb FORCE
	$(STAMP) $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	mkdir -p $(ORFS_OUT) $(ORFS_WORK)/logs/asap7/punakha_iwb/base
	cp $(BUILD)/final.def $(ORFS_OUT)/6_final.def
	$(ORFS) do-gds 2>&1 | tee $(BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ORFS_OUT)/6_final.gds $@
	$(BUILT)

gds: $(BUILD)/final.gds
flow: place

# A build folder made before the stamps, or copied from one, is taken as built
# from the current inputs: each output present gets its stamp, dated as the
# output, in flow order up to the first output missing.
adopt:
	@for pair in $(foreach stage,synth $(STAGES) gds,$(stage):$(call output,$(stage))); do \
	  stage=$${pair%%:*}; output=$${pair#*:}; \
	  if [ ! -f $$output ]; then echo "adopt: no $$output, so $$stage and later stay unstamped"; break; fi; \
	  $(MAKE) --no-print-directory $(BUILD)/$$stage.inputs > /dev/null && touch -r $$output $(BUILD)/$$stage.inputs || exit 1; \
	  cp $(BUILD)/$$stage.inputs $(BUILD)/$$stage.built; \
	  echo "adopt: $$output"; \
	done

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

# The kit's deck on a window of the grid, over a macro, a VDD bump and the rails
# below it. The register files and cells have no layout there.
GRID_WINDOW := 55 5 80 35
GRID_DECK = mkdir -p $(2) && GRID_DB=$(1) GRID_WINDOW="$(GRID_WINDOW)" GRID_SHAPES=$(2)/shapes.txt \
              $(OPENROAD) flow/scripts/grid_shapes.tcl > $(2)/shapes.log 2>&1 && \
            $(PYTHON_EXE) flow/scripts/grid_gds.py $(2)/shapes.txt $(2)/grid.gds grid && \
            klayout -b -r $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc -rd in_gds=$(abspath $(2))/grid.gds \
              -rd report_file=$(abspath $(2))/grid.lyrdb > $(2)/deck.log 2>&1 && \
            $(PYTHON_EXE) flow/scripts/grid_markers.py $(2)/grid.lyrdb

grid-deck: $(BUILD)/pdn.odb
	$(call GRID_DECK,$(BUILD)/pdn.odb,$(BUILD)/grid-deck)

# The planted stack pitch must give V8 markers
grid-deck-bad: $(BUILD)/floorplan.odb
	mkdir -p $(BUILD)/grid-deck-bad
	GRID_DB=$(BUILD)/floorplan.odb GRID_OUT=$(BUILD)/grid-deck-bad GRID_NETS= \
	  GRID_SET="source tests/cases/grid_stack_pitch_bad.tcl" $(OPENROAD) flow/scripts/grid_drop.tcl \
	  > $(BUILD)/grid-deck-bad/grid.log 2>&1
	$(call GRID_DECK,$(BUILD)/grid-deck-bad/grid.odb,$(BUILD)/grid-deck-bad) > $(BUILD)/grid-deck-bad/markers.txt; \
	  test $$? -ne 0
	grep -E 'V8\.S\.1-2  FAIL' $(BUILD)/grid-deck-bad/markers.txt

# The committed bad case must fail the check on each planted fault
check-floorplan-bad: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan_bad.log 2>&1; test $$? -ne 0
	grep -E '^FAIL (macro_orientation|pin_sides|byte_lanes|keep_out|pins_inside|pin_shapes)' $(BUILD)/logs/check_floorplan_bad.log
	test $$(grep -cE '^FAIL (macro_orientation|pin_sides|byte_lanes|keep_out|pins_inside|pin_shapes)' $(BUILD)/logs/check_floorplan_bad.log) -eq 6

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

SCAN_FAULTS := chains|coverage|lengths|hops|lockups|lockup_clock|sync_change|sync_end|scan_enable|gate_enable
check-scan-bad: $(BUILD)/place.odb
	mkdir -p $(BUILD)/logs
	PLACED=$(BUILD)/place.odb EDIT=tests/cases/scan_bad.tcl $(OPENROAD) scripts/check_scan.tcl \
	  > $(BUILD)/logs/check_scan_bad.log 2>&1; test $$? -ne 0
	grep -E '^FAIL ($(SCAN_FAULTS)):' $(BUILD)/logs/check_scan_bad.log
	test $$(grep -cE '^FAIL ($(SCAN_FAULTS)):' $(BUILD)/logs/check_scan_bad.log) -eq 10

scan-shift: $(BUILD)/final.odb
	bash scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan-shift

scan-shift-bad: $(BUILD)/final.odb
	bash tests/cases/scan_broken.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan-shift-broken

# Tables and picture of the integration notes. The scan table traces every
# chain in the final netlist, and its planted case swaps two flops of a chain.
.PHONY: scan-table scan-table-bad pin-map
scan-table: $(BUILD)/final.odb
	$(PYTHON_EXE) scripts/scan_table.py $(BUILD)/scan_chains.txt $(BUILD)/final.v doc/scan_chains.inc

scan-table-bad: $(BUILD)/final.odb
	bash tests/cases/scan_table_bad.sh $(BUILD)/scan_chains.txt $(BUILD)/final.v $(BUILD)/scan-table-bad

pin-map: $(BUILD)/floorplan.odb
	mkdir -p $(BUILD)/pin-map
	PLACED=$(BUILD)/floorplan.odb DUMP=$(BUILD)/pin-map/pins.txt $(OPENROAD) scripts/pin_dump.tcl > $(BUILD)/pin-map/dump.log
	$(PYTHON_EXE) scripts/pin_map.py $(BUILD)/pin-map/pins.txt doc/images/pin_map.png

# chains whole but one flop moved between them, which only the comparison with the stitch record can see
scan-trace-bad: $(BUILD)/final.odb
	$(PYTHON_EXE) tests/cases/scan_rewired.py $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan-rewired

# the floorplan and Vt checks again on the final database
check-floorplan-final: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

vt-share-final: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb $(OPENROAD) scripts/vt_share.tcl

# whole sign-off of the routed block: the sign-off tool, then the own checks.
# RECORD=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan-final check-floorplan-bad vt-share-final vt-share-bad \
              check-scan-final check-scan-bad scan-shift scan-shift-bad scan-trace-bad \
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

# CI's sign-off checks. The goals need the bench's figures and the placement
# check's die area in one run, so that run takes the placed database as
# files.odb. Coverage and mutants need no layout, so CI runs them beside
# synthesis.
signoff-ci: signoff-tests signoff-goals

signoff-tests:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-tests -j $(THREADS)

signoff-goals: $(BUILD)/place.odb
	signoff run $(CONFIG) --only lock,design,bench,placement,goals -D odb=$(BUILD)/place.odb --out build/signoff-goals -j $(THREADS)

# the bench's TAP status sweep, and its planted fault (status captured raw)
tap-status-bad:
	THREADS=$(THREADS) bash tests/cases/tap_status_raw.sh build/tap-status-raw

# the bench's checks of the BIST sequence, the CFG hold, the round robin, full-store merges and links,
# way clears after a link and the BIST drain, each against its planted fault
bench-planted:
	THREADS=$(THREADS) bash tests/cases/bench_planted.sh build/bench-planted

# Power at TT over a window of a bench run on the final netlist, by our own
# method (runs/power-before.rst): the idle window of test=tap, the whole
# workload run, and the method's bad inputs
POWER_SPEF ?= build/signoff/punakha_iwb/parasitics/TT.spef
POWER_WORK ?= $(dir $(BUILD))power
POWER_IDLE ?= 272.832:4952.136

power-idle:
	POWER_BUILD=$(POWER_WORK)/build POWER_QUIET=1 THREADS=$(THREADS) bash scripts/power_window.sh \
	  $(BUILD)/final.v $(BUILD)/final.odb $(POWER_SPEF) tap $(POWER_IDLE) $(POWER_WORK)/idle
	$(PYTHON_EXE) scripts/power_table.py $(POWER_WORK)/idle/instances.tsv --cells $(POWER_WORK)/idle/cells.tsv --netlist $(BUILD)/final.v

power-workload:
	POWER_BUILD=$(POWER_WORK)/build THREADS=$(THREADS) bash scripts/power_window.sh \
	  $(BUILD)/final.v $(BUILD)/final.odb $(POWER_SPEF) workload all $(POWER_WORK)/workload
	$(PYTHON_EXE) scripts/power_table.py $(POWER_WORK)/workload/instances.tsv --cells $(POWER_WORK)/workload/cells.tsv --netlist $(BUILD)/final.v

power-window-bad:
	POWER_BUILD=$(POWER_WORK)/build THREADS=$(THREADS) bash tests/cases/power_window_bad.sh \
	  $(BUILD)/final.v $(BUILD)/final.odb $(POWER_SPEF) $(POWER_WORK)/bad

# AHB wait states by register, from the bench's runs that make AHB transfers
ahb-waits:
	THREADS=$(THREADS) bash scripts/ahb_waits.sh build/ahb-waits

# the restart bench on the RTL from four starts, and its planted faults
restart-bench:
	THREADS=$(THREADS) bash scripts/restart_bench.sh build/restart-bench

restart-planted:
	THREADS=$(THREADS) bash tests/cases/restart_planted.sh build/restart-planted

# every bench run on the RTL with each clock gate's edges counted against its
# bank's or port's loads, and a planted copy with gates held open
gate-check:
	THREADS=$(THREADS) bash scripts/gate_check.sh build/gate-check

gate-check-bad:
	THREADS=$(THREADS) bash tests/cases/gate_open.sh build/gate-open

ci:
	bash scripts/ci.sh

# Slack lost between global route and the routed extraction, endpoint by
# endpoint and wire by wire (runs/routing-gap.rst), on the global-route
# database, the routed one and the ECO's extraction of it. Like the views, it
# names no stage's output as a prerequisite, so that make never reruns a
# stage for it.
GAP := $(dir $(BUILD))gap-trace
# route.spef from the repair chain (ECO_CELLS=1), else the swap stage's
# eco.spef; both are extractions of route.odb
GAP_SPEF = $(firstword $(wildcard $(BUILD)/route.spef) $(BUILD)/eco.spef)
GAP_RUN = env BUILD=$(BUILD) $(2) $(OPENROAD) scripts/gap_trace.tcl > $(GAP)/$(1).log 2>&1 || { tail -20 $(GAP)/$(1).log; exit 1; }

.PHONY: gap-trace
gap-trace:
	test -f $(BUILD)/grt.odb -a -f $(BUILD)/route.odb -a -f $(GAP_SPEF)
	rm -rf $(GAP) && mkdir -p $(GAP)
	$(call GAP_RUN,grt,GAP_STAGE=grt GAP_SLACK=120 GAP_OUT=$(GAP)/grt.json GAP_SPEF_OUT=$(GAP)/grt.spef) & \
	$(call GAP_RUN,route,GAP_STAGE=route GAP_SPEF=$(GAP_SPEF) GAP_SLACK=60 GAP_OUT=$(GAP)/route.json); \
	wait $$! || exit 1
	test -s $(GAP)/grt.json -a -s $(GAP)/grt_slow.spef
	python3 scripts/gap_trace.py ends $(GAP)/grt.json $(GAP)/route.json 0 > $(GAP)/ends.txt
	cat $(GAP)/ends.txt
	python3 scripts/gap_trace.py through $(GAP)/route.json 0 > $(GAP)/through.txt
	$(call GAP_RUN,grt_through,GAP_STAGE=grt GAP_THROUGH=$(GAP)/through.txt GAP_OUT=$(GAP)/grt_through.json) & \
	$(call GAP_RUN,route_through,GAP_STAGE=route GAP_SPEF=$(GAP_SPEF) GAP_THROUGH=$(GAP)/through.txt GAP_OUT=$(GAP)/route_through.json); \
	wait $$! || exit 1
	python3 scripts/gap_trace.py paths $(GAP)/grt_through.json $(GAP)/route_through.json > $(GAP)/paths.txt
	cat $(GAP)/paths.txt
	python3 scripts/net_rc.py $(GAP)/grt_slow.spef $(GAP_SPEF) $$(sed -n 's/^nets: //p' $(GAP)/paths.txt) > $(GAP)/nets.txt
	cat $(GAP)/nets.txt
	python3 scripts/net_rc.py $(GAP)/grt_slow.spef $(GAP_SPEF) $$(sed -n 's/^path nets: //p' $(GAP)/paths.txt) > $(GAP)/path_nets.txt
	tail -n 2 $(GAP)/path_nets.txt
	DB=$(BUILD)/route.odb NETS="$$(sed -n 's/^nets: //p' $(GAP)/paths.txt)" $(OPENROAD) -python scripts/net_wires.py \
	  > $(GAP)/wires.log 2>&1 || { tail -5 $(GAP)/wires.log; exit 1; }
	sed -n '/^net /,$$p' $(GAP)/wires.log | tee $(GAP)/wires.txt
	test $$(wc -l < $(GAP)/wires.txt) -gt 1

# Hand-off views of the routed block, in build/views. They read the final
# database and the sign-off parasitics by absolute path, which no rule of the
# flow names, so that make never reruns a stage for them: make gds and make
# signoff build those.
VIEW_BUILD  ?= $(BUILD)
VIEWS       ?= $(dir $(BUILD))views
VIEWS_WORK  := $(VIEW_BUILD)/logs/views
FINAL       := $(abspath $(VIEW_BUILD))/final
SIGNOFF_OUT ?= build/signoff/punakha_iwb
PARASITICS  := $(abspath $(SIGNOFF_OUT))/parasitics
CORNERS     := SS TT FF
VIEW_MODES   = $(shell $(PYTHON_EXE) scripts/signoff_config.py $(CONFIG) modes 2>/dev/null)
VIEW_SOURCES = $(FINAL).odb scripts/kit_liberty.tcl

VIEW_FILES = $(VIEWS)/punakha_iwb.gds $(VIEWS)/punakha_iwb.lef $(VIEWS)/punakha_iwb.v $(VIEWS)/punakha_iwb_physical.v \
             $(foreach corner,$(CORNERS),$(VIEWS)/punakha_iwb_$(corner)_late.lib $(VIEWS)/punakha_iwb_$(corner)_early.lib \
               $(VIEWS)/punakha_iwb_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/punakha_iwb_$(firstword $(subst :, ,$(mode))).sdc)

VIEW_RUN = $(OPENROAD) scripts/$(1).tcl > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }

.PHONY: views check-views check-views-bad

views: $(VIEW_FILES)
	@test -n "$(VIEW_MODES)" || { echo "views: no timing modes read from $(CONFIG)"; exit 1; }
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS
	@echo "views: $(VIEWS) from $(FINAL).odb"

# The flow streams no metal fill (the kit has no fill rules), so the GDS is
# the flow's own, with its filler and decap cells
$(VIEWS)/punakha_iwb.gds: $(FINAL).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/punakha_iwb.lef $(VIEWS)/punakha_iwb.v $(VIEWS)/punakha_iwb_physical.v &: $(VIEW_SOURCES) \
    scripts/views_layout.tcl scripts/signoff_config.py $(CONFIG)
	rm -rf $(VIEWS_WORK)/layout && mkdir -p $(VIEWS_WORK)/layout $(VIEWS)
	VIEWS_DB=$(FINAL).odb VIEWS_DIR=$(VIEWS_WORK)/layout \
	  VIEWS_SUPPLY="$$($(PYTHON_EXE) scripts/signoff_config.py $(CONFIG) supply)" $(call VIEW_RUN,views_layout,layout)
	mv $(addprefix $(VIEWS_WORK)/layout/,punakha_iwb.lef punakha_iwb.v punakha_iwb_physical.v) $(VIEWS)/

$(VIEWS)/punakha_iwb_%.spef: $(PARASITICS)/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

# Each corner's models from sessions with that corner alone. write_timing_model
# leaves out the derates and gives each output its latest path only, so its
# model is rewritten into a late and an early one from the flat block's arcs
# timed without and with the func derates.
$(VIEWS)/punakha_iwb_%_late.lib $(VIEWS)/punakha_iwb_%_early.lib &: $(VIEW_SOURCES) $(PARASITICS)/%.spef \
    $(VIEWS)/punakha_iwb_func.sdc scripts/views_liberty.tcl scripts/views_arcs.tcl scripts/views_derate.py
	mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_DB=$(FINAL).odb VIEWS_SPEF=$(PARASITICS)/$*.spef VIEWS_SDC=$(VIEWS)/punakha_iwb_func.sdc \
	  VIEWS_WORK=$(VIEWS_WORK) VIEWS_OUT=$(VIEWS_WORK)/punakha_iwb_$*_nominal.lib $(call VIEW_RUN,views_liberty,liberty_$*)
	VIEWS_CORNER=$* VIEWS_DB=$(FINAL).odb VIEWS_SPEF=$(PARASITICS)/$*.spef VIEWS_SDC=$(VIEWS)/punakha_iwb_func.sdc \
	  VIEWS_MODEL=$(VIEWS_WORK)/punakha_iwb_$*_nominal.lib VIEWS_OUT=$(VIEWS_WORK)/arcs_$*.tsv $(call VIEW_RUN,views_arcs,arcs_$*)
	$(PYTHON_EXE) scripts/views_derate.py $(VIEWS_WORK)/punakha_iwb_$*_nominal.lib $(VIEWS_WORK)/arcs_$*.tsv \
	  $(VIEWS)/punakha_iwb_func.sdc $(VIEWS)/punakha_iwb_$*_late.lib.part $(VIEWS)/punakha_iwb_$*_early.lib.part
	mv $(VIEWS)/punakha_iwb_$*_late.lib.part $(VIEWS)/punakha_iwb_$*_late.lib
	mv $(VIEWS)/punakha_iwb_$*_early.lib.part $(VIEWS)/punakha_iwb_$*_early.lib

# The SDC of each mode that the sign-off configuration names
define view_sdc
$(VIEWS)/punakha_iwb_$(1).sdc: $(VIEW_SOURCES) $(foreach corner,$(CORNERS),$(PARASITICS)/$(corner).spef) $(2) \
    $(sort $(wildcard flow/constraints/*.tcl)) /opt/signoff/sdc.tcl scripts/views_sdc.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_MODE=$(1) VIEWS_SDC=$(2) VIEWS_DB=$(FINAL).odb VIEWS_SPEF=$(PARASITICS) VIEWS_OUT=$$@.part \
	  $$(call VIEW_RUN,views_sdc,sdc_$(1))
	mv $$@.part $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(firstword $(subst :, ,$(mode))),$(lastword $(subst :, ,$(mode))))))

# read-back of the views against the database and the sign-off run
check-views: views
	bash scripts/check_views.sh $(VIEWS) $(FINAL).odb $(SIGNOFF_OUT) $(VIEWS_WORK)/check

# the planted bad views must fail the read-back, each for its own fault
check-views-bad: views
	bash tests/cases/views_bad.sh $(VIEWS) $(FINAL).odb $(SIGNOFF_OUT) $(VIEWS_WORK)/check-bad

# Gate-level tests of a netlist, by default the final one: the bench's clean
# and stuck-bit BIST runs, the chain trace and shift, and the reset X
# simulation. They read only the netlist and the stitch record, so they never
# start the flow. make -k runs every part past a failing one.
GATE_NETLIST ?= $(BUILD)/final.v
GATE_CHAINS  ?= $(BUILD)/scan_chains.txt
GATE_WORK    ?= build/gate

gate-bist:
	bash scripts/gate_bench.sh $(GATE_NETLIST) $(GATE_WORK)/bench bist
	grep -E '^FIGURE bist_cycles [0-9]+$$' $(GATE_WORK)/bench/bist.log
	grep -E '^INFO BIST_CYCLES 1808$$' $(GATE_WORK)/bench/bist.log

gate-bist-fault:
	bash scripts/gate_bench.sh $(GATE_NETLIST) $(GATE_WORK)/bench bist_fault +stuck_inst=u_data5 +stuck_bit=17 +stuck_value=1
	test $$(grep -c 'u_data5.* bit 17 stuck at 1$$' $(GATE_WORK)/bench/bist_fault,stuck_inst=u_data5,stuck_bit=17,stuck_value=1.log) -eq 1
	grep -E ': status 02000003 after [0-9]+ cycles$$' $(GATE_WORK)/bench/bist_fault,stuck_inst=u_data5,stuck_bit=17,stuck_value=1.log

gate-scan-shift:
	bash scripts/scan_shift.sh $(GATE_NETLIST) $(GATE_CHAINS) $(GATE_WORK)/scan-shift

gate-xprop:
	XPROP_OUT=$(GATE_WORK)/xprop bash scripts/xprop.sh $(GATE_NETLIST)

# the restart bench on the netlist, one random start
gate-restart:
	THREADS=$(THREADS) bash scripts/restart_bench.sh $(GATE_WORK)/restart $(GATE_NETLIST)

gate-tests: gate-bist gate-bist-fault gate-scan-shift gate-xprop gate-restart

clean:
	rm -rf $(BUILD)
