# ==================================================================
# Makefile
# Implementation flow targets
# ==================================================================

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow installation)
endif

include flow/settings.mk

FLOW_DIR   = flow
BUILD_DIR ?= build/flow
REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR    = $(BUILD_DIR)/logs

YOSYS    ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

export DESIGN PLATFORM_DIR FLOW_DIR BUILD_DIR REPORT_DIR THREADS
export RTL_FILES FUNC_SDC SHIFT_SDC
export TECH_LEF CELL_LEFS MACRO_LEFS SS_CELL_LIBS SS_MACRO_LIBS
export CLOCK_PERIOD_PS DFF_LIB ADDER_MAP TIE_LO TIE_HI KEEP_MODULES DONT_USE
export SCAN_CHAINS SCAN_MAX_LENGTH SCAN_ENABLE SCAN_IN SCAN_OUT
export CORE_UTIL CORE_UTIL_TOL CELL_GROWTH ASPECT_RATIO CORE_MARGIN CORE_WIDTH CORE_HEIGHT
export PLL_INSTANCE PLL_HALO MACRO_HALO CHANNEL_256X128 CHANNEL_64X256
export PAIR_GAP CLOCK_LOGIC_WIDTH CENTRE_BAND_OFFSET TAP_CELL TAP_DISTANCE
export PIN_LAYER_H PIN_LAYER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
export RESERVED_LAYER RESERVED_EVERY TRUNK_M6_WIDTH
export STRAP_PITCH STRAP_WIDTH PLL_STRAP_WIDTH M8_STRAP_WIDTH M8_STRAP_ROWS MEMORY_M8_PINS M9_SIDE_WIDTH M9_SIDE_SPACE PLL_STRAP_PITCH PLL_M8_WIDTH PLL_M8_PITCH
export PLACE_DENSITY SYNC_FIRST_STAGE
export FF_CELL_LIBS FF_MACRO_LIBS TT_CELL_LIBS TT_MACRO_LIBS CLOCK_WIRE_LAYER CORE_CLOCK_MUX APB_CLOCK_MUX REF_BUFFER
export TRUNK_STAGES TRUNK_POINTS TRUNK_FIRST_CELL OUT_BUFFER SETUP_REPAIR HOLD_REPAIR TRUNK_CELL HOLD_MARGIN_PS SETUP_REPAIR_TNS SCAN_HOLD_CELLS CLOCK_GATE_CELL \
       LEAF_SINKS LEAF_SPAN LEAF_BUFFER_CELL MEMORY_CLOCK_CELL TREE_LEVELS APB_TREE_LEVELS UPPER_CLOCK_NETS CLOCK_MUX_CELL QUIET_SPOT_RANGE LAST_LEVEL_SPAN
export VT_SWAP_MARGIN_PS GRT_ITERATIONS GRT_HOLD_REPAIR GRT_ADJUSTMENT DRT_END_ITERATION FINAL_SOURCE FILL_CELLS CELL_GDS
export SCAN_IN_HOLD_MARGIN_PS MEMORY_SETUP_UNCERTAINTY_PS MEMORY_HOLD_UNCERTAINTY_PS APB_SHIFT_HOLD_UNCERTAINTY_PS SLEW_MARGIN CAP_MARGIN
export BUMP_PITCH BUMP_PAD SOURCES_FILE TEST_CLOCK_DELAY TEST_CLOCK_CELLS TEST_CLOCK_ROUTE_ALLOWANCE_PS PORT_BUFFER_CELL PORT_BUFFER_SKIP ECO_SETUP_TNS ECO_SLEW_MARGIN ECO_SLEW_CELL NEIGHBOUR_SPAN ECO_ROUTE STACK_COLUMNS \
       CLOCK_ECO_TOP_SHARE CLOCK_ECO_TARGET_PS CLOCK_ECO_NET_PS CLOCK_ECO_LEAF_PS CLOCK_ECO_PARENT_LOADS

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# A stage reruns when the checksum of its inputs and settings changes,
# not when a file is only touched. Each stamp is rewritten only when
# its content differs, so its date moves only on a real change.
define stamp
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@{ $(foreach v,$(2),echo '$(v)=$($(v))';) md5sum $(1) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage, keep its log, and record its wall time and peak memory
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(LOG_DIR)/$(1).rss $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOG_DIR)/$(1).rss) / 1024 )) MB" | tee -a $(REPORT_DIR)/runtime.txt
endef

FLOW_COMMON   = $(FLOW_DIR)/common.tcl
SYNTH_VARS    = DESIGN CLOCK_PERIOD_PS DONT_USE KEEP_MODULES TIE_LO TIE_HI DFF_LIB ADDER_MAP \
                SS_CELL_LIBS SS_MACRO_LIBS
SCAN_VARS     = SCAN_ENABLE CELL_LEFS MACRO_LEFS
FLOOR_VARS    = CORE_UTIL CELL_GROWTH ASPECT_RATIO CORE_MARGIN CORE_WIDTH CORE_HEIGHT PLL_INSTANCE PLL_HALO MACRO_HALO \
                CHANNEL_256X128 CHANNEL_64X256 PAIR_GAP CLOCK_LOGIC_WIDTH CENTRE_BAND_OFFSET \
                TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                MIN_CLOCK_LAYER RESERVED_LAYER RESERVED_EVERY SCAN_CHAINS
PDN_VARS      = TRUNK_STAGES TRUNK_POINTS STRAP_PITCH STRAP_WIDTH PLL_STRAP_WIDTH STACK_COLUMNS M8_STRAP_WIDTH M8_STRAP_ROWS MEMORY_M8_PINS M9_SIDE_WIDTH M9_SIDE_SPACE PLL_STRAP_PITCH PLL_M8_WIDTH PLL_M8_PITCH
PLACE_VARS    = PLACE_DENSITY SCAN_CHAINS SCAN_MAX_LENGTH SYNC_FIRST_STAGE DONT_USE
CTS_VARS      = CLOCK_WIRE_LAYER CORE_CLOCK_MUX APB_CLOCK_MUX REF_BUFFER TRUNK_STAGES TRUNK_POINTS TRUNK_M6_WIDTH TRUNK_CELL \
                TRUNK_FIRST_CELL OUT_BUFFER SETUP_REPAIR HOLD_REPAIR \
                HOLD_MARGIN_PS SETUP_REPAIR_TNS FF_CELL_LIBS FF_MACRO_LIBS SCAN_HOLD_CELLS CLOCK_GATE_CELL TEST_CLOCK_DELAY TEST_CLOCK_CELLS PORT_BUFFER_CELL PORT_BUFFER_SKIP \
                LEAF_SINKS LEAF_SPAN LEAF_BUFFER_CELL MEMORY_CLOCK_CELL TREE_LEVELS APB_TREE_LEVELS UPPER_CLOCK_NETS CLOCK_MUX_CELL QUIET_SPOT_RANGE LAST_LEVEL_SPAN \
                SCAN_IN_HOLD_MARGIN_PS MEMORY_SETUP_UNCERTAINTY_PS MEMORY_HOLD_UNCERTAINTY_PS SLEW_MARGIN CAP_MARGIN STRAP_WIDTH

.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:
.PHONY: synth scan floorplan pdn place cts grt route eco eco_vt final gds sources outline flow tcl sh check-floorplan \
        check-scan check-reset check-clocks check-layout signoff test early picture layout-picture model rotation-units cases clean-flow views FORCE
FORCE:

synth:     $(BUILD_DIR)/1_synth.v
scan:      $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn:       $(BUILD_DIR)/4_pdn.odb
place:     $(BUILD_DIR)/5_place.odb
cts:       $(BUILD_DIR)/6_cts.odb
grt:       $(BUILD_DIR)/7_grt.odb
route:     $(BUILD_DIR)/8_route.odb
eco:       $(BUILD_DIR)/8_eco.odb
eco_vt:    $(BUILD_DIR)/8_eco_vt.odb
final:     $(BUILD_DIR)/9_final.odb $(REPORT_DIR)/9_final_shift.txt
gds:       $(BUILD_DIR)/9_final.gds
flow:      place

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
$(BUILD_DIR)/1_synth.sum: $(RTL_FILES) $(PLL_LIB_SS) $(FLOW_DIR)/synth.tcl FORCE
	$(call stamp,$(RTL_FILES) $(PLL_LIB_SS) $(FLOW_DIR)/synth.tcl,$(SYNTH_VARS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sum
	$(call run_stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	@cat $(REPORT_DIR)/synth_summary.txt

# ------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------
$(BUILD_DIR)/2_scan.sum: $(BUILD_DIR)/1_synth.v $(PLL_LEF) $(FLOW_DIR)/scan.tcl FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(PLL_LEF) $(FLOW_DIR)/scan.tcl $(FLOW_COMMON),$(SCAN_VARS))

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/2_scan.sum
	$(call run_stage,2_scan,$(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
$(BUILD_DIR)/3_floorplan.sum: $(BUILD_DIR)/2_scan.odb $(FLOW_DIR)/floorplan.tcl FORCE
	$(call stamp,$(BUILD_DIR)/2_scan.odb $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON),$(FLOOR_VARS))

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/3_floorplan.sum
	$(call run_stage,3_floorplan,$(OPENROAD_RUN) $(FLOW_DIR)/floorplan.tcl)

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
$(BUILD_DIR)/4_pdn.sum: $(BUILD_DIR)/3_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/grid_fix.tcl $(FLOW_DIR)/check_grid.tcl FORCE
	$(call stamp,$(BUILD_DIR)/3_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/grid_fix.tcl $(FLOW_DIR)/check_grid.tcl $(FLOW_COMMON),$(PDN_VARS))

# Each supply net is checked in its own session, four at a time on one
# thread each, because the check of a large grid is single-threaded.
GRID_NETS = VDD VSS VDDPLL VSSPLL

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.sum
	$(call run_stage,4_pdn,$(OPENROAD_RUN) $(FLOW_DIR)/pdn.tcl)
	@echo "== 4_pdn_grid"
	@start=$$(date +%s); pids=""; \
	for net in $(GRID_NETS); do \
	  NET=$$net $(OPENROAD) -no_init -no_splash -exit -threads 1 $(FLOW_DIR)/check_grid.tcl \
	    > $(LOG_DIR)/4_pdn_grid_$$net.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach n,$(GRID_NETS),$(REPORT_DIR)/pdn_$(n).txt) 2>/dev/null; \
	echo "4_pdn_grid $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/runtime.txt; \
	exit $$status

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
$(BUILD_DIR)/5_place.sum: $(BUILD_DIR)/4_pdn.odb $(FUNC_SDC) $(FLOW_DIR)/place.tcl \
                          $(FLOW_DIR)/stitch.tcl FORCE
	$(call stamp,$(BUILD_DIR)/4_pdn.odb $(FUNC_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_COMMON),$(PLACE_VARS))

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.sum
	$(call run_stage,5_place,$(OPENROAD_RUN) $(FLOW_DIR)/place.tcl)
	$(call run_stage,5_timing_func,env MODE=func SDC=$(FUNC_SDC) STAGE=5_place $(OPENROAD_RUN) $(FLOW_DIR)/report_timing.tcl)
	$(call run_stage,5_timing_shift,env MODE=shift SDC=$(SHIFT_SDC) STAGE=5_place $(OPENROAD_RUN) $(FLOW_DIR)/report_timing.tcl)
	@cat $(REPORT_DIR)/place.txt $(REPORT_DIR)/5_place_timing_func.txt $(REPORT_DIR)/5_place_timing_shift.txt

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
CTS_SCRIPTS = $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/cts_shift.tcl $(FLOW_DIR)/test_clock_balance.tcl $(FLOW_DIR)/cts_repair.tcl \
              $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/scan_hold.tcl $(FLOW_DIR)/stage_report.tcl

$(BUILD_DIR)/6_cts.sum: $(BUILD_DIR)/5_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS) $(FLOW_COMMON),$(CTS_VARS))

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.sum
	$(call run_stage,6_1_tree,$(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl)
	$(call run_stage,6_2_shift,$(OPENROAD_RUN) $(FLOW_DIR)/cts_shift.tcl)
	$(call run_stage,6_3_repair,$(OPENROAD_RUN) $(FLOW_DIR)/cts_repair.tcl)
	@cat $(REPORT_DIR)/6_cts.txt

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
ROUTE_VARS = UPPER_CLOCK_NETS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_ADJUSTMENT GRT_ITERATIONS GRT_HOLD_REPAIR DRT_END_ITERATION SETUP_REPAIR HOLD_REPAIR \
             SETUP_REPAIR_TNS HOLD_MARGIN_PS DONT_USE MEMORY_SETUP_UNCERTAINTY_PS MEMORY_HOLD_UNCERTAINTY_PS SLEW_MARGIN CAP_MARGIN

$(BUILD_DIR)/7_grt.sum: $(BUILD_DIR)/6_cts.odb $(FLOW_DIR)/grt.tcl FORCE
	$(call stamp,$(BUILD_DIR)/6_cts.odb $(FUNC_SDC) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_COMMON),$(ROUTE_VARS))

$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/7_grt.sum
	$(call run_stage,7_grt,$(OPENROAD_RUN) $(FLOW_DIR)/grt.tcl)
	@cat $(REPORT_DIR)/7_grt.txt

$(BUILD_DIR)/8_route.sum: $(BUILD_DIR)/7_grt.odb $(FLOW_DIR)/route.tcl FORCE
	$(call stamp,$(BUILD_DIR)/7_grt.odb $(FLOW_DIR)/route.tcl $(FLOW_COMMON),$(ROUTE_VARS))

# Detailed routing of the flat block holds a batch of router workers at
# once, each with its own routing grid. On fourteen threads the routing
# of runs r13 to r20 and their ECO routing peaked at 26.6 GB at most
# (flow/settings.mk, ROUTE_MEMORY_GB). A machine with less memory and
# swap than the guard asks for stops here at once rather than in the
# kernel's out-of-memory killer an hour later.
define memory_guard
	@awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {if (kb < $(ROUTE_MEMORY_GB) * 1048576) {printf "route: this stage needs $(ROUTE_MEMORY_GB) GB of memory and swap, the machine has %.0f GB\n", kb / 1048576; exit 1}}' /proc/meminfo
endef

$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/8_route.sum
	$(memory_guard)
	$(call run_stage,8_route,$(OPENROAD_RUN) $(FLOW_DIR)/route.tcl)

# ------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------
ECO_SCRIPTS = $(FLOW_DIR)/eco_clock.tcl $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/scan_hold.tcl \
              $(FLOW_DIR)/test_clock_balance.tcl $(FLOW_DIR)/parasitics.tcl \
              $(FLOW_DIR)/stage_report.tcl

$(BUILD_DIR)/8_eco.sum: $(BUILD_DIR)/8_route.odb $(ECO_SCRIPTS) FORCE
	$(call stamp,$(BUILD_DIR)/8_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS) $(FLOW_COMMON),$(ROUTE_VARS) SCAN_HOLD_CELLS TEST_CLOCK_DELAY TEST_CLOCK_CELLS TEST_CLOCK_ROUTE_ALLOWANCE_PS PORT_BUFFER_CELL PORT_BUFFER_SKIP ECO_SETUP_TNS ECO_SLEW_MARGIN ECO_SLEW_CELL NEIGHBOUR_SPAN ECO_ROUTE APB_SHIFT_HOLD_UNCERTAINTY_PS CLOCK_ECO_TOP_SHARE CLOCK_ECO_TARGET_PS CLOCK_ECO_NET_PS CLOCK_ECO_LEAF_PS CLOCK_ECO_PARENT_LOADS)

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco.sum
	$(memory_guard)
	$(call run_stage,8_eco_clock,$(OPENROAD_RUN) $(FLOW_DIR)/eco_clock.tcl)
	$(call run_stage,8_eco_clock_route,env ECO_STEP=8_eco_clock $(OPENROAD_RUN) $(FLOW_DIR)/eco_route.tcl)
	$(call run_stage,8_eco_shift,$(OPENROAD_RUN) $(FLOW_DIR)/eco_shift.tcl)
	$(call run_stage,8_eco,$(OPENROAD_RUN) $(FLOW_DIR)/eco.tcl)
	$(call run_stage,8_eco_route,env ECO_STEP=8_eco $(OPENROAD_RUN) $(FLOW_DIR)/eco_route.tcl)
	@cat $(REPORT_DIR)/8_eco_start.txt

# Threshold-voltage swap on the routed ECO database: no wire changes
$(BUILD_DIR)/8_eco_vt.sum: $(BUILD_DIR)/8_eco.odb $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_vt_apply.tcl FORCE
	$(call stamp,$(BUILD_DIR)/8_eco.odb $(FUNC_SDC) $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_vt_apply.tcl $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_COMMON),VT_SWAP_MARGIN_PS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER)

$(BUILD_DIR)/8_eco_vt.odb: $(BUILD_DIR)/8_eco_vt.sum
	$(call run_stage,8_eco_vt,$(OPENROAD_RUN) $(FLOW_DIR)/eco_vt.tcl)
	$(call run_stage,8_eco_vt_apply,$(OPENROAD_RUN) $(FLOW_DIR)/eco_vt_apply.tcl)

# ------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------
$(BUILD_DIR)/9_final.sum: $(BUILD_DIR)/$(FINAL_SOURCE).odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/parasitics.tcl FORCE
	$(call stamp,$(BUILD_DIR)/$(FINAL_SOURCE).odb $(FUNC_SDC) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/stage_report.tcl $(FLOW_COMMON),FINAL_SOURCE FILL_CELLS)

$(BUILD_DIR)/9_final.odb: $(BUILD_DIR)/9_final.sum
	$(call run_stage,9_final,$(OPENROAD_RUN) $(FLOW_DIR)/final.tcl)
	@cat $(REPORT_DIR)/9_final.txt

$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.odb $(FLOW_DIR)/gds.sh
	$(call run_stage,9_gds,$(FLOW_DIR)/gds.sh)

# The shift mode's timing of the final database, on the final stage's
# extraction (flow/report_final.tcl); a report, which sign-off's slack
# check decides
$(BUILD_DIR)/9_final_shift.sum: $(BUILD_DIR)/9_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef $(SHIFT_SDC) $(FLOW_DIR)/report_final.tcl $(FLOW_COMMON),)

$(REPORT_DIR)/9_final_shift.txt: $(BUILD_DIR)/9_final_shift.sum
	$(call run_stage,9_timing_shift,env MODE=shift SDC=$(SHIFT_SDC) $(OPENROAD_RUN) $(FLOW_DIR)/report_final.tcl)
	@cat $@

# Core outline for the target utilization, fixed in the settings at
# RTL freeze
outline: $(BUILD_DIR)/3_floorplan.odb $(FLOW_DIR)/outline.tcl
	$(OPENROAD_RUN) $(FLOW_DIR)/outline.tcl

# Feed points of the sign-off's drop analysis, from the built grid
sources: $(BUILD_DIR)/4_pdn.odb $(FLOW_DIR)/bumps.tcl
	$(OPENROAD_RUN) $(FLOW_DIR)/bumps.tcl

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
CHECK_DB ?= $(BUILD_DIR)/5_place.odb
export CHECK_DB

# Any script against the flow's settings, for reports outside the stages
tcl:
	$(OPENROAD_RUN) $(SCRIPT)

# Any shell command against the flow's settings
sh:
	$(COMMAND)

check-floorplan: $(CHECK_DB)
	$(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl

# Static drop of the four supply nets, from the bumps
.PHONY: ir
export SUPPLY_VOLTAGE LIMITS_FILE IR_ACTIVITY
ir: $(CHECK_DB)
	$(OPENROAD_RUN) $(FLOW_DIR)/ir.tcl

# ------------------------------------------------------------------
# Project checks on the final database
# ------------------------------------------------------------------
# Each reads what the flow left and builds nothing itself
FINAL_DB ?= $(BUILD_DIR)/9_final.odb
UTIL_MAX ?= 0.70
export UTIL_MAX

check-scan:
	python3 checks/scan_shift.py --db $(FINAL_DB) --chains $(BUILD_DIR)/scan_chains.txt

check-reset:
	python3 checks/reset_x.py --netlist $(BUILD_DIR)/1_synth.v

check-clocks:
	CHECK_DB=$(FINAL_DB) checks/check_clocks.sh

check-layout:
	CHECK_DB=$(FINAL_DB) $(OPENROAD_RUN) checks/check_layout.tcl

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
SIGNOFF_CONFIG = signoff/pinedale_csi.toml
PROJECT_CHECKS = check-scan check-reset check-clocks check-layout
# The whole sign-off writes its figures to runs/signoff.csv, on as many
# cores as the flow's stages
SIGNOFF_FLAGS ?= --record -j $(THREADS)

# The whole sign-off, then the project's own checks, all run however
# an earlier one ends
signoff: $(BUILD_DIR)/9_final.gds $(REPORT_DIR)/9_final_shift.txt
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: $(BUILD_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.odb

picture: $(BUILD_DIR)/5_place.odb
	convert $(REPORT_DIR)/5_place.png -resize 640x -colors 64 -strip runs/placement.png

layout-picture: $(BUILD_DIR)/9_final.odb
	convert $(REPORT_DIR)/9_final.png -resize 800x -colors 64 -strip runs/layout.png

model:
	python3 model/test_model.py

# The bench's runs on the RTL with two rotation units, which the sign-off
# bench, held to the top's default, does not simulate
rotation-units:
	python3 tb/rotation_units.py --units 2

cases:
	python3 model/gen_cases.py

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/views.mk
