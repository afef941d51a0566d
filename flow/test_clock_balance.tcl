# ==================================================================
# test_clock_balance.tcl
# Delay on the APB clock multiplexer's test input
# ==================================================================

# In shift mode test_clk reaches the core registers through the core
# multiplexer, the trunk and the core tree, and the APB registers through
# the APB multiplexer and its much smaller tree, so the APB registers
# clock hundreds of ps earlier and every path from them into the core
# misses hold in that mode. A chain of delay cells between test_clk and
# the APB multiplexer's test input (clk1, pin B1 of its and-or cell)
# delays the APB tree in test mode only: in the functional mode the
# multiplexer selects apb_clk and the chain drives nothing that is timed.

# Flip-flop clock pins below a clock net, through buffers, inverters and
# clock gates. Macros and the multiplexers' other trees are not entered.
proc clock_sinks_below {net} {
  set sinks {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      # A register's clock pin ends the walk; a clock gate passes it on
      if {[[$iterm getMTerm] getName] == "CLK" && ![string match "ICG*" [$master getName]]} {
        lappend sinks "[$inst getName]/CLK"
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend stack [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# The earliest and latest clock arrival over the sinks. With the slow
# and the fast corner loaded, the late arrival is the slow corner's and
# the early one the fast corner's.
proc arrival_window {pin_names side} {
  set low ""
  set high ""
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    if {$low == "" || $value < $low} {
      set low $value
    }
    if {$high == "" || $value > $high} {
      set high $value
    }
  }
  if {$low == ""} {
    error "test_clock_balance: no $side clock arrival at any of [llength $pin_names] sinks"
  }
  return [list $low $high]
}

# How far the middle of the APB tree's arrivals lies from the middle of
# the core tree's, at the slow corner (late arrivals) and the fast
# corner (early arrivals), each APB arrival taken allowance ps later
# (a dict by side): the larger distance of the two corners, and whether
# the APB tree is early or late at that corner.
proc apb_offset {core_windows apb_sinks allowance} {
  set worst ""
  foreach side {max min} {
    lassign [dict get $core_windows $side] core_low core_high
    lassign [arrival_window $apb_sinks $side] apb_low apb_high
    set offset [expr {($apb_low + $apb_high) / 2.0 + [dict get $allowance $side] - ($core_low + $core_high) / 2.0}]
    if {$worst == "" || abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_way [expr {$offset < 0 ? "early" : "late"}]
    }
  }
  return [list $worst $worst_way]
}

# The spread of the core and APB trees' arrivals together at each
# corner, the APB arrivals taken allowance ps later: what check-clocks
# reads as shift skew once the chain is routed
proc shift_spreads {core_windows apb_sinks allowance} {
  set spreads {}
  foreach side {max min} {
    lassign [dict get $core_windows $side] core_low core_high
    lassign [arrival_window $apb_sinks $side] apb_low apb_high
    set shift [dict get $allowance $side]
    lappend spreads [expr {max($core_high, $apb_high + $shift) - min($core_low, $apb_low + $shift)}]
  }
  return $spreads
}

# Balance the APB tree to the core tree in the mode now loaded (shift),
# with a chain of delay cells between test_clk and the APB multiplexer's
# test input. Run r13 balanced the APB tree's mean arrival to the core
# tree's at the slow corner alone, with RVT delay cells: at the fast
# corner those shrink to about half (HB4xp67: 0.51 of their slow delay),
# and the wire-laden core tree only to about 0.75, so the APB registers
# clocked 92.1 ps before the latest core register there (design review
# DR-18). The chain is therefore sized on both corners.
#
# Runs r14 to r18 kept a cell while it lowered the APB window's overshoot
# of the core window. Once inside, that measure falls as the APB window
# nears either end, and in run r18 it left the APB tree at the core
# tree's late end at the slow corner (APB 377.7 to 394.9 ps, core 322.7
# to 392.7 ps on the flow's extraction), where the routed chain then
# clocked it 21 ps later still and check-clocks read 92.2 ps of shift
# skew (runs/r19_tree_fanout.rst, section 3). A cell is now kept while it
# brings the middle of the APB window nearer the middle of the core
# window at the worse corner (apb_offset), with each APB arrival taken
# the corner's allowance later for the chain's wires (a list of the
# slow and the fast corner's, in ps; zero where the chain's nets are
# estimated with the rest), and, for all but the shortest type, leaves
# the APB tree early there, so that the short cells finish the balance;
# else it is taken out again, and the next, shorter type is tried. cells
# lists the delay cells, longest first; at most max_cells are added in
# all.
proc balance_test_clock {core_mux apb_mux cells max_cells {allowance {0 0}}} {
  set block [ord::get_db_block]
  set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach name [list $core_mux $apb_mux] {
    if {[$block findInst $name] == "NULL"} {
      error "test_clock_balance: no instance $name"
    }
  }
  if {[llength $cells] == 0} {
    error "test_clock_balance: no delay cells"
  }
  if {[llength $allowance] != 2} {
    error "test_clock_balance: allowance '$allowance' is not a slow and a fast figure"
  }
  set allowance [dict create max [lindex $allowance 0] min [lindex $allowance 1]]
  set core_inst [$block findInst $core_mux]
  set apb_inst  [$block findInst $apb_mux]
  set core_sinks [clock_sinks_below [[$core_inst findITerm Y] getNet]]
  set apb_sinks  [clock_sinks_below [[$apb_inst findITerm Y] getNet]]
  set core_windows [dict create]
  foreach side {max min} {
    dict set core_windows $side [arrival_window $core_sinks $side]
  }
  lassign [apb_offset $core_windows $apb_sinks $allowance] offset way
  puts [format "test_clock_balance: core tree %d flops, %.1f to %.1f ps late (slow), %.1f to %.1f ps early (fast); APB tree %d flops; allowance %.1f ps (slow), %.1f ps (fast); offset %.1f ps, %s" \
    [llength $core_sinks] {*}[dict get $core_windows max] {*}[dict get $core_windows min] [llength $apb_sinks] \
    [dict get $allowance max] [dict get $allowance min] $offset $way]

  set test_pin  [get_pins $apb_mux/B1]
  lassign [$apb_inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added 0
  set used {}
  set last [lindex $cells end]
  foreach delay_cell $cells {
    if {[[ord::get_db] findMaster $delay_cell] == "NULL"} {
      error "test_clock_balance: no cell $delay_cell"
    }
    set of_type 0
    while {$added < $max_cells} {
      set driver_net [get_nets -of_objects $test_pin]
      insert_buffer -buffer_cell $delay_cell -load_pins [list $test_pin] -location $location \
        -buffer_name test_clk_apb_delay_$added -net_name test_clk_apb_delay_net_$added
      lassign [apb_offset $core_windows $apb_sinks $allowance] now now_way
      if {$now >= $offset || ($delay_cell != $last && $now_way == "late")} {
        # No gain: the cell is taken out and B1 joined to its input again.
        # insert_buffer appends a number to the names of the cell and the
        # net, so both are taken from the pin.
        set new_net [[$apb_inst findITerm B1] getNet]
        set new_cell ""
        foreach iterm [$new_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set new_cell [[$iterm getInst] getName]
          }
        }
        if {![string match test_clk_apb_delay_* $new_cell]} {
          error "test_clock_balance: $apb_mux/B1 is not driven by a delay cell, but by '$new_cell'"
        }
        disconnect_pin [$new_net getName] $test_pin
        delete_instance $new_cell
        delete_net [$new_net getName]
        connect_pin [get_full_name $driver_net] $test_pin
        if {[$block findInst $new_cell] != "NULL" || [[[$apb_inst findITerm B1] getNet] getName] != [get_full_name $driver_net]} {
          error "test_clock_balance: $new_cell not taken out before $apb_mux/B1"
        }
        break
      }
      set offset $now
      set way $now_way
      incr added
      incr of_type
    }
    lappend used $delay_cell $of_type
  }
  if {$added == $max_cells} {
    puts "test_clock_balance: stopped at the limit of $max_cells cells"
  }
  foreach side {max min} corner {slow fast} {
    lassign [arrival_window $apb_sinks $side] low high
    puts [format "test_clock_balance: APB tree %.1f to %.1f ps at the %s corner" $low $high $corner]
  }
  puts [format "test_clock_balance: %s, offset %.1f ps, %s; with the allowance, the trees together spread %.1f ps (slow) and %.1f ps (fast)" \
    $used $offset $way {*}[shift_spreads $core_windows $apb_sinks $allowance]]
  return $added
}
