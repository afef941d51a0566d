# ==================================================================
# check_model.tcl
# Liberty model against the flat block at its ports
# ==================================================================

proc fail_run {message} {
  puts "FAIL $message"
  puts "check-model: could not run"
  exit 1
}

foreach name {STEP CORNER FLAT_TIMING} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail_run "$name is not set"
  }
}

# Ports with a budget against core_clk or apb_clk. The resets have a
# bound instead, and the test and scan ports are held constant in
# functional mode.
set port_groups {
  core {re_tvalid re_tdata[*] re_tuser[*] re_tlast res_tready re_tready res_tvalid res_tdata[*] res_tlast}
  apb  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}
}

proc timed {slack} {
  if {$slack == "" || abs($slack) >= 1e20} {
    return none
  }
  return [format %.3f $slack]
}

# ------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------
proc flat_step {} {
  source $::env(FLOW_DIR)/common.tcl
  if {![file isfile $::env(CHECK_DB)]} {
    fail_run "database '$::env(CHECK_DB)' not found"
  }
  read_db $::env(CHECK_DB)
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  set_kit_rc

  # The model's ports carry the SDC's load
  set in [open $::env(VIEWS_SDC)]
  set text [read $in]
  close $in
  if {![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $text -> ::load]} {
    fail_run "no set_load on all outputs in $::env(VIEWS_SDC)"
  }

  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  if {$::env(PARASITICS) == "placement"} {
    puts "check-model: parasitics estimated from placement, for trials only"
    estimate_parasitics -placement
  } else {
    read_spef $::env(PARASITICS)
  }

  # The model holds no derates and no uncertainty, so both are taken
  # out here and the top applies its own to the model.
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]

  set clock_pin   [sta::get_port_pin [get_ports core_clk_out]]
  set forward_max [get_property $clock_pin arrival_max_rise]
  set forward_min [get_property $clock_pin arrival_min_rise]
  if {$forward_max == "" || $forward_min == ""} {
    fail_run "no core_clk arrival at core_clk_out"
  }

  # Times relative to each group's edge in the model: core_clk_out for
  # the streams and apb_pclk for APB. A launch outside counts from the
  # latest edge at core_clk_out for setup and the earliest for hold, a
  # capture outside the other way round.
  file delete $::env(FLAT_TIMING)
  set out [open $::env(FLAT_TIMING).part w]
  puts $out [format "%-6s %-10s %s" clock core_clk [get_property [get_clocks core_clk] period]]
  puts $out [format "%-6s %-10s %s" clock apb_clk  [get_property [get_clocks apb_clk] period]]
  foreach {group patterns} $::port_groups {
    if {$group == "core"} {
      set late  $forward_max
      set early $forward_min
    } else {
      set late  0.0
      set early 0.0
    }
    foreach port [get_ports $patterns] {
      set pin  [sta::get_port_pin $port]
      set name [get_full_name $port]
      set slack_max [get_property $pin slack_max]
      set slack_min [get_property $pin slack_min]
      if {[get_property $port direction] == "input"} {
        # An input that reaches no cell (apb_paddr[1:0]) has a slack
        # from its input delay alone, and no arc in the model
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net == "NULL" || [llength [$net getITerms]] == 0} {
          puts $out [format "%-6s %-24s %-5s %10s %10s %10s %10s" input $name $group none none none none]
          continue
        }
        set arrival_max [get_property $pin arrival_max_rise]
        set arrival_min [get_property $pin arrival_min_rise]
        if {$arrival_max == "" || $arrival_min == ""} {
          fail_run "$name has no input delay"
        }
        puts $out [format "%-6s %-24s %-5s %10.3f %10.3f %10s %10s" input $name $group \
          [expr {$arrival_max - $late}] [expr {$arrival_min - $early}] [timed $slack_max] [timed $slack_min]]
      } else {
        set worst_max {}
        set worst_min {}
        foreach rf {rise fall} {
          set arrival_max [get_property $pin arrival_max_$rf]
          set arrival_min [get_property $pin arrival_min_$rf]
          set rf_slack_max [get_property $pin slack_max_$rf]
          set rf_slack_min [get_property $pin slack_min_$rf]
          if {$arrival_max != "" && $rf_slack_max != "" && abs($rf_slack_max) < 1e20} {
            lappend worst_max [expr {$arrival_max + $rf_slack_max}]
          }
          if {$arrival_min != "" && $rf_slack_min != "" && abs($rf_slack_min) < 1e20} {
            lappend worst_min [expr {$arrival_min - $rf_slack_min}]
          }
        }
        # An output with no path in either view
        if {[llength $worst_max] == 0 || [llength $worst_min] == 0} {
          puts $out [format "%-6s %-24s %-5s %10s %10s %10s %10s" output $name $group \
            none none [timed $slack_max] [timed $slack_min]]
          continue
        }
        puts $out [format "%-6s %-24s %-5s %10.3f %10.3f %10s %10s" output $name $group \
          [expr {[tcl::mathfunc::min {*}$worst_max] - $early}] [expr {[tcl::mathfunc::max {*}$worst_min] - $late}] \
          [timed $slack_max] [timed $slack_min]]
      }
    }
  }
  puts $out [format "%-6s %s" load $::load]
  close $out
  file rename -force $::env(FLAT_TIMING).part $::env(FLAT_TIMING)
  puts [format "check-model: %s flat times written, core_clk_out %.2f to %.2f ps after the PLL pin" \
    $::env(CORNER) $forward_min $forward_max]
}

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------
proc model_step {} {
  if {![file isfile $::env(MODEL)]} {
    fail_run "model '$::env(MODEL)' not found"
  }
  if {![file isfile $::env(FLAT_TIMING)]} {
    fail_run "flat times '$::env(FLAT_TIMING)' not found"
  }
  set ports {}
  set in [open $::env(FLAT_TIMING)]
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      clock   { dict set periods [lindex $fields 1] [lindex $fields 2] }
      input   -
      output  { lappend ports $fields }
      load    { set load [lindex $fields 1] }
      default { fail_run "line not understood in $::env(FLAT_TIMING): $line" }
    }
  }
  close $in
  if {[llength $ports] == 0 || ![info exists load]} {
    fail_run "no ports in $::env(FLAT_TIMING)"
  }

  # Wrapper with one instance of the model, its buses as in the model
  foreach {side file} [list max $::env(MODEL) min [file rootname $::env(MODEL)]_min.lib] {
    if {![file isfile $file]} {
      fail_run "model '$file' not found"
    }
    read_liberty -$side $file
  }
  set cell [lindex [get_lib_cells */*] 0]
  set cell_name [get_name $cell]
  set buses {}
  foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } elseif {![regexp {\[} $name]} {
      dict set buses $name {}
    }
  }
  set wrapper [file rootname $::env(FLAT_TIMING)]_wrapper.v
  set out [open $wrapper w]
  set declarations {}
  set connections  {}
  dict for {base bits} $buses {
    set member [expr {[llength $bits] ? "${base}\[[lindex $bits 0]\]" : $base}]
    set lib_port [lindex [get_lib_pins $cell_name/$member] 0]
    set direction [expr {[get_property $lib_port direction] == "input" ? "input" : "output"}]
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    } else {
      lappend declarations "  $direction $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  puts $out "module model_top ([join [dict keys $buses] {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $cell_name u_block (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design model_top

  create_clock -name core_clk -period [dict get $periods core_clk] [get_pins u_block/core_clk_out]
  create_clock -name apb_clk  -period [dict get $periods apb_clk]  [get_ports apb_pclk]

  # The model holds the APB tree as clock tree path arcs on apb_pclk,
  # which count only on a propagated clock
  set_propagated_clock [all_clocks]
  set_load $load [all_outputs]
  foreach entry $ports {
    lassign $entry direction name group time_max time_min
    set clock [expr {$group == "core" ? "core_clk" : "apb_clk"}]
    set period [dict get $periods $clock]
    if {$time_max == "none"} {
      continue
    }
    if {$direction == "input"} {
      set_input_delay -clock $clock -max $time_max [get_ports $name]
      set_input_delay -clock $clock -min $time_min [get_ports $name]
    } else {
      set_output_delay -clock $clock -max [expr {$period - $time_max}] [get_ports $name]
      set_output_delay -clock $clock -min [expr {-$time_min}] [get_ports $name]
    }
  }

  # Largest slack difference for each arc type
  set kinds {input_setup input_hold output_max output_min}
  foreach kind $kinds {
    dict set worst $kind 0.0
    dict set where $kind ""
  }
  set compared 0
  set table [open [file rootname $::env(FLAT_TIMING)]_compare.txt w]
  puts $table [format "%-24s %-12s %10s %10s" port kind flat_ps model_ps]
  foreach entry $ports {
    lassign $entry direction name group time_max time_min flat_max flat_min
    set pin [sta::get_port_pin [get_ports $name]]
    set model_max [timed [get_property $pin slack_max]]
    set model_min [timed [get_property $pin slack_min]]
    if {$direction == "input"} {
      set pairs [list input_setup $flat_max $model_max input_hold $flat_min $model_min]
    } else {
      set pairs [list output_max $flat_max $model_max output_min $flat_min $model_min]
    }
    foreach {kind flat model} $pairs {
      puts $table [format "%-24s %-12s %10s %10s" $name $kind $flat $model]
      set flat_timed  [expr {$flat != "none"}]
      set model_timed [expr {$model != "none"}]
      if {$flat_timed != $model_timed} {
        puts "FAIL $kind $name timed in one view only (flat '$flat', model '$model')"
        dict set worst $kind 1e30
        dict set where $kind $name
        continue
      }
      if {!$flat_timed} {
        continue
      }
      incr compared
      set difference [expr {abs($model - $flat)}]
      if {$difference > [dict get $worst $kind]} {
        dict set worst $kind $difference
        dict set where $kind "$name (flat [format %.1f $flat], model [format %.1f $model] ps)"
      }
    }
  }
  close $table
  if {$compared == 0} {
    fail_run "no port timed in either view"
  }

  set tolerance $::env(MODEL_TOLERANCE_PS)
  set failed 0
  puts [format "check-model: %s, %d slacks compared, tolerance %.1f ps" $::env(CORNER) $compared $tolerance]
  foreach kind $kinds {
    set difference [dict get $worst $kind]
    set verdict [expr {$difference > $tolerance ? "FAIL" : "PASS"}]
    if {$verdict == "FAIL"} {
      incr failed
    }
    puts [format "%s %-12s %8.1f ps  %s" $verdict $kind $difference [dict get $where $kind]]
  }
  if {$failed} {
    puts "check-model: $::env(CORNER) $failed arc types off by more than $tolerance ps"
    exit 1
  }
  puts "check-model: $::env(CORNER) all arc types within $tolerance ps"
  exit 0
}

switch $::env(STEP) {
  flat    { flat_step }
  model   { model_step }
  default { fail_run "STEP must be flat or model" }
}
