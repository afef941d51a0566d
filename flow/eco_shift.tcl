# ==================================================================
# eco_shift.tcl
# Scan hold repair in the shift mode on the routed database
# ==================================================================

# In shift mode both clock trees carry test_clk. The APB tree is first
# delayed to the core tree's mean arrival (test_clock_balance.tcl); the
# scan inputs still short of hold then get delay cells. The functional
# repair never sees either, because the two clocks are unrelated there.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_hold.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/test_clock_balance.tcl
load_stage_corners $::env(BUILD_DIR)/8_route.odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set before [cell_snapshot]
write_snapshot $before $::env(BUILD_DIR)/8_route_cells.txt

global_route -start_incremental
balance_test_clock $::env(CORE_CLOCK_MUX) $::env(APB_CLOCK_MUX) {*}$::env(TEST_CLOCK_DELAY)
fix_scan_hold {*}$::env(SCAN_HOLD_CELLS) $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement
global_route -end_incremental

write_db $::env(BUILD_DIR)/8_eco_shift.odb
