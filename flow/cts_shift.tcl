# ==================================================================
# cts_shift.tcl
# Test clock balance and hold repair in shift mode
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/test_clock_balance.tcl
source $::env(FLOW_DIR)/scan_hold.tcl
load_stage_corners $::env(BUILD_DIR)/6_1_tree.odb
set_kit_rc
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
hold_scan_enable_at_flops
estimate_parasitics -placement

# In shift mode test_clk reaches the APB registers through a tree far
# smaller than the core's trunk and tree, so the APB tree is delayed to
# the middle of the core tree's arrivals on the multiplexer's test input
# alone. All nets here are estimated from placement, the chain's too, so
# no allowance is taken for its wires.
# The functional clocks do not pass that input.
balance_test_clock $::env(CORE_CLOCK_MUX) $::env(APB_CLOCK_MUX) $::env(TEST_CLOCK_DELAY) $::env(TEST_CLOCK_CELLS)

# Shift paths between the two trees are not timed in the functional
# mode, where their clocks are unrelated, so their hold is repaired here.
estimate_parasitics -placement
if {$::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 70
  estimate_parasitics -placement
  fix_scan_hold {*}$::env(SCAN_HOLD_CELLS) $::env(SCAN_IN_HOLD_MARGIN_PS) [scan_in_pins $::env(SCAN_IN)]
}
detailed_placement
check_placement

write_db $::env(BUILD_DIR)/6_2_shift.odb
