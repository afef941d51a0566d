# ==================================================================
# synth.tcl
# Flat multi-Vt synthesis at the slow corner
# ==================================================================

yosys -import

set top     $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $::env(SS_CELL_LIBS) {
  lappend lib_args -liberty $lib
}

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------
foreach lib $::env(SS_CELL_LIBS) {
  read_liberty -lib -ignore_miss_dir $lib
}
foreach lib $::env(SS_MACRO_LIBS) {
  read_liberty -lib -ignore_miss_dir $lib
}
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
hierarchy -check -top $top

# The synchronizers and clock multiplexers are mapped on their own and
# flattened last, so no optimization merges or restructures them.
foreach module $::env(KEEP_MODULES) {
  if {[llength [tee -q -s result.string select -list-mod =$module]] > 0} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------
# Every register of the RTL stays a flop of its own. Without keep,
# opt_merge joins registers with equal inputs (each unit's local reset
# stage rst_q samples the same reset) and opt_clean drops unread ones;
# sign-off's rtl check then found 570 RTL registers without a partner
# and, through them, 14,759 registers whose next states it could not
# match (run r09).
yosys proc
setattr -set keep 1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe
synth -top $top -flatten -booth -noabc -extra-map $::env(ADDER_MAP)

# Plain opt, not opt -purge: only without purge does opt_clean keep the
# net that a register drives as its name, where -purge keeps the first
# alias by name order, often a parent's port wire.
opt

# Flops take the name of the register bit they drive
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) {*}$lib_args {*}$dont_use_args
opt_clean -purge

foreach module $::env(KEEP_MODULES) {
  if {[llength [tee -q -s result.string select -list-mod =$module]] > 0} {
    yosys rename -wire -suffix _cell $module/t:*
    setattr -mod -unset keep_hierarchy $module
  }
}
flatten
splitnets
opt_clean -purge

hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
opt_clean -purge

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------
tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat {*}$lib_args

proc count {args} {
  return [llength [tee -q -s result.string select -list {*}$args]]
}
set top_sel  $::env(DESIGN)
set cells    [count "$top_sel/t:*_ASAP7_75t_*"]
set buffers  [count "$top_sel/t:BUF*_ASAP7_75t_*"]
set flops    [count $top_sel/t:DFF*_ASAP7_75t_* $top_sel/t:SDF*_ASAP7_75t_*]
set async    [count "$top_sel/t:DFFASR*_ASAP7_75t_*"]
set slvt     [count "$top_sel/t:*_ASAP7_75t_SL"]
set lvt      [count "$top_sel/t:*_ASAP7_75t_L"]
set rvt      [count "$top_sel/t:*_ASAP7_75t_R"]
set macros   [count $top_sel/t:fakeram* $top_sel/t:csi_pll]

set summary [open $reports/synth_summary.txt w]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %d" cells_without_buffers [expr {$cells - $buffers}]]
puts $summary [format "%-24s %d" buffers $buffers]
puts $summary [format "%-24s %d" flops $flops]
puts $summary [format "%-24s %d" async_flops $async]
puts $summary [format "%-24s %d" lvt_cells $lvt]
puts $summary [format "%-24s %d" rvt_cells $rvt]
puts $summary [format "%-24s %d" slvt_cells $slvt]
puts $summary [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-24s %d" macros $macros]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
