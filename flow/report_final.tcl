# ==================================================================
# report_final.tcl
# Extracted timing of the final database in one mode, both corners
# ==================================================================

# The final stage times the functional mode only. Run r15's sign-off
# failed hold in shift at SS by 4.4 ps on six paths that no flow stage
# after the ECO's shift step had timed (runs/r15_shift_balance.rst,
# section 3), so the shift mode gets this report of its own, from the
# final stage's extraction read for each corner.
source $::env(FLOW_DIR)/common.tcl
load_stage_corners $::env(BUILD_DIR)/9_final.odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(MODE) == "shift"} {
  hold_scan_enable_at_flops
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/9_final.spef
}

set base $::env(REPORT_DIR)/9_final_$::env(MODE)
set summary [open $base.txt w]
puts $summary [format "%-24s %s" mode $::env(MODE)]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-24s %.1f" setup_wns_${corner}_ps [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  puts $summary [format "%-24s %.1f" hold_wns_${corner}_ps [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
puts $summary [format "%-24s %.1f" setup_tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "%-24s %.1f" hold_tns_ps [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $summary

foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $base.hold_$corner.paths
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $base.setup.paths
