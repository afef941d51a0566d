# ==================================================================
# eco.tcl
# Port buffers and timing repair on the routed database
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_stage_corners $::env(BUILD_DIR)/8_eco_shift.odb
set_kit_rc
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extracted wires with via resistance, read back for each corner
# (parasitics.tcl): without them this stage's view of fast-corner hold
# at the memories was 55 ps worse than sign-off's, and its repair added
# 8,105 buffers where 99 endpoints missed (run r07).
extract_routed $::env(BUILD_DIR)/8_eco_start.spef
stage_report 8_eco_start

# ------------------------------------------------------------------
# Port buffers and repair
# ------------------------------------------------------------------
# The routed database's cells, saved by the shift-mode step, tell which
# nets both steps changed.
set before [read_snapshot $::env(BUILD_DIR)/8_route_cells.txt]

global_route -start_incremental
buffer_ports_without_buffer $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_SKIP)
repair_design
split_slow_nets $::env(ECO_SLEW_CELL) $::env(ECO_SLEW_MARGIN)
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -repair_tns $::env(ECO_SETUP_TNS) -max_utilization 75
}
if {$::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 75
}
set locked [lock_unchanged $before]
detailed_placement
unlock $locked
check_placement
unroute_changed $before
global_route -end_incremental

# Detailed routing runs in a session of its own (eco_route.tcl): with
# both corners' libraries and parasitics loaded here, the router's
# workers pushed this process to 60 GB and it stalled on swap (run r08).
write_db $::env(BUILD_DIR)/8_eco_placed.odb
