# ==================================================================
# func.sdc
# Functional mode constraints, ps and fF
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set pll_out [get_pins u_clk_rst.u_pll/clk_out]

create_clock -name core_clk -period 1250  $pll_out
create_clock -name apb_clk  -period 10000 [get_ports apb_pclk]
create_clock -name ref_clk  -period 8138  [get_ports ref_clk]

# core_clk_out is a forwarded clock, so it is a clock source at the
# port rather than a data output.
create_generated_clock -name core_clk_out -source $pll_out -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Test inputs are held low in functional operation, so both clock
# multiplexers pass the PLL and apb_pclk and the scan paths are idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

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

set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# RE stream
set re_inputs [get_ports {re_tvalid re_tdata[*] re_tuser[*] re_tlast}]
set_input_delay  {*}$core_outside -max 500 $re_inputs
set_input_delay  {*}$core_outside -min 0   $re_inputs
set_output_delay {*}$core_outside -max 500 [get_ports re_tready]
set_output_delay {*}$core_outside -min 0   [get_ports re_tready]

# Result stream
set res_outputs [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_input_delay  {*}$core_outside -max 650 [get_ports res_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports res_tready]
set_output_delay {*}$core_outside -max 650 $res_outputs
set_output_delay {*}$core_outside -min 0   $res_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------

# Every bound below is one core period. Each of these paths ends at a
# synchronizer, a reset clear or a register that is loaded only after
# a synchronized handshake, so it needs a bound and no hold check.
set crossing_delay 1250

# rst_n and apb_presetn are asynchronous and reach only the clears of
# the reset synchronizers.
set reset_ports [get_ports {rst_n apb_presetn}]
set_max_delay -ignore_clock_latency $crossing_delay -from $reset_ports
set_false_path -hold -from $reset_ports

# PLL lock is launched on ref_clk but is asynchronous to both domains,
# and reaches only synchronizers and reset clears.
set pll_lock [get_pins u_clk_rst.u_pll/lock]
set_max_delay -ignore_clock_latency $crossing_delay -through $pll_lock
set_false_path -hold -through $pll_lock

# The register block accepts a divider write only while the PLL is
# disabled, and raises the enable three apb_clk cycles after the last
# change, so the dividers are static at every ref_clk edge while the
# PLL runs.
set pll_config [get_pins {u_clk_rst.u_pll/refdiv[*] u_clk_rst.u_pll/fbdiv[*]}]
set_max_delay -ignore_clock_latency $crossing_delay -to $pll_config
set_false_path -hold -to $pll_config

# The enable is the PLL's asynchronous run control and has no setup or
# hold check in its views. This bound is its only constraint, and keeps
# its arrival within one core period of its apb_clk register.
set pll_enable [get_pins u_clk_rst.u_pll/enable]
set_max_delay -ignore_clock_latency $crossing_delay -to $pll_enable

# Single-bit levels and the four-phase req and ack between apb_clk and
# core_clk enter through the first stage of a synchronizer.
set sync_inputs [get_pins *.capture_stage_reg/D]
set_max_delay -ignore_clock_latency $crossing_delay -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The configuration bus is held while req is high and is loaded into
# the pending copy only after req has been synchronized.
set config_capture [get_pins -of_objects [get_cells u_cfg_sync.pending_q*_reg] -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks apb_clk] -to $config_capture
set_false_path -hold -from [get_clocks apb_clk] -to $config_capture

# The status snapshot is held while sreq is high and is loaded on the
# APB side only after sreq has been synchronized.
set status_capture [get_pins -of_objects [get_cells u_cfg_sync.status_q*_reg] -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks core_clk] -to $status_capture
set_false_path -hold -from [get_clocks core_clk] -to $status_capture


# The lockup latches drive only the scan inputs where a chain passes
# from the APB tree to the core tree, and functional mode never selects
# a scan input. The scan flops' checks at SI carry no scan_en condition,
# so these paths cross from apb_clk to core_clk here. They are bounded
# like the other crossings, at the scan inputs they reach, and take no
# hold check (run r10: -101 ps at SS on 11 paths). A maximum delay from
# the latch cells matched no path in sign-off. They are timed in shift
# mode, on test_clk alone. The latches exist once the chains are
# stitched.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set lockup_targets [get_pins -of_objects [get_nets -of_objects $lockup_outputs] -filter "direction == input"]
  set_max_delay -ignore_clock_latency $crossing_delay -to $lockup_targets
  set_false_path -hold -to $lockup_targets
}
