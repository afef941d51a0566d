# ==================================================================
# scan_hold.tcl
# Delay cells ahead of scan inputs short on hold
# ==================================================================

# Scan inputs are fed straight from a neighbour's output, so their
# hold misses equal the clock skew between the two flops. A chain of
# hold cells in front of each such input mends them far faster than
# the general repair, and costs nothing in either mode's setup: the
# shift path has the test clock's period, and the functional mode
# holds scan_en low.
proc fix_scan_hold {cell cell_delay_ps small_cell small_delay_ps margin_ps {pins ""}} {
  set block [ord::get_db_block]
  set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach name [list $cell $small_cell] {
    if {[[ord::get_db] findMaster $name] == "NULL"} {
      error "scan_hold: no cell $name"
    }
  }
  set misses {}
  if {$pins == ""} {
    set pins [get_pins -hierarchical */SI]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack == "INF" || $slack == ""} {
      continue
    }
    set slack_ps [expr {double($slack)}]
    if {$slack_ps < $margin_ps} {
      lappend misses [list $pin $slack_ps]
    }
  }
  set inserted 0
  foreach miss $misses {
    lassign $miss pin slack_ps
    set need  [expr {$margin_ps - $slack_ps}]
    set count [expr {int(floor($need / $cell_delay_ps))}]
    set cells [lrepeat $count $cell]
    if {$need - $count * $cell_delay_ps > $small_delay_ps} {
      lappend cells $cell
    } elseif {$need - $count * $cell_delay_ps > 0} {
      lappend cells $small_cell
    }
    set inst  [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    foreach delay_cell $cells {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_hold_$inserted -net_name scan_hold_net_$inserted
      incr inserted
    }
  }
  puts "scan_hold: [llength $misses] scan inputs below $margin_ps ps, $inserted hold cells inserted"
}

# The scan inputs of the flops that scan_in ports feed. Their hold
# check counts from the test clock's mean arrival (the shift SDC's input
# delay), so a first flop on a tree that arrives late after extraction
# misses hold by the difference: run r09 missed by 72 ps at SS at every
# chain that starts on the APB tree. These pins cost nothing in setup
# (4 ns of input delay in a 10 ns shift cycle), so they take a wider
# margin.
proc scan_in_pins {ports} {
  set pins {}
  foreach pin [get_pins -quiet [get_fanout -from [get_ports $ports] -endpoints_only -flat]] {
    if {[get_property $pin lib_pin_name] == "SI"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "scan_hold: no scan input found behind $ports"
  }
  return $pins
}
