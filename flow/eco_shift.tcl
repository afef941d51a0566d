# ==================================================================
# eco_shift.tcl
# Hold repair in the shift mode on the routed database
# ==================================================================

# In shift mode both clock trees carry test_clk. The APB tree is first
# delayed to the middle of the core tree's arrivals (test_clock_balance.tcl); the
# scan inputs still short of hold then get delay cells, and the paths
# still short after that (APB registers into the core's configuration
# capture, the reset synchronizer's removal, the APB read data at the
# port) get the general hold repair. The functional repair never sees
# these paths, because the two clocks are unrelated there, and delay on
# them costs no functional setup for the same reason.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_hold.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/test_clock_balance.tcl
# The delay cells that balance_test_clock put between test_clk and the
# APB multiplexer's test input (B1) are removed, and B1 is joined again
# to the net that fed the first of them. Their nets keep no parasitics;
# the chain stood beside the multiplexer, so the extracted wire of the
# first cell's input ends there and B1 is read on it.
proc remove_test_clock_delay {apb_mux} {
  set block [ord::get_db_block]
  set mux   [$block findInst $apb_mux]
  if {$mux == "NULL"} {
    error "eco_shift: no instance $apb_mux"
  }
  set net   [[$mux findITerm B1] getNet]
  set chain {}
  set nets  {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match test_clk_apb_delay_* [$driver getName]]} {
      break
    }
    lappend chain [$driver getName]
    lappend nets  [$net getName]
    set net [[$driver findITerm A] getNet]
  }
  set source [$net getName]
  if {[llength $chain] == 0} {
    puts "eco_shift: no test clock delay cells before $apb_mux/B1"
    return 0
  }
  disconnect_pin [lindex $nets 0] $apb_mux/B1
  foreach name $chain {
    delete_instance $name
  }
  foreach name $nets {
    delete_net $name
  }
  connect_pin $source $apb_mux/B1
  puts "eco_shift: removed [llength $chain] test clock delay cells ([join $chain {, }]); $apb_mux/B1 is on $source again"
  return [llength $chain]
}

load_stage_corners $::env(BUILD_DIR)/8_eco_clock.odb
set_kit_rc
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
hold_scan_enable_at_flops
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
extract_routed $::env(BUILD_DIR)/8_eco_shift.spef

set before [cell_snapshot]
write_snapshot $before $::env(BUILD_DIR)/8_route_cells.txt

# The clock stage sized the test clock's delay chain on estimated
# wires, which read the core tree 60 ps later than extraction does (run
# r10: the APB tree then arrived 69 ps after the core tree in shift and
# shift skew reached 102.7 ps at SS). Here the chain is taken out and
# built again on the extracted wires.
#
# The new chain's nets have no wires here, and the ECO's routing then
# clocks the APB registers later than this step sees: in run r18 by 20.8
# to 21.3 ps at SS and 12.7 to 12.8 ps at FF (runs/r19_tree_fanout.rst,
# section 3). The balance takes the APB arrivals that much later
# (TEST_CLOCK_ROUTE_ALLOWANCE_PS).
global_route -start_incremental
remove_test_clock_delay $::env(APB_CLOCK_MUX)
balance_test_clock $::env(CORE_CLOCK_MUX) $::env(APB_CLOCK_MUX) $::env(TEST_CLOCK_DELAY) $::env(TEST_CLOCK_CELLS) \
  $::env(TEST_CLOCK_ROUTE_ALLOWANCE_PS)

# The new chain's nets have no wires yet, so this session times them
# with pin loads alone. In run r15 the routed chain then clocked the APB
# registers 14.6 ps later at SS than this step saw (u_cfg_sync.status_q[17]:
# 365.99 against 380.56 ps), and six shift paths from the core tree into
# them, repaired here to +10.6 ps, missed hold at sign-off by up to
# 4.4 ps. The registers below the APB multiplexer therefore take a hold
# uncertainty of APB_SHIFT_HOLD_UNCERTAINTY_PS in this repair, the SDC's
# 10 ps and an allowance for the chain's wires.
set apb_clock_pins [clock_sinks_below [[[[ord::get_db_block] findInst $::env(APB_CLOCK_MUX)] findITerm Y] getNet]]
if {[llength $apb_clock_pins] == 0} {
  error "eco_shift: no register clock pin below $::env(APB_CLOCK_MUX)"
}
# One lookup a name: the names keep their escaped bus brackets, and
# get_pins given all of them at once found 30 of r15's 491
set apb_pins {}
foreach name $apb_clock_pins {
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    error "eco_shift: no pin $name below $::env(APB_CLOCK_MUX)"
  }
  lappend apb_pins $pin
}
set_clock_uncertainty -hold $::env(APB_SHIFT_HOLD_UNCERTAINTY_PS) $apb_pins
puts "eco_shift: hold uncertainty $::env(APB_SHIFT_HOLD_UNCERTAINTY_PS) ps at [llength $apb_pins] register clock pins below $::env(APB_CLOCK_MUX)"
fix_scan_hold {*}$::env(SCAN_HOLD_CELLS) $::env(HOLD_MARGIN_PS)
if {$::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 75
}
set locked [lock_unchanged $before]
detailed_placement
unlock $locked
check_placement
global_route -end_incremental

write_db $::env(BUILD_DIR)/8_eco_shift.odb
