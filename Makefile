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
CLOCK_PERIOD_NS ?= 8.333
REFINE_PASSES   ?=
RTL_FILES       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export FLOW_HOME PDK_ROOT DESIGN BUILD_DIR FLOW_DIR NUM_THREADS CLOCK_PERIOD_NS REFINE_PASSES RTL_FILES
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
FINAL_INPUTS     := $(BUILD_DIR)/5_2_route.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/final.tcl $(CONSTRAINTS)
GDS_INPUTS       := $(BUILD_DIR)/final.def $(FLOW_DIR)/stream_gds.py

# A stage runs again only when the hash of its inputs' content and of the
# settings that reach it differs from the one stored by its last good run.
# $(1) stage, $(2) inputs, $(3) output, $(4) settings, $(5) command
define stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for input in $(2); do test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; done
	@hash=$$( { cat $(2); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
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

.PHONY: synth floorplan place scan cts grt route final gds image check-floorplan check-flow check-faults clean

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json files or RTL_FILES)"; exit 1; }
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD_DIR)/1_synth.v,$(CLOCK_PERIOD_NS) $(REFINE_PASSES),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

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

final: route
	$(call stage,final,$(FINAL_INPUTS),$(BUILD_DIR)/final.odb,,$(OPENROAD) -exit $(FLOW_DIR)/final.tcl)

gds: final
	$(call stage,gds,$(GDS_INPUTS),$(BUILD_DIR)/final.gds,,klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd layout=$(BUILD_DIR)/final.def -rd gds=$(BUILD_DIR)/final.gds)

image: place
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd layout=$(BUILD_DIR)/3_place.def -rd image=$(BUILD_DIR)/3_place.png

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

check-floorplan:
	$(OPENROAD) -exit scripts/check_floorplan.tcl

check-flow:
	MODE=func $(OPENROAD) -exit scripts/check_flow.tcl
	MODE=shift $(OPENROAD) -exit scripts/check_flow.tcl

# Each check must fail on a copy that breaks what it guards.
FAULT_DIR := $(BUILD_DIR)/faults
expect_fail = { $(1) > $(FAULT_DIR)/$(2).log 2>&1 && { echo "$(2): the check passed a faulty copy"; exit 1; }; \
                grep -m 3 '^FAIL' $(FAULT_DIR)/$(2).log | sed 's/^/$(2): /'; }

check-faults:
	@mkdir -p $(FAULT_DIR)
	@for fault in macro_turned pin_side macro_overlap supply_open; do \
	    FAULT=$$fault PLACED_DB=$(BUILD_DIR)/3_place.odb FAULT_DB=$(FAULT_DIR)/$$fault.odb \
	        $(OPENROAD) -exit scripts/plant_fault.tcl > $(FAULT_DIR)/$$fault.plant.log 2>&1 || exit 1; \
	done
	@$(call expect_fail,PLACED_DB=$(FAULT_DIR)/macro_turned.odb $(OPENROAD) -exit scripts/check_floorplan.tcl,macro_turned)
	@$(call expect_fail,PLACED_DB=$(FAULT_DIR)/pin_side.odb $(OPENROAD) -exit scripts/check_floorplan.tcl,pin_side)
	@$(call expect_fail,PLACED_DB=$(FAULT_DIR)/macro_overlap.odb $(OPENROAD) -exit scripts/check_flow.tcl,macro_overlap)
	@$(call expect_fail,PLACED_DB=$(FAULT_DIR)/supply_open.odb $(OPENROAD) -exit scripts/check_flow.tcl,supply_open)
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

.PHONY: test early signoff

# The README's test command: bench, coverage, mutants and the planted review faults
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/test

# Every check of the sign-off on the rebuilt layout, then the own checks
signoff: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/$(DESIGN)
	$(MAKE) own-checks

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
OWN_CHECKS    := scan-shift reset-x clock-tree utilization latency power

.PHONY: own-checks own-check-faults own-bench-run power-runs power-load power-idle power-paced \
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

own-check-utilization:
	FINAL_DB=$(FINAL_DB) $(OPENROAD) -exit scripts/utilization.tcl

own-check-latency:
	LATENCY_LOGS="$(LATENCY_LOGS)" tclsh scripts/latency.tcl

# Bench logs of a run of its own, for LATENCY_LOGS=$(OWN_DIR)/bench_run/bench
own-bench-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only bench -j $(NUM_THREADS) --out $(OWN_DIR)/bench_run

own-check-power: power-runs
	POWER_LOAD=$(OWN_DIR)/power_load/report.json POWER_IDLE=$(OWN_DIR)/power_idle/report.json \
	    POWER_PACED=$(OWN_DIR)/power_paced/report.json tclsh scripts/power_ratios.tcl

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
	@$(call own_expect_fail,LATENCY_LOGS="$(LATENCY_LOGS)" FAULT=over_bound tclsh scripts/latency.tcl,over_bound,exceeds)
	@$(call own_expect_fail,POWER_LOAD=$(OWN_DIR)/power_load/report.json POWER_IDLE=$(OWN_DIR)/power_idle/report.json \
	    POWER_PACED=$(OWN_DIR)/power_paced/report.json FAULT=idle_full tclsh scripts/power_ratios.tcl,idle_full,of full load$(comma) limit 15%)
	@echo "own-check-faults: every planted fault was caught"
