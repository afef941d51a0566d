# ==================================================================
# shift.sdc
# Scan shift mode constraints, ps and fF
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name test_clk -period 10000 [get_ports test_clk]

# The reference keeps running in test mode and clocks the PLL checks
create_clock -name ref_clk  -period 8138  [get_ports ref_clk]

# core_clk_out carries test_clk in test mode
create_generated_clock -name core_clk_out -source [get_ports test_clk] -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Both clock multiplexers select test_clk, so every register shifts on
# one clock, and scan_en holds every scan flop on its scan input. The
# test procedure holds both resets released while it shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set test_outside [at_mean_arrival test_clk]

# Every data port is timed to the tester on test_clk, the resets too
set shift_inputs [get_ports {rst_n apb_presetn re_tvalid re_tdata[*] re_tuser[*] re_tlast res_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in*}]
set shift_outputs [get_ports {re_tready res_tvalid res_tdata[*] res_tlast apb_prdata[*] apb_pready apb_pslverr scan_out*}]
set_input_delay  {*}$test_outside -max 4000 $shift_inputs
set_input_delay  {*}$test_outside -min 0    $shift_inputs
set_output_delay {*}$test_outside -max 4000 $shift_outputs
set_output_delay {*}$test_outside -min 0    $shift_outputs

# ------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------

# Bounds of one test_clk period. The paths below end at a synchronizer,
# a reset clear or the PLL, so they need a bound and no hold check.
set crossing_delay 10000

# PLL lock is launched on ref_clk but is asynchronous to test_clk, and
# reaches only synchronizers and reset clears.
set pll_lock [get_pins u_clk_rst.u_pll/lock]
set_max_delay -ignore_clock_latency $crossing_delay -through $pll_lock
set_false_path -hold -through $pll_lock

# The dividers and enable shift with the register block, but the PLL
# output is deselected in test mode, so whatever the PLL makes of them
# reaches no register.
set pll_config [get_pins {u_clk_rst.u_pll/refdiv[*] u_clk_rst.u_pll/fbdiv[*]}]
set_max_delay -ignore_clock_latency $crossing_delay -to $pll_config
set_false_path -hold -to $pll_config

# The enable has no check in the PLL's views: this bound is its only
# constraint.
set pll_enable [get_pins u_clk_rst.u_pll/enable]
set_max_delay -ignore_clock_latency $crossing_delay -to $pll_enable
