# ============================================================================
# Makefile
# Clew-DMS implementation flow
# ============================================================================

DESIGN          := clew_dms
FLOW_HOME       ?= /opt/orfs/flow
PDK_ROOT        ?= /opt/pdk
BUILD_DIR       := build/$(DESIGN)
FLOW_DIR        := flow
NUM_THREADS     ?= 4
# Functional period of each speed grade (Clew-DMS demosaic engine, section
# 12). One layout serves both grades and is closed at the faster one's
# period, which every flow stage reads; the own checks and sign-off runs
# take the grade's period from PERIOD_NS, and the functional SDC reads
# either from FUNC_PERIOD_NS.
PERIOD_120_NS   := 8.333
PERIOD_133_NS   := 7.5
FLOW_PERIOD_NS  ?= $(PERIOD_133_NS)
PERIOD_NS       ?= $(PERIOD_120_NS)
REFINE_PASSES   ?=
RTL_FILES       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export FLOW_HOME PDK_ROOT DESIGN BUILD_DIR FLOW_DIR NUM_THREADS REFINE_PASSES RTL_FILES
export FUNC_PERIOD_NS := $(PERIOD_NS)
export OMP_NUM_THREADS := $(NUM_THREADS)

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -threads $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

CONSTRAINTS      := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/scan_ready.v
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/floorplan.tcl \
                    $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl $(CONSTRAINTS)
PLACE_INPUTS     := $(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/place.tcl $(CONSTRAINTS)
SCAN_INPUTS      := $(BUILD_DIR)/3_place.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan.tcl $(CONSTRAINTS)
CTS_INPUTS       := $(BUILD_DIR)/3_scan.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/cts.tcl $(CONSTRAINTS)
GRT_INPUTS       := $(BUILD_DIR)/4_cts.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/global_route.tcl $(CONSTRAINTS)
ROUTE_INPUTS     := $(BUILD_DIR)/5_1_grt.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route.tcl $(CONSTRAINTS)
ECO_INPUTS       := $(BUILD_DIR)/5_2_route.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/eco.tcl \
                    $(FLOW_DIR)/clock_balance.tcl \
                    $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/fill_boxes.py $(CONSTRAINTS)
FINAL_INPUTS     := $(BUILD_DIR)/5_3_eco.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/final.tcl $(CONSTRAINTS)
GDS_INPUTS       := $(BUILD_DIR)/final.def $(FLOW_DIR)/stream_gds.py

# A stage runs again only when the hash of its inputs' content and of the
# settings that reach it differs from the one stored by its last good run.
# Every stage times at the flow's period, which is one of those settings.
# $(1) stage, $(2) inputs, $(3) output, $(4) settings, $(5) command
define stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for input in $(2); do test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; done
	@export FUNC_PERIOD_NS=$(FLOW_PERIOD_NS); \
	hash=$$( { cat $(2); echo '$(4) period $(FLOW_PERIOD_NS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1).hash 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(BUILD_DIR)/$(1).hash; \
	    echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	    $(5) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	    echo $$hash > $(BUILD_DIR)/$(1).hash; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place scan cts grt route eco final gds image spare-image check-floorplan check-flow check-faults flow-timing clean

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json files or RTL_FILES)"; exit 1; }
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD_DIR)/1_synth.v,$(REFINE_PASSES),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD_DIR)/2_floorplan.odb,,$(OPENROAD) -exit $(FLOW_DIR)/floorplan.tcl)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(BUILD_DIR)/3_place.odb,,$(OPENROAD) -exit $(FLOW_DIR)/place.tcl)

# Detailed routing runs on eight threads, every other stage on NUM_THREADS.
ROUTE_THREADS ?= 8

scan: place
	$(call stage,scan,$(SCAN_INPUTS),$(BUILD_DIR)/3_scan.odb,,$(OPENROAD) -exit $(FLOW_DIR)/scan.tcl)

cts: scan
	$(call stage,cts,$(CTS_INPUTS),$(BUILD_DIR)/4_cts.odb,,$(OPENROAD) -exit $(FLOW_DIR)/cts.tcl)

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(BUILD_DIR)/5_1_grt.odb,,$(OPENROAD) -exit $(FLOW_DIR)/global_route.tcl)

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(BUILD_DIR)/5_2_route.odb,,NUM_THREADS=$(ROUTE_THREADS) OMP_NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW_DIR)/route.tcl)

# Hold repair on the routed database, routed again on eight threads
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(BUILD_DIR)/5_3_eco.odb,,NUM_THREADS=$(ROUTE_THREADS) OMP_NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW_DIR)/eco.tcl)

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(BUILD_DIR)/final.odb,,$(OPENROAD) -exit $(FLOW_DIR)/final.tcl)

gds: final
	$(call stage,gds,$(GDS_INPUTS),$(BUILD_DIR)/final.gds,,klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd layout=$(BUILD_DIR)/final.def -rd gds=$(BUILD_DIR)/final.gds)

image: place
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd layout=$(BUILD_DIR)/3_place.def -rd image=$(BUILD_DIR)/3_place.png

# The final layout with each spare cluster marked
spare-image: gds
	klayout -zz -r scripts/spare_image.py -rd layout=$(BUILD_DIR)/final.def -rd image=$(BUILD_DIR)/final_spares.png

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

check-floorplan:
	$(OPENROAD) -exit scripts/check_floorplan.tcl

# Both modes run, whatever the first one finds
check-flow:
	@status=0; \
	for mode in func shift; do \
	    MODE=$$mode $(OPENROAD) -exit scripts/check_flow.tcl || status=1; \
	done; \
	exit $$status

# The flow's extracted timing of the final layout in both modes, and the
# assertion of rst_n in func, for comparison with sign-off; SCALED=0 times
# it with nominal parasitics at every corner, as the flow did up to run r004.
FLOW_TIMING_REPORT ?= $(BUILD_DIR)/reports/flow_timing.txt
flow-timing:
	@rm -f $(FLOW_TIMING_REPORT)
	@for mode in func shift; do \
	    TIMING_DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef MODE=$$mode LABEL=final \
	        REPORT=$(FLOW_TIMING_REPORT) $(OPENROAD) -exit scripts/flow_timing.tcl > $(BUILD_DIR)/logs/flow_timing_$$mode.log 2>&1 \
	        || { tail -n 5 $(BUILD_DIR)/logs/flow_timing_$$mode.log; exit 1; }; \
	done
	@for corner in slow typ fast; do \
	    CORNER=$$corner TIMING_DB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef WORK_DIR=$(BUILD_DIR)/reports/reset_assertion \
	        $(OPENROAD) -exit scripts/reset_assertion.tcl > $(BUILD_DIR)/logs/flow_reset_assertion_$$corner.log 2>&1; \
	    grep -E '^(PASS|FAIL)' $(BUILD_DIR)/logs/flow_reset_assertion_$$corner.log >> $(FLOW_TIMING_REPORT) \
	        || echo "FAIL: reset assertion at $$corner gave no verdict" >> $(FLOW_TIMING_REPORT); \
	done
	@cat $(FLOW_TIMING_REPORT)

# Each check must fail on a copy that breaks what it guards. The placed
# database faults run check-flow as CI runs it, in both modes.
FAULT_DIR     := $(BUILD_DIR)/faults
DB_FAULTS     := macro_turned pin_side grid_layer macro_overlap macro_stack macro_off_grid macro_outside macro_unfixed supply_open
FLOW_FAULTS   := macro_turned macro_overlap macro_stack macro_off_grid macro_outside macro_unfixed supply_open
expect_fail = { $(1) > $(FAULT_DIR)/$(2).log 2>&1 && { echo "$(2): the check passed a faulty copy"; exit 1; }; \
                { grep -m 3 '^FAIL' $(FAULT_DIR)/$(2).log; grep ': [0-9]* failures$$' $(FAULT_DIR)/$(2).log; } | sed "s/^/$(2): /"; }

# $(1) fault, $(2) flow script, $(3) sed expression that plants it
define setting_fault
	@rm -rf $(FAULT_DIR)/$(1) && cp -r $(FLOW_DIR) $(FAULT_DIR)/$(1)
	@sed -E -i '$(3)' $(FAULT_DIR)/$(1)/$(2)
	@! cmp -s $(FLOW_DIR)/$(2) $(FAULT_DIR)/$(1)/$(2) || { echo "$(1): not planted in $(2)"; exit 1; }
	@$(call expect_fail,FLOW_DIR=$(FAULT_DIR)/$(1) $(OPENROAD) -exit scripts/check_floorplan.tcl,$(1))
endef

check-faults:
	@mkdir -p $(FAULT_DIR)
	@for fault in $(DB_FAULTS); do \
	    FAULT=$$fault PLACED_DB=$(BUILD_DIR)/3_place.odb FAULT_DB=$(FAULT_DIR)/$$fault.odb \
	        $(OPENROAD) -exit scripts/plant_fault.tcl > $(FAULT_DIR)/$$fault.plant.log 2>&1 || exit 1; \
	done
	@$(call expect_fail,PLACED_DB=$(FAULT_DIR)/macro_turned.odb $(OPENROAD) -exit scripts/check_floorplan.tcl,macro_turned)
	@$(call expect_fail,PLACED_DB=$(FAULT_DIR)/pin_side.odb $(OPENROAD) -exit scripts/check_floorplan.tcl,pin_side)
	@$(call expect_fail,PLACED_DB=$(FAULT_DIR)/grid_layer.odb $(OPENROAD) -exit scripts/check_floorplan.tcl,grid_layer)
	@FAULT=sram_added PLACED_DB=$(BUILD_DIR)/2_floorplan.odb FAULT_DB=$(FAULT_DIR)/sram_added.odb \
	    $(OPENROAD) -exit scripts/plant_fault.tcl > $(FAULT_DIR)/sram_added.plant.log 2>&1
	@$(call expect_fail,FLOORPLAN_DB=$(FAULT_DIR)/sram_added.odb $(OPENROAD) -exit scripts/check_floorplan.tcl,sram_added)
	@for fault in $(FLOW_FAULTS); do \
	    $(call expect_fail,PLACED_DB=$(FAULT_DIR)/$$fault.odb $(MAKE) --no-print-directory check-flow,$$fault.flow) || exit 1; \
	done
	$(call setting_fault,utilization,floorplan.tcl,s/^set utilization 0\.52$$/set utilization 0.60/)
	$(call setting_fault,halo,floorplan.tcl,s/^set halo 10\.0$$/set halo 5.0/)
	$(call setting_fault,chain_count,scan.tcl,s/^(set chains +)16$$/\112/)
	$(call setting_fault,chain_limit,scan.tcl,s/^(set chain_limit +)400$$/\1480/)
	$(call setting_fault,signal_layer,global_route.tcl,s/-signal Metal1-Metal5/-signal Metal1-TopMetal1/)
	$(call setting_fault,layers_unset,route.tcl,s/^set_routing_layers .*$$//)
	@sed 's/get_ports out_ready/get_ports out_ready_n/' constraints/interfaces.sdc > $(FAULT_DIR)/unmatched.sdc
	@$(call expect_fail,SDC_FILES="constraints/func.sdc $(FAULT_DIR)/unmatched.sdc" $(OPENROAD) -exit scripts/check_flow.tcl,unmatched)
	@grep -v 'rgb_outputs$$' constraints/interfaces.sdc > $(FAULT_DIR)/unconstrained.sdc
	@$(call expect_fail,SDC_FILES="constraints/func.sdc $(FAULT_DIR)/unconstrained.sdc" $(OPENROAD) -exit scripts/check_flow.tcl,unconstrained)
	@echo "check-faults: every planted fault was caught"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff

.PHONY: test early signoff density

# The README's test command: bench, coverage, mutants and the planted review faults
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/test

# Every check of the sign-off on the rebuilt layout, the hand-off views with
# their chip-level trial, and the own checks, each run whatever the one
# before it found
# Both speed grades (Clew-DMS demosaic engine, section 12) judge the one
# layout: the two sign-off runs side by side on half the threads each, the
# views, then the chip-level trial and the own checks at each grade's
# period, side by side.
SIGNOFF_133_CONFIG := signoff/$(DESIGN)_133.toml
HALF_THREADS       := $(shell echo $$(( ($(NUM_THREADS) + 1) / 2 )))
GRADE_133_ARGS      = PERIOD_NS=$(PERIOD_133_NS) SIGNOFF_CONFIG=$(SIGNOFF_133_CONFIG) \
                      SIGNOFF_RUN=$(SIGNOFF_OUT)/$(DESIGN)_133 OWN_DIR=build/own_checks_133

signoff: gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(HALF_THREADS) --out $(SIGNOFF_OUT)/$(DESIGN) > $(SIGNOFF_OUT).$(DESIGN).log 2>&1 & first=$$!; \
	$(SIGNOFF) run $(SIGNOFF_133_CONFIG) -j $(HALF_THREADS) --out $(SIGNOFF_OUT)/$(DESIGN)_133 > $(SIGNOFF_OUT).$(DESIGN)_133.log 2>&1 & second=$$!; \
	wait $$first || status=1; cat $(SIGNOFF_OUT).$(DESIGN).log; \
	wait $$second || status=1; cat $(SIGNOFF_OUT).$(DESIGN)_133.log; \
	$(MAKE) views || status=1; \
	$(MAKE) chip-trial > build/chip_trial.log 2>&1 & trial=$$!; \
	$(MAKE) chip-trial PERIOD_NS=$(PERIOD_133_NS) TRIAL_DIR=build/chip_trial_133 > build/chip_trial_133.log 2>&1 & trial_133=$$!; \
	$(MAKE) own-checks > build/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) own-checks $(GRADE_133_ARGS) OWN_CHECKS="$(GRADE_CHECKS)" > build/own_checks_133.log 2>&1 & own_133=$$!; \
	for job in trial trial_133 own own_133; do \
	    eval wait \$$$$job || status=1; \
	done; \
	for log in chip_trial chip_trial_133 own_checks own_checks_133; do \
	    echo "== $$log"; cat build/$$log.log; \
	done; \
	exit $$status

# The kit's density rules on the final GDS, outside the block's verdict. The
# drc check of signoff/clew_dms_density.toml reads the same files as the
# block's sign-off; its one pending row is TopMetal2, which the chip fills,
# so any other density rule that fails ends the run with SIGNOFF FAIL.
DENSITY_CONFIG := signoff/$(DESIGN)_density.toml

density: gds
	$(SIGNOFF) run $(DENSITY_CONFIG) --only drc -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/$(DESIGN)_density

# Constraints and taps on the placed database, in every mode and corner
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/early

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------

# What signoff does not measure, on the final build. Each input is a variable,
# so a check can run on an earlier stage or on a planted copy.
OWN_DIR       ?= build/own_checks
SIGNOFF_RUN   ?= $(SIGNOFF_OUT)/$(DESIGN)
FINAL_NETLIST ?= $(BUILD_DIR)/final.v
FINAL_DB      ?= $(BUILD_DIR)/final.odb
CLOCK_DB      ?= $(FINAL_DB)
SPEF_DIR      ?= $(SIGNOFF_RUN)/parasitics
SCAN_CHAINS   ?= $(BUILD_DIR)/reports/scan_chains.txt
LATENCY_LOGS  ?= $(SIGNOFF_RUN)/bench
POWER_CONFIG  ?= $(SIGNOFF_CONFIG)
RESET_SEED    ?= 1
ECO_USED      ?= 0
OWN_CHECKS    ?= scan-shift reset-x clock-tree utilization spares latency power power-breakdown bist-read fill-timing \
                 bist-read-fill reset-assertion
# The checks whose figures follow the period, run again at the 133 MHz grade
GRADE_CHECKS  := clock-tree latency power power-breakdown bist-read fill-timing bist-read-fill reset-assertion

.PHONY: own-checks own-check-faults own-bench-run power-runs power-load power-idle power-paced own-check-bist-read-fill \
        $(addprefix own-check-,$(OWN_CHECKS))

own-checks:
	@tclsh scripts/own_checks.tcl $(OWN_DIR)/logs $(OWN_CHECKS)

own-check-scan-shift:
	NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) WORK_DIR=$(OWN_DIR)/scan_shift \
	    tclsh scripts/scan_shift.tcl

own-check-reset-x:
	NETLIST=$(FINAL_NETLIST) SEED=$(RESET_SEED) WORK_DIR=$(OWN_DIR)/reset_x tclsh scripts/reset_x.tcl

# One session for each corner
own-check-clock-tree:
	@failed=""; \
	for corner in slow typ fast; do \
	    CORNER=$$corner CLOCK_DB=$(CLOCK_DB) SPEF_DIR=$(SPEF_DIR) \
	        $(OPENROAD) -exit scripts/clock_tree.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: clock tree figures at$$failed"; exit 1; fi; \
	echo "PASS: clock tree figures at slow, typ and fast ($(CLOCK_DB))"

# rst_n through the synchronizer's clear to every reset pin and output in
# func, which sign-off leaves untimed, one session for each corner
own-check-reset-assertion:
	@failed=""; \
	for corner in slow typ fast; do \
	    CORNER=$$corner TIMING_DB=$(FINAL_DB) SPEF_DIR=$(SPEF_DIR) WORK_DIR=$(OWN_DIR)/reset_assertion \
	        $(OPENROAD) -exit scripts/reset_assertion.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: reset assertion at$$failed"; exit 1; fi; \
	echo "PASS: reset assertion at slow, typ and fast ($(FINAL_DB))"

# Memory-test reads, which the SRAM view leaves untimed, with the functional
# access time; BIST_READ_FAULT=slow_access plants reads 26% slower
BIST_READ_FAULT ?=
own-check-bist-read:
	FAULT=$(BIST_READ_FAULT) TIMING_DB=$(FINAL_DB) SPEF=$(SPEF_DIR)/slow_1p08V_125C.spef WORK_DIR=$(OWN_DIR)/bist_read \
	    $(OPENROAD) -exit scripts/bist_read_timing.tcl

# The same reads on the extraction with the fill that own-check-fill-timing
# leaves, held to 0.05 ns
own-check-bist-read-fill:
	@test -f $(FILL_TIMING_DIR)/func_slow.spef || { echo "FAIL: memory-test read with fill: no $(FILL_TIMING_DIR)/func_slow.spef, run own-check-fill-timing first"; exit 1; }
	MIN_SLACK=0.05 TIMING_DB=$(FINAL_DB) SPEF=$(FILL_TIMING_DIR)/func_slow.spef WORK_DIR=$(OWN_DIR)/bist_read_fill \
	    $(OPENROAD) -exit scripts/bist_read_timing.tcl

# Setup at the slow corner with the GDS's metal fill drawn in as ground,
# which sign-off's extraction leaves out, and hold at the fast corner
FINAL_GDS       ?= $(BUILD_DIR)/final.gds
FINAL_SPEF      ?= $(BUILD_DIR)/final.spef
FILL_TIMING_DIR ?= $(OWN_DIR)/fill_timing
# The extraction with the fill is made once for a database and GDS, kept
# with the hash of both, and serves both grades; a lock keeps the two
# grades' checks from making it at once
FILL_EXTRACT_DIR ?= build/own_checks/fill_extract
FILL_TIMING_ENV  = TIMING_DB=$(FINAL_DB) FILL_SPEF=$(FILL_EXTRACT_DIR)/final_fill.spef WIRE_SPEF=$(FINAL_SPEF)

own-check-fill-timing:
	@mkdir -p $(FILL_TIMING_DIR) $(FILL_EXTRACT_DIR)
	@( flock 9; \
	hash=$$(cat $(FINAL_DB) $(FINAL_GDS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FILL_EXTRACT_DIR)/final_fill.spef ] && [ "$$hash" = "$$(cat $(FILL_EXTRACT_DIR)/layout.hash 2>/dev/null)" ]; then \
	    echo "fill timing: the extraction with the fill of this layout is up to date"; \
	else \
	    rm -f $(FILL_EXTRACT_DIR)/layout.hash; \
	    klayout -zz -r $(FLOW_DIR)/fill_boxes.py -rd gds=$(FINAL_GDS) -rd boxes=$(FILL_EXTRACT_DIR)/fill_boxes.txt \
	        > $(FILL_EXTRACT_DIR)/fill_boxes.log 2>&1 || { cat $(FILL_EXTRACT_DIR)/fill_boxes.log; echo "FAIL: fill timing: no fill read from $(FINAL_GDS)"; exit 1; }; \
	    EXTRACT_DB=$(FINAL_DB) FILL_BOXES=$(FILL_EXTRACT_DIR)/fill_boxes.txt EXTRACT_SPEF=$(FILL_EXTRACT_DIR)/final_fill.spef \
	        $(OPENROAD) -exit $(FLOW_DIR)/extract.tcl > $(FILL_EXTRACT_DIR)/extract.log 2>&1 \
	        || { tail -n 5 $(FILL_EXTRACT_DIR)/extract.log; echo "FAIL: fill timing: extraction with the fill stopped"; exit 1; }; \
	    echo $$hash > $(FILL_EXTRACT_DIR)/layout.hash; \
	fi ) 9> $(FILL_EXTRACT_DIR)/lock
	@failed=""; \
	for mode in func shift; do \
	    $(FILL_TIMING_ENV) MODE=$$mode WORK_DIR=$(FILL_TIMING_DIR) $(OPENROAD) -exit scripts/fill_timing.tcl \
	        > $(FILL_TIMING_DIR)/$$mode.log 2>&1 || failed="$$failed $$mode"; \
	    grep -E '^(PASS|FAIL)' $(FILL_TIMING_DIR)/$$mode.log || { echo "FAIL: fill timing of $$mode gave no verdict"; failed="$$failed $$mode"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: fill timing in$$failed"; exit 1; fi; \
	echo "PASS: fill timing in func and shift ($(FINAL_DB))"

own-check-utilization:
	FINAL_DB=$(FINAL_DB) $(OPENROAD) -exit scripts/utilization.tcl

# ECO_USED=1 on a layout that an ECO has changed
own-check-spares:
	FINAL_DB=$(FINAL_DB) FINAL_NETLIST=$(FINAL_NETLIST) ECO_USED=$(ECO_USED) $(OPENROAD) -exit scripts/spare_cells.tcl

own-check-latency:
	LATENCY_LOGS="$(LATENCY_LOGS)" tclsh scripts/latency.tcl

# Bench logs of a run of its own, for LATENCY_LOGS=$(OWN_DIR)/bench_run/bench
own-bench-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only bench -j $(NUM_THREADS) --out $(OWN_DIR)/bench_run

own-check-power: power-runs
	POWER_LOAD=$(OWN_DIR)/power_load/report.json POWER_IDLE=$(OWN_DIR)/power_idle/report.json \
	    POWER_PACED=$(OWN_DIR)/power_paced/report.json tclsh scripts/power_ratios.tcl

# The breakdown reads the power runs that own-check-power leaves, so it runs
# after that check
own-check-power-breakdown: power-breakdown

# Sign-off's own power check, once for each load, on the final netlist. A
# failed run leaves its report for the ratio check to reject.
power_run = rm -f $(OWN_DIR)/power_$(2)/report.json; \
            $(SIGNOFF) run $(POWER_CONFIG) --only power -j $(NUM_THREADS) -D power_run=test=$(1) \
            -D power_from=$(2)_start_ns -D power_to=$(2)_end_ns --out $(OWN_DIR)/power_$(2) \
            > $(OWN_DIR)/power_$(2).log 2>&1 || tail -n 5 $(OWN_DIR)/power_$(2).log

power-runs: power-load power-idle power-paced

power-load:
	@mkdir -p $(OWN_DIR)
	$(call power_run,workload,load)

power-idle:
	@mkdir -p $(OWN_DIR)
	$(call power_run,idle,idle)

power-paced:
	@mkdir -p $(OWN_DIR)
	$(call power_run,paced,paced)

# Each own check must fail on a copy that breaks what it guards, and say so
# in its own words, so that a check that could not run is not taken for a catch.
# $(1) command, $(2) fault, $(3) words of the expected failure
OWN_FAULT_DIR := $(OWN_DIR)/faults
comma         := ,
own_expect_fail = { $(1) > $(OWN_FAULT_DIR)/$(2).log 2>&1 && { echo "FAIL: $(2): the check passed a faulty copy"; exit 1; }; \
                    grep -q '^FAIL.*$(3)' $(OWN_FAULT_DIR)/$(2).log || { echo "FAIL: $(2): the check failed without '$(3)'"; \
                    grep -m 3 '^FAIL' $(OWN_FAULT_DIR)/$(2).log; exit 1; }; \
                    grep -m 3 '^FAIL' $(OWN_FAULT_DIR)/$(2).log | sed 's/^/$(2): /'; }

own-check-faults:
	@mkdir -p $(OWN_FAULT_DIR)
	@$(call own_expect_fail,NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) WORK_DIR=$(OWN_FAULT_DIR)/scan_shift \
	    FAULT=broken_chain tclsh scripts/scan_shift.tcl,broken_chain,breaks)
	@$(call own_expect_fail,NETLIST=$(FINAL_NETLIST) WORK_DIR=$(OWN_FAULT_DIR)/reset_x \
	    FAULT=lost_reset tclsh scripts/reset_x.tcl,lost_reset,out_valid is x)
	@$(call own_expect_fail,CORNER=slow CLOCK_DB=$(CLOCK_DB) SPEF_DIR=$(SPEF_DIR) FAULT=unclocked \
	    $(OPENROAD) -exit scripts/clock_tree.tcl,unclocked,has no clock)
	@$(call own_expect_fail,FINAL_DB=$(FINAL_DB) FAULT=ungated $(OPENROAD) -exit scripts/utilization.tcl,ungated,target at least 90%)
	@$(call own_expect_fail,FINAL_DB=$(FINAL_DB) FINAL_NETLIST=$(FINAL_NETLIST) ECO_USED=0 FAULT=lost_clusters \
	    $(OPENROAD) -exit scripts/spare_cells.tcl,lost_clusters,register reach)
	@$(call own_expect_fail,LATENCY_LOGS="$(LATENCY_LOGS)" FAULT=over_bound tclsh scripts/latency.tcl,over_bound,exceeds)
	@$(call own_expect_fail,POWER_LOAD=$(OWN_DIR)/power_load/report.json POWER_IDLE=$(OWN_DIR)/power_idle/report.json \
	    POWER_PACED=$(OWN_DIR)/power_paced/report.json FAULT=idle_full tclsh scripts/power_ratios.tcl,idle_full,of full load$(comma) limit 15%)
	@$(call own_expect_fail,CORNER=slow CLOCK_DB=$(CLOCK_DB) SPEF_DIR=$(SPEF_DIR) FAULT=late_sram_clock \
	    $(OPENROAD) -exit scripts/clock_tree.tcl,late_sram_clock,lead)
	@$(call own_expect_fail,FUNC_PERIOD_NS=$(PERIOD_133_NS) CORNER=slow CLOCK_DB=$(CLOCK_DB) SPEF_DIR=$(SPEF_DIR) FAULT=early_capture \
	    $(OPENROAD) -exit scripts/clock_tree.tcl,early_capture,capture offset)
	@$(call own_expect_fail,FAULT=slow_access TIMING_DB=$(FINAL_DB) SPEF=$(SPEF_DIR)/slow_1p08V_125C.spef \
	    WORK_DIR=$(OWN_FAULT_DIR)/bist_read $(OPENROAD) -exit scripts/bist_read_timing.tcl,slow_access,memory-test read setup)
	@$(call own_expect_fail,$(FILL_TIMING_ENV) MODE=func WORK_DIR=$(OWN_FAULT_DIR)/fill_timing FAULT=heavy_fill \
	    $(OPENROAD) -exit scripts/fill_timing.tcl,heavy_fill,func: setup)
	@$(call own_expect_fail,CORNER=slow TIMING_DB=$(FINAL_DB) SPEF_DIR=$(SPEF_DIR) WORK_DIR=$(OWN_FAULT_DIR)/reset_assertion \
	    FAULT=no_clear_arcs $(OPENROAD) -exit scripts/reset_assertion.tcl,no_clear_arcs,have no path from rst_n)
	@$(call own_expect_fail,CORNER=slow TIMING_DB=$(FINAL_DB) SPEF_DIR=$(SPEF_DIR) WORK_DIR=$(OWN_FAULT_DIR)/reset_assertion \
	    FAULT=slow_cells $(OPENROAD) -exit scripts/reset_assertion.tcl,slow_cells,reset pins late)
	@echo "own-check-faults: every planted fault was caught"

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Power of each load by group and unit, on the activity and parasitics of the
# runs of power-runs, each held to its run's figures within 0.5%.
POWER_LOADS         := load idle paced
POWER_BREAKDOWN_DIR ?= $(OWN_DIR)/power_breakdown

.PHONY: power-breakdown power-breakdown-fault

power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@failed=""; \
	for load in $(POWER_LOADS); do \
	    POWER_LOAD=$$load POWER_REPORT=$(OWN_DIR)/power_$$load/report.json \
	        POWER_ACTIVITY=$(OWN_DIR)/power_$$load/activity/activity.tcl SPEF_DIR=$(OWN_DIR)/power_$$load/parasitics \
	        FINAL_DB=$(FINAL_DB) POWER_OUT=$(POWER_BREAKDOWN_DIR)/$$load \
	        $(OPENROAD) -exit scripts/power_breakdown.tcl > $(POWER_BREAKDOWN_DIR)/$$load.log 2>&1 || failed="$$failed $$load"; \
	    grep -E '^(PASS|FAIL)' $(POWER_BREAKDOWN_DIR)/$$load.log || { echo "FAIL: $$load breakdown gave no verdict"; failed="$$failed $$load"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: power breakdown of$$failed, logs in $(POWER_BREAKDOWN_DIR)"; exit 1; fi; \
	echo "PASS: power breakdown of $(POWER_LOADS), tables in $(POWER_BREAKDOWN_DIR)"

# The same tables on a tree or global-route database, with placement
# estimates of the wires and the activity of the power runs found in
# ESTIMATE_RUNS (an earlier final netlist of the same RTL and bench). They
# judge a change to the tree before routing and are not compared with a
# sign-off run.
ESTIMATE_DB   ?= $(BUILD_DIR)/5_1_grt.odb
ESTIMATE_RUNS ?= $(OWN_DIR)
ESTIMATE_DIR  ?= $(OWN_DIR)/power_estimate

.PHONY: power-estimate

power-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	@failed=""; \
	for load in $(POWER_LOADS); do \
	    POWER_LOAD=$$load POWER_REPORT=$(ESTIMATE_RUNS)/power_$$load/report.json \
	        POWER_ACTIVITY=$(ESTIMATE_RUNS)/power_$$load/activity/activity.tcl \
	        ESTIMATE_DB=$(ESTIMATE_DB) POWER_OUT=$(ESTIMATE_DIR)/$$load \
	        $(OPENROAD) -exit scripts/power_breakdown.tcl > $(ESTIMATE_DIR)/$$load.log 2>&1 || failed="$$failed $$load"; \
	    grep -E '^(ESTIMATE|FAIL)' $(ESTIMATE_DIR)/$$load.log || { echo "FAIL: $$load estimate gave no figure"; failed="$$failed $$load"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: power estimate of$$failed, logs in $(ESTIMATE_DIR)"; exit 1; fi

# The idle activity taken for the full-load run must fail the agreement, and
# the kit's SRAM view, whose read arc stops the activity, the origin test
power-breakdown-fault:
	@mkdir -p $(OWN_FAULT_DIR)
	@$(call own_expect_fail,POWER_LOAD=load POWER_REPORT=$(OWN_DIR)/power_load/report.json \
	    POWER_ACTIVITY=$(OWN_DIR)/power_idle/activity/activity.tcl SPEF_DIR=$(OWN_DIR)/power_load/parasitics \
	    FINAL_DB=$(FINAL_DB) POWER_OUT=$(OWN_FAULT_DIR)/power_breakdown $(OPENROAD) -exit scripts/power_breakdown.tcl,foreign_activity,off the sign-off run)
	@$(call own_expect_fail,POWER_LOAD=load POWER_REPORT=$(OWN_DIR)/power_load/report.json \
	    POWER_ACTIVITY=$(OWN_DIR)/power_load/activity/activity.tcl SPEF_DIR=$(OWN_DIR)/power_load/parasitics \
	    FINAL_DB=$(FINAL_DB) POWER_OUT=$(OWN_FAULT_DIR)/power_breakdown_kit FAULT=kit_sram_view \
	    $(OPENROAD) -exit scripts/power_breakdown.tcl,kit_sram_view,not the recorded activity)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode,
# from the final layout in VIEW_SOURCE, and the pin order table of doc/.
# Every openroad session loads one corner, or one mode for the SDC.
VIEW_SOURCE     ?= $(BUILD_DIR)
VIEWS_DIR       ?= $(BUILD_DIR)/views
VIEW_WORK       ?= $(BUILD_DIR)/view_work
VIEW_CHECK_DIR  ?= $(BUILD_DIR)/view_checks
VIEW_CORNERS    := slow typ fast
VIEW_MODES      := func shift
VIEW_RUNS       ?= func/slow shift/slow func/fast shift/fast
VIEW_NAME_slow  := slow_1p08V_125C
VIEW_NAME_typ   := typ_1p20V_25C
VIEW_NAME_fast  := fast_1p32V_m40C
VIEW_INPUTS     := $(addprefix $(VIEW_SOURCE)/,final.odb final.def final.v final.gds) \
                   $(foreach corner,$(VIEW_CORNERS),$(VIEW_SOURCE)/final_$(corner).spef)
VIEW_ENV         = VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEW_WORK) CHECK_DIR=$(VIEW_CHECK_DIR)

# $(1) log name, $(2) command
view_run = $(2) > $(VIEW_WORK)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEW_WORK)/logs/$(1).log; exit 1; }

.PHONY: views views-inputs views-copies views-lef views-liberty views-sdc views-pin-order \
        check-views check-views-fault

views: views-copies views-lef views-liberty views-sdc views-pin-order
	@echo "views: hand-off views in $(VIEWS_DIR), pin order in doc/pin_order.rst"

views-inputs:
	@for input in $(VIEW_INPUTS); do test -f $$input || { echo "FAIL: views: missing $$input"; exit 1; }; done
	@mkdir -p $(VIEWS_DIR)/spef $(VIEW_WORK)/logs

views-copies: views-inputs
	cp $(VIEW_SOURCE)/final.gds $(VIEWS_DIR)/clew_dms.gds
	cp $(VIEW_SOURCE)/final.v $(VIEWS_DIR)/clew_dms.v
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEW_SOURCE)/final_$(corner).spef $(VIEWS_DIR)/spef/clew_dms_$(VIEW_NAME_$(corner)).spef &&) true

views-lef: views-inputs
	@$(call view_run,lef,$(VIEW_ENV) $(OPENROAD) -exit $(FLOW_DIR)/view_lef.tcl)
	@grep '^view_lef:' $(VIEW_WORK)/logs/lef.log

views-liberty: views-inputs
	@for corner in $(VIEW_CORNERS); do \
	    $(call view_run,liberty_$$corner,CORNER=$$corner $(VIEW_ENV) $(OPENROAD) -exit $(FLOW_DIR)/view_liberty.tcl); \
	    grep '^view_liberty:' $(VIEW_WORK)/logs/liberty_$$corner.log; \
	done

# The functional SDC again at the 133 MHz grade's period
views-sdc: views-inputs
	@for mode in $(VIEW_MODES); do \
	    $(call view_run,sdc_$$mode,MODE=$$mode $(VIEW_ENV) $(OPENROAD) -exit $(FLOW_DIR)/view_sdc.tcl); \
	    grep '^view_sdc:' $(VIEW_WORK)/logs/sdc_$$mode.log; \
	done
	@$(call view_run,sdc_func_133,MODE=func FUNC_PERIOD_NS=$(PERIOD_133_NS) SDC_SUFFIX=_133 $(VIEW_ENV) $(OPENROAD) -exit $(FLOW_DIR)/view_sdc.tcl)
	@grep '^view_sdc:' $(VIEW_WORK)/logs/sdc_func_133.log

# The table holds only what the layout fixes, so that a rebuilt layout
# that is unchanged leaves the committed file as it is
views-pin-order: views-inputs
	python3 scripts/pin_order.py $(VIEW_SOURCE)/final.def doc/pin_order.rst

# Port-group slack of the views in a wrapper against the flat layout, and of
# the layout under the hand-off SDC, in each mode at slow and fast
check-views:
	@mkdir -p $(VIEW_CHECK_DIR)/logs
	@for run in $(VIEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; \
	    for view in flat undriven handoff macro; do \
	        VIEW=$$view MODE=$$mode CORNER=$$corner $(VIEW_ENV) $(OPENROAD) -exit scripts/macro_timing.tcl \
	            > $(VIEW_CHECK_DIR)/logs/$${view}_$${mode}_$$corner.log 2>&1 \
	            || { grep '^FAIL' $(VIEW_CHECK_DIR)/logs/$${view}_$${mode}_$$corner.log \
	                 || tail -n 5 $(VIEW_CHECK_DIR)/logs/$${view}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	@VIEW=compare CHECK_RUNS="$(VIEW_RUNS)" $(VIEW_ENV) tclsh scripts/macro_timing.tcl

# The macro check must fail on a LEF view that has lost one pin, and the pin
# table on a layout with two RGB bits swapped
VIEW_FAULT_DIR := $(VIEW_CHECK_DIR)/faults
VIEW_FAULT_PIN := out_green1[7]

check-views-fault:
	@mkdir -p $(VIEW_FAULT_DIR)
	@sed -n '1,/^END PINS/p' $(VIEW_SOURCE)/final.def \
	    | sed 's/ out_red0\[0\] / SWAP /g; s/ out_red0\[1\] / out_red0[0] /g; s/ SWAP / out_red0[1] /g' \
	    > $(VIEW_FAULT_DIR)/rgb_swapped.def
	@python3 scripts/pin_order.py $(VIEW_FAULT_DIR)/rgb_swapped.def $(VIEW_FAULT_DIR)/rgb_swapped.rst \
	    > $(VIEW_FAULT_DIR)/rgb_swapped.log 2>&1 \
	    && { echo "FAIL: rgb_swapped: the pin table passed a layout with out_red0[0] and out_red0[1] swapped"; exit 1; }; \
	grep -q '^FAIL: south edge position 72' $(VIEW_FAULT_DIR)/rgb_swapped.log \
	    || { echo "FAIL: rgb_swapped: the pin table failed without naming the swapped position"; cat $(VIEW_FAULT_DIR)/rgb_swapped.log; exit 1; }; \
	sed 's/^/rgb_swapped: /' $(VIEW_FAULT_DIR)/rgb_swapped.log
	@awk -v pin='$(VIEW_FAULT_PIN)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} $$1 == "END" && $$2 == pin {skip = 0}' \
	    $(VIEWS_DIR)/clew_dms.lef > $(VIEW_FAULT_DIR)/pin_removed.lef
	@! grep -qF 'PIN $(VIEW_FAULT_PIN)' $(VIEW_FAULT_DIR)/pin_removed.lef || { echo "FAIL: $(VIEW_FAULT_PIN) was not removed"; exit 1; }
	@VIEW=macro MODE=func CORNER=slow VIEW_LEF=$(VIEW_FAULT_DIR)/pin_removed.lef $(VIEW_ENV) CHECK_DIR=$(VIEW_FAULT_DIR) \
	    $(OPENROAD) -exit scripts/macro_timing.tcl > $(VIEW_FAULT_DIR)/pin_removed.log 2>&1 \
	    && { echo "FAIL: pin_removed: the macro check passed a LEF view without $(VIEW_FAULT_PIN)"; exit 1; }; \
	grep -qF 'FAIL: $(VIEW_FAULT_PIN) has no pin in the LEF view' $(VIEW_FAULT_DIR)/pin_removed.log \
	    || { echo "FAIL: pin_removed: the macro check failed without naming $(VIEW_FAULT_PIN)"; tail -n 5 $(VIEW_FAULT_DIR)/pin_removed.log; exit 1; }; \
	grep '^FAIL' $(VIEW_FAULT_DIR)/pin_removed.log | sed 's/^/pin_removed: /'
	@echo "check-views-fault: the macro check caught the removed pin and the pin table the swapped bits"

# ----------------------------------------------------------------------------
# Chip-level trial of the hand-off views
# ----------------------------------------------------------------------------

# The LEF and Liberty views of VIEWS_DIR as a hard macro in a small top
# (trial/), with a chip register on every signal port: die, power grid,
# placement, clock tree, routing and the port timing at each corner, one
# openroad session a stage and a corner, then the verdict of trial/check.tcl.
TRIAL_DIR     ?= build/chip_trial
TRIAL_STAGES  := floorplan place clock route connections
TRIAL_CORNERS := slow typ fast
TRIAL_ENV      = VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(TRIAL_DIR)

# $(1) output folder, $(2) log name, $(3) command
trial_run = $(3) > $(1)/logs/$(2).log 2>&1 || { grep '^FAIL' $(1)/logs/$(2).log || tail -n 20 $(1)/logs/$(2).log; exit 1; }

.PHONY: chip-trial chip-trial-fault

chip-trial:
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	@$(call trial_run,$(TRIAL_DIR),synth,$(TRIAL_ENV) $(YOSYS) -q -c trial/synth.tcl)
	@for stage in $(TRIAL_STAGES); do \
	    start=$$(date +%s); \
	    $(call trial_run,$(TRIAL_DIR),$$stage,$(TRIAL_ENV) $(OPENROAD) -exit trial/$$stage.tcl); \
	    echo "chip-trial: $$stage in $$(($$(date +%s) - start)) s"; \
	done
	@for corner in $(TRIAL_CORNERS); do \
	    $(call trial_run,$(TRIAL_DIR),timing_$$corner,CORNER=$$corner $(TRIAL_ENV) $(OPENROAD) -exit trial/timing.tcl); \
	done
	@$(TRIAL_ENV) tclsh trial/check.tcl > $(TRIAL_DIR)/reports/check.txt; status=$$?; \
	    cat $(TRIAL_DIR)/reports/check.txt; exit $$status

# The trial must fail on a LEF view whose VDD pin is renamed, at the supply
# check of the floorplan, and on one that has lost a signal pin, at the
# comparison of the views after routing.
TRIAL_FAULT_DIR := $(TRIAL_DIR)/faults
TRIAL_FAULT_PIN := out_green1[7]

chip-trial-fault:
	@rm -rf $(TRIAL_FAULT_DIR) && mkdir -p $(TRIAL_FAULT_DIR)/supply/logs $(TRIAL_FAULT_DIR)/pin/logs
	@sed 's/^  PIN VDD$$/  PIN VDD_RENAMED/; s/^  END VDD$$/  END VDD_RENAMED/' $(VIEWS_DIR)/clew_dms.lef \
	    > $(TRIAL_FAULT_DIR)/supply_renamed.lef
	@grep -q '^  PIN VDD_RENAMED$$' $(TRIAL_FAULT_DIR)/supply_renamed.lef || { echo "FAIL: VDD was not renamed"; exit 1; }
	@$(call trial_run,$(TRIAL_FAULT_DIR)/supply,synth,VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(TRIAL_FAULT_DIR)/supply \
	    $(YOSYS) -q -c trial/synth.tcl)
	@$(call trial_run,$(TRIAL_FAULT_DIR)/supply,floorplan,VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(TRIAL_FAULT_DIR)/supply \
	    TRIAL_LEF=$(TRIAL_FAULT_DIR)/supply_renamed.lef $(OPENROAD) -exit trial/floorplan.tcl)
	@TRIAL_DIR=$(TRIAL_FAULT_DIR)/supply TRIAL_STAGES=floorplan tclsh trial/check.tcl \
	    > $(TRIAL_FAULT_DIR)/supply/check.txt 2>&1 \
	    && { echo "FAIL: supply_renamed: the trial passed a LEF view with VDD renamed"; exit 1; }; \
	grep -q '^FAIL: VDD: no TopMetal1 strap of the block on VDD$$' $(TRIAL_FAULT_DIR)/supply/check.txt \
	    || { echo "FAIL: supply_renamed: the trial failed without naming VDD"; cat $(TRIAL_FAULT_DIR)/supply/check.txt; exit 1; }; \
	grep '^FAIL' $(TRIAL_FAULT_DIR)/supply/check.txt | sed 's/^/supply_renamed: /'
	@awk -v pin='$(TRIAL_FAULT_PIN)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} $$1 == "END" && $$2 == pin {skip = 0}' \
	    $(VIEWS_DIR)/clew_dms.lef > $(TRIAL_FAULT_DIR)/pin_removed.lef
	@! grep -qF 'PIN $(TRIAL_FAULT_PIN)' $(TRIAL_FAULT_DIR)/pin_removed.lef || { echo "FAIL: $(TRIAL_FAULT_PIN) was not removed"; exit 1; }
	@$(call trial_run,$(TRIAL_FAULT_DIR)/pin,synth,VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(TRIAL_FAULT_DIR)/pin \
	    $(YOSYS) -q -c trial/synth.tcl)
	@for stage in $(TRIAL_STAGES); do \
	    $(call trial_run,$(TRIAL_FAULT_DIR)/pin,$$stage,VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(TRIAL_FAULT_DIR)/pin \
	        TRIAL_LEF=$(TRIAL_FAULT_DIR)/pin_removed.lef $(OPENROAD) -exit trial/$$stage.tcl); \
	done
	@TRIAL_DIR=$(TRIAL_FAULT_DIR)/pin TRIAL_STAGES="floorplan route" tclsh trial/check.tcl \
	    > $(TRIAL_FAULT_DIR)/pin/check.txt 2>&1 \
	    && { echo "FAIL: pin_removed: the trial passed a LEF view without $(TRIAL_FAULT_PIN)"; exit 1; }; \
	grep -qF 'FAIL: $(TRIAL_FAULT_PIN) is a port of the Liberty view with no pin in the LEF view' \
	    $(TRIAL_FAULT_DIR)/pin/logs/connections.log \
	    || { echo "FAIL: pin_removed: the trial failed without naming $(TRIAL_FAULT_PIN)"; cat $(TRIAL_FAULT_DIR)/pin/check.txt; exit 1; }; \
	grep -h '^FAIL' $(TRIAL_FAULT_DIR)/pin/logs/connections.log $(TRIAL_FAULT_DIR)/pin/check.txt | sed 's/^/pin_removed: /'
	@echo "chip-trial-fault: the trial caught the renamed VDD pin and the removed $(TRIAL_FAULT_PIN)"

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Sign-off mutants 28, 99 and 108 proved equivalent to the RTL, and for each
# kind of proof a negative control that must fail. Each proof takes up to
# half an hour on one thread, so make -j 5 runs them side by side.
PROOF_DIR                 ?= build/proofs
PROOF_FILES               := tests/proofs
SBY                       ?= sby
PROOF_PATCHES_mutant28    := $(PROOF_FILES)/mutant28.patch
PROOF_PATCHES_mutant108   := $(PROOF_FILES)/mutant108.patch
PROOF_PATCHES_mutant99    := $(PROOF_FILES)/mutant99.patch
PROOF_PATCHES_control     := $(PROOF_FILES)/mutant28.patch $(PROOF_FILES)/control.patch
PROOF_PATCHES_control99   := $(PROOF_FILES)/control99.patch
PROOF_EXCLUDE_mutant28    := w:*back_enable w:u_back_gate.*
PROOF_EXCLUDE_mutant108   := w:u_plane_buffer.tag_0
PROOF_EXCLUDE_mutant99    :=
PROOF_EXCLUDE_control     := $(PROOF_EXCLUDE_mutant28)
PROOF_EXCLUDE_control99   :=
PROOF_INVARIANT_mutant28  := $(PROOF_FILES)/mutant28_invariant.v
PROOF_INVARIANT_mutant108 := $(PROOF_FILES)/mutant108_invariant.v
PROOF_INVARIANT_mutant99  := $(PROOF_FILES)/mutant99_invariant.v
PROOF_INVARIANT_control   := $(PROOF_INVARIANT_mutant28)
PROOF_INVARIANT_control99 := $(PROOF_INVARIANT_mutant99)

# Patched copy of the RTL, its miter and proof top, then SBY
# $(1) proof, $(2) SBY tasks
proof_run = test -n "$(RTL_FILES)" || { echo "FAIL: $(1): no RTL files"; exit 1; }; \
    rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1) && cp --parents $(RTL_FILES) $(PROOF_DIR)/$(1) || exit 1; \
    for patch in $(PROOF_PATCHES_$(1)); do patch -s -p1 -d $(PROOF_DIR)/$(1) < $$patch || exit 1; done; \
    GOLD_FILES="$(RTL_FILES)" GATE_DIR=$(PROOF_DIR)/$(1) EXCLUDE="$(PROOF_EXCLUDE_$(1))" \
        INVARIANT=$(PROOF_INVARIANT_$(1)) MITER=$(PROOF_DIR)/$(1)/miter.il \
        $(YOSYS) -c $(PROOF_FILES)/miter.tcl > $(PROOF_DIR)/$(1)/miter.log 2>&1 \
        || { tail -n 20 $(PROOF_DIR)/$(1)/miter.log; echo "FAIL: $(1): no miter"; exit 1; }; \
    python3 $(PROOF_FILES)/wrap_miter.py $(PROOF_DIR)/$(1)/miter.il $(PROOF_INVARIANT_$(1)) $(PROOF_DIR)/$(1)/top.v || exit 1; \
    echo "$(1): running, log in $(PROOF_DIR)/$(1)/sby.log"; \
    (cd $(PROOF_DIR)/$(1) && $(SBY) -f -j 1 --prefix $(1) $(CURDIR)/$(PROOF_FILES)/$(1).sby $(2) > sby.log 2>&1)

.PHONY: mutant-proofs proof-mutant28 proof-mutant99 proof-mutant108 proof-control proof-control99

mutant-proofs: proof-mutant28 proof-mutant99 proof-mutant108 proof-control proof-control99

# Mutant 99 changes logic between registers only: every register and latch
# is compared, from the reset state, so it needs no free start value.
proof-mutant99:
	@$(call proof_run,mutant99,prove) \
	    || { grep -h 'summary\|DONE' $(PROOF_DIR)/mutant99/sby.log | tail -n 20; echo "FAIL: mutant99: not proved equivalent to the RTL"; exit 1; }
	@grep -h 'DONE\|Elapsed clock' $(PROOF_DIR)/mutant99/mutant99_*/logfile.txt | sed 's/^SBY *[0-9:]* //'
	@echo "PASS: mutant99: equivalent to the RTL"

proof-mutant28 proof-mutant108: proof-%:
	@$(call proof_run,$*,prove free_start free_cover) \
	    || { grep -h 'summary\|DONE' $(PROOF_DIR)/$*/sby.log | tail -n 20; echo "FAIL: $*: not proved equivalent to the RTL"; exit 1; }
	@grep -h 'DONE\|Elapsed clock' $(PROOF_DIR)/$*/$*_*/logfile.txt | sed 's/^SBY *[0-9:]* //'
	@echo "PASS: $*: equivalent to the RTL"

# A time-out or a crash is not taken for the expected failure. control
# inverts bit 0 of out_blue0 under the invariant of mutant 28; control99 sets
# the flush arm of available to 0 under the invariant of mutant 99.
PROOF_CHANGE_control      := out_blue0[0] inverted
PROOF_CHANGE_control99    := the flush arm of available at 0

proof-control proof-control99: proof-%:
	@$(call proof_run,$*,prove) && { echo "FAIL: $*: the proof passed the copy with $(PROOF_CHANGE_$*)"; exit 1; }; \
	grep -h 'returned FAIL for\|Elapsed clock' $(PROOF_DIR)/$*/$*_prove/logfile.txt | sed 's/^SBY *[0-9:]* //'; \
	grep -q 'returned FAIL for' $(PROOF_DIR)/$*/$*_prove/logfile.txt \
	    || { tail -n 5 $(PROOF_DIR)/$*/sby.log; echo "FAIL: $*: the proof stopped without a failed engine"; exit 1; }
	@echo "PASS: $*: the proof fails on the copy with $(PROOF_CHANGE_$*)"

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# An RTL patch and its points file on a released layout, in metal only: the
# patch goes onto a copy of the RTL in ECO_DIR, its logic is mapped onto
# spare kinds, placed on free spares and routed on the released database,
# and the result is streamed, proved against the changed RTL (with a copy
# carrying one swapped patch pin, which must fail) and compared with the
# release below Metal1.
ECO_PATCH   ?=
ECO_POINTS  ?=
ECO_BASE    ?= build/$(DESIGN)
ECO_DIR     ?= build/eco
PYTHON_EXE  ?= python3
ECO_RTL      = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_LAYOUT_INPUTS = $(ECO_BASE)/final.odb $(ECO_DIR)/patch/patch.json $(ECO_POINTS) eco/metal_eco.tcl \
                    $(FLOW_DIR)/setup.tcl $(CONSTRAINTS)
ECO_PROOF_INPUTS  = $(ECO_DIR)/final.v $(ECO_DIR)/register_map.txt $(ECO_RTL) \
                    $(wildcard eco/equivalence.tcl eco/match_registers.py eco/split_miter.py eco/cells.v eco/registers.v)
ECO_PROOF_ENV     = RTL_FILES="$(ECO_RTL)" REGISTER_MAP=$(ECO_DIR)/register_map.txt

# $(1) step, $(2) inputs, $(3) output, $(4) command; skipped as the flow's
# stages are, on the hash of the inputs and the command
define eco_step
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@for input in $(2); do test -f $$input || { echo "FAIL: $(1): missing input $$input"; exit 1; }; done
	@hash=$$( { cat $(2); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(ECO_DIR)/$(1).hash 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(ECO_DIR)/$(1).hash; \
	    echo "$(1): running, log in $(ECO_DIR)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    $(4) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/$(1).log; echo "FAIL: $(1)"; exit 1; }; \
	    echo "$(1): done in $$(($$(date +%s) - start)) s"; \
	    echo $$hash > $(ECO_DIR)/$(1).hash; \
	fi
endef

.PHONY: metal-eco eco-rehearsal eco-rtl eco-patch eco-layout eco-gds eco-timing eco-equivalence eco-control eco-base-layers eco-signoff-inputs eco-signoff eco-own-checks eco-base-layers-fault eco-rehearsal-checks

metal-eco: eco-base-layers eco-equivalence eco-control eco-timing
	@cat $(ECO_DIR)/reports/eco_report.txt $(ECO_DIR)/reports/flow_timing.txt
	@grep -h '^PASS\|^FAIL' $(ECO_DIR)/equivalence/report.txt $(ECO_DIR)/control/verdict.txt $(ECO_DIR)/reports/base_layers.txt
	@echo "metal-eco: $(ECO_DIR) holds final.odb, final.def, final.v, final.gds and final_*.spef"

# The rehearsal from its committed patch and points on the release build,
# then its sign-off, its own checks and the base-layer check's fault
ECO_REHEARSAL = ECO_PATCH=eco/rehearsal.patch ECO_POINTS=eco/rehearsal_points.txt \
                ECO_BASE=build/$(DESIGN) ECO_DIR=build/eco_rehearsal
eco-rehearsal:
	$(MAKE) metal-eco $(ECO_REHEARSAL)

eco-rehearsal-checks:
	@status=0; \
	$(MAKE) eco-signoff $(ECO_REHEARSAL) || status=1; \
	$(MAKE) eco-own-checks $(ECO_REHEARSAL) || status=1; \
	$(MAKE) eco-base-layers-fault $(ECO_REHEARSAL) || status=1; \
	exit $$status

# The patch goes onto a fresh copy each time; rtl/ is never touched
eco-rtl:
	@test -n "$(ECO_PATCH)" -a -n "$(ECO_POINTS)" || { echo "FAIL: metal-eco needs ECO_PATCH and ECO_POINTS"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "FAIL: metal-eco: no RTL files"; exit 1; }
	@for input in $(ECO_PATCH) $(ECO_POINTS) $(addprefix $(ECO_BASE)/,final.odb final.v final.gds); do \
	    test -f $$input || { echo "FAIL: metal-eco: missing input $$input"; exit 1; }; done
	@rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src
	@cp --parents $(RTL_FILES) $(ECO_DIR)/src
	@patch -s -p1 -d $(ECO_DIR)/src < $(ECO_PATCH) || { echo "FAIL: metal-eco: $(ECO_PATCH) does not apply to rtl/"; exit 1; }
	@echo "eco-rtl: $(ECO_PATCH) applied to the copy in $(ECO_DIR)/src"

eco-patch: eco-rtl
	$(call eco_step,eco_patch,$(ECO_RTL) $(ECO_POINTS) $(ECO_BASE)/final.v eco/patch_logic.tcl eco/patch_cone.py,$(ECO_DIR)/patch/patch.json,\
	    RTL_FILES="$(ECO_RTL)" POINTS=$(ECO_POINTS) NETLIST=$(ECO_BASE)/final.v LIBERTY=$(ECO_LIBERTY) OUT=$(ECO_DIR)/patch \
	    $(YOSYS) -c eco/patch_logic.tcl)
	@grep -h '^PASS\|^FAIL' $(ECO_DIR)/logs/eco_patch.log | sed 's/^/eco-patch: /'

# Detailed routing on ROUTE_THREADS, everything else on NUM_THREADS
eco-layout: eco-patch
	$(call eco_step,eco_layout,$(ECO_LAYOUT_INPUTS),$(ECO_DIR)/final.odb,\
	    FUNC_PERIOD_NS=$(FLOW_PERIOD_NS) BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_PATCH_JSON=$(ECO_DIR)/patch/patch.json \
	    ECO_POINTS=$(ECO_POINTS) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit eco/metal_eco.tcl)

eco-gds: eco-layout
	$(call eco_step,eco_gds,$(ECO_DIR)/final.def $(FLOW_DIR)/stream_gds.py,$(ECO_DIR)/final.gds,\
	    klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd layout=$(ECO_DIR)/final.def -rd gds=$(ECO_DIR)/final.gds)

# The flow's own extracted timing of the patched layout in both modes
eco-timing: eco-layout
	@rm -f $(ECO_DIR)/reports/flow_timing.txt
	@for mode in func shift; do \
	    FUNC_PERIOD_NS=$(FLOW_PERIOD_NS) BUILD_DIR=$(ECO_DIR) TIMING_DB=$(ECO_DIR)/final.odb SPEF=$(ECO_DIR)/final.spef MODE=$$mode LABEL=eco \
	        REPORT=$(ECO_DIR)/reports/flow_timing.txt $(OPENROAD) -exit scripts/flow_timing.tcl \
	        > $(ECO_DIR)/logs/flow_timing_$$mode.log 2>&1 \
	        || { tail -n 5 $(ECO_DIR)/logs/flow_timing_$$mode.log; echo "FAIL: eco-timing in $$mode"; exit 1; }; \
	done

eco-equivalence: eco-layout
	@test -f eco/equivalence.tcl || { echo "FAIL: eco-equivalence: eco/equivalence.tcl is missing, so the proof did not run"; exit 1; }
	$(call eco_step,eco_equivalence,$(ECO_PROOF_INPUTS),$(ECO_DIR)/equivalence/report.txt,\
	    $(ECO_PROOF_ENV) NETLIST=$(ECO_DIR)/final.v REPORT=$(ECO_DIR)/equivalence/report.txt $(YOSYS) -q -c eco/equivalence.tcl)

# One mapped spare gate with two of its pins swapped must fail the proof at
# a compared point, not by a crash or a time-out
eco-control: eco-layout
	@test -f eco/equivalence.tcl || { echo "FAIL: eco-control: eco/equivalence.tcl is missing, so the control did not run"; exit 1; }
	@rm -rf $(ECO_DIR)/control && mkdir -p $(ECO_DIR)/control
	@python3 eco/negative_control.py swap $(ECO_DIR)/final.v $(ECO_DIR)/control/final.v --scope eco_ \
	    > $(ECO_DIR)/control/change.txt || { cat $(ECO_DIR)/control/change.txt; echo "FAIL: eco-control: no patch gate to swap"; exit 1; }
	@$(ECO_PROOF_ENV) NETLIST=$(ECO_DIR)/control/final.v REPORT=$(ECO_DIR)/control/report.txt \
	    $(YOSYS) -q -c eco/equivalence.tcl > $(ECO_DIR)/control/console.txt 2>&1 \
	    && { echo "FAIL: eco-control: the proof passed the copy with $$(cat $(ECO_DIR)/control/change.txt)" | tee $(ECO_DIR)/control/verdict.txt; exit 1; }; \
	grep -q 'compared point differs' $(ECO_DIR)/control/report.txt \
	    || { tail -n 5 $(ECO_DIR)/control/console.txt; echo "FAIL: eco-control: the proof stopped without naming a differing point" | tee $(ECO_DIR)/control/verdict.txt; exit 1; }; \
	echo "PASS: eco-control: the proof fails on the copy, $$(grep -m 1 'compared point differs' $(ECO_DIR)/control/report.txt | sed 's/^ *//')" \
	    | tee $(ECO_DIR)/control/verdict.txt; \
	sed 's/^/eco-control: /' $(ECO_DIR)/control/change.txt

eco-base-layers: eco-gds
	@test -f eco/base_layers.py || { echo "FAIL: eco-base-layers: eco/base_layers.py is missing, so the comparison did not run"; exit 1; }
	$(call eco_step,eco_base_layers,$(ECO_BASE)/final.gds $(ECO_DIR)/final.gds $(wildcard eco/base_layers.py eco/base_layer_list.py eco/base_layers.txt),$(ECO_DIR)/reports/base_layers.txt,\
	    $(PYTHON_EXE) eco/base_layers.py --base $(ECO_BASE)/final.gds --eco $(ECO_DIR)/final.gds \
	    --report $(ECO_DIR)/reports/base_layers.txt --threads $(NUM_THREADS))

# Inputs of the ECO's own sign-off configuration: a design file that names
# the changed copy of the RTL, and that copy synthesized by the flow's script
eco-signoff-inputs: eco-rtl
	@for design in design.json designs/$(DESIGN)_133.json; do \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = ["$(ECO_DIR)/src/" + f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	        $$design $(ECO_DIR)/$$(basename $$design | sed 's/^$(DESIGN)_133/design_133/'); \
	done
	$(call eco_step,eco_synth,$(ECO_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/scan_ready.v,$(ECO_DIR)/1_synth.v,\
	    FUNC_PERIOD_NS=$(FLOW_PERIOD_NS) BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c $(FLOW_DIR)/synth.tcl)

# Sign-off of the patched layout, one run for each group of checks with its
# own folder, and the timing again at the 133 MHz grade. The function checks
# are left out, since the bench compares the outputs with the expected
# outputs of the released behavior.
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_RUNS   := layout=$(DESIGN)_eco:drc,lvs,antenna,routing,grid \
                      timing=$(DESIGN)_eco:corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
                      timing_133=$(DESIGN)_eco_133:corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
                      logic=$(DESIGN)_eco:equiv,rtl,structure,crossings,frozen,placement,goals
eco-signoff: eco-signoff-inputs
	@status=0; \
	for run in $(ECO_SIGNOFF_RUNS); do \
	    name=$${run%%=*}; rest=$${run#*=}; config=$${rest%%:*}; checks=$${rest#*:}; \
	    $(SIGNOFF) run signoff/$$config.toml --only $$checks -D eco_dir=$(ECO_DIR) -D base_dir=$(ECO_BASE) \
	        -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/eco_$$name > $(ECO_DIR)/logs/signoff_$$name.log 2>&1 || status=1; \
	    tail -n 1 $(ECO_DIR)/logs/signoff_$$name.log | sed "s/^/eco-signoff $$name: /"; \
	done; \
	exit $$status

# The project's clock-tree check at each corner on the sign-off parasitics
# of the patched layout, and the spare-cell check with the used spares listed
eco-own-checks:
	@failed=""; \
	for period in $(PERIOD_120_NS) $(PERIOD_133_NS); do \
	    for corner in slow typ fast; do \
	        FUNC_PERIOD_NS=$$period CORNER=$$corner CLOCK_DB=$(ECO_DIR)/final.odb SPEF_DIR=$(SIGNOFF_OUT)/eco_timing/parasitics ECO_USED=1 \
	            $(OPENROAD) -exit scripts/clock_tree.tcl > $(ECO_DIR)/logs/clock_tree_$${period}_$$corner.log 2>&1 \
	            || failed="$$failed clock-tree/$$period/$$corner"; \
	        grep -E '^(PASS|FAIL)' $(ECO_DIR)/logs/clock_tree_$${period}_$$corner.log; \
	    done; \
	done; \
	FINAL_DB=$(ECO_DIR)/final.odb FINAL_NETLIST=$(ECO_DIR)/final.v ECO_USED=1 \
	    $(OPENROAD) -exit scripts/spare_cells.tcl > $(ECO_DIR)/logs/spare_cells.log 2>&1 || failed="$$failed spares"; \
	grep -E '^(PASS|FAIL)' $(ECO_DIR)/logs/spare_cells.log; \
	if [ -n "$$failed" ]; then echo "FAIL: eco-own-checks:$$failed"; exit 1; fi

# The base-layer comparison must fail on a copy of the ECO's GDS with one
# standard cell moved by one site
ECO_MOVED_CELL ?= spare_c00_nand2_1_0
eco-base-layers-fault:
	@test -f $(ECO_DIR)/final.gds || { echo "FAIL: eco-base-layers-fault: no $(ECO_DIR)/final.gds"; exit 1; }
	@mkdir -p $(ECO_DIR)/faults
	@$(PYTHON_EXE) eco/edit_layout.py $(ECO_DIR)/final.gds $(ECO_DIR)/faults/moved.gds --move $(ECO_MOVED_CELL) 0.48 0 \
	    > $(ECO_DIR)/faults/moved.log 2>&1 || { cat $(ECO_DIR)/faults/moved.log; echo "FAIL: eco-base-layers-fault: no moved copy"; exit 1; }
	@$(PYTHON_EXE) eco/base_layers.py --base $(ECO_BASE)/final.gds --eco $(ECO_DIR)/faults/moved.gds \
	    --report $(ECO_DIR)/faults/base_layers.txt --threads $(NUM_THREADS) > $(ECO_DIR)/faults/base_layers.log 2>&1 \
	    && { echo "FAIL: eco-base-layers-fault: the comparison passed a copy with $(ECO_MOVED_CELL) moved"; exit 1; }; \
	grep -q '^FAIL: base layers differ' $(ECO_DIR)/faults/base_layers.txt \
	    || { tail -n 3 $(ECO_DIR)/faults/base_layers.txt; echo "FAIL: eco-base-layers-fault: the comparison failed without naming a layer"; exit 1; }; \
	echo "PASS: eco-base-layers-fault: $$(tail -n 1 $(ECO_DIR)/faults/base_layers.txt)"
