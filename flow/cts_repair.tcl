# ==================================================================
# cts_repair.tcl
# Timing repair with the built tree at both corners
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/scan_hold.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
load_stage_corners $::env(BUILD_DIR)/6_2_shift.odb
set_kit_rc
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable
memory_margins
estimate_parasitics -placement
stage_report 6_1_tree

# The hold cells are barred from the resizer's own choices
if {$::env(HOLD_REPAIR)} {
  fix_scan_hold {*}$::env(SCAN_HOLD_CELLS) $::env(HOLD_MARGIN_PS)
  detailed_placement
  estimate_parasitics -placement
}
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------
# Port buffers and repair
# ------------------------------------------------------------------
buffer_ports_without_buffer $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_SKIP)
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_utilization 70
}
if {$::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 70
}
detailed_placement
check_placement
estimate_parasitics -placement
stage_report 6_cts

write_db $::env(BUILD_DIR)/6_cts.odb
