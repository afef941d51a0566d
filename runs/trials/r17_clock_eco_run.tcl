# ==================================================================
# r17_clock_eco_run.tcl
# Trial driver of runs/trials/r17_clock_eco.tcl (r17 record, section 6)
# ==================================================================
# make tcl SCRIPT=runs/trials/r17_clock_eco_run.tcl with TRIAL_DB (a
# routed database), TRIAL_SPEF (its extraction) and CLOCK_ECO_LIMIT_PS
source $::env(FLOW_DIR)/common.tcl
read_db $::env(TRIAL_DB)
foreach lib [concat $::env(SS_CELL_LIBS) $::env(SS_MACRO_LIBS)] { read_liberty $lib }
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(TRIAL_SPEF)
set ::env(CLOCK_ECO_CLOCK) core_clk
set ::env(CLOCK_ECO_ROOT) u_clk_rst.u_pll/clk_out
set ::env(CLOCK_ECO_ROUNDS) 4
set ::env(CLOCK_ECO_SIZES) "ICGx5_ASAP7_75t_SL:ICGx6p67DC_ASAP7_75t_SL:ICGx8DC_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL:BUFx6f_ASAP7_75t_SL"
source [file join [file dirname [info script]] r17_clock_eco.tcl]
clock_eco
set origin [get_property [get_pins $::env(CLOCK_ECO_ROOT)] arrival_max_rise]
set arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
  expr {[get_property $pin arrival_max_rise] - $origin}
}]]
puts [format "after: latest %.1f ps, earliest %.1f ps, spread %.1f ps" [lindex $arrivals end] [lindex $arrivals 0] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
