# ==================================================================
# final.tcl
# Fill, supply connections and hand-off files
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_stage_corners $::env(BUILD_DIR)/$::env(FINAL_SOURCE).odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Fillers only, since decaps added after routing can break spacing to
# the wires already drawn
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db      $::env(BUILD_DIR)/9_final.odb
write_def     $::env(BUILD_DIR)/9_final.def
write_verilog $::env(BUILD_DIR)/9_final.v

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------
extract_routed $::env(BUILD_DIR)/9_final.spef
stage_report 9_final
save_image -width 1600 $::env(REPORT_DIR)/9_final.png
