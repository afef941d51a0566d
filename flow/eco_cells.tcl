# ==================================================================
# eco_cells.tcl
# Cell snapshots and rerouting of changed cells' nets
# ==================================================================

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc write_snapshot {cells file} {
  set out [open $file w]
  dict for {name state} $cells {
    puts $out [list $name {*}$state]
  }
  close $out
}

proc read_snapshot {file} {
  set cells [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $cells
}

# Cells that keep their master, place and orientation keep their wires.
# Every net of a new, resized or moved cell loses its wires, so that
# detailed routing draws it again along its new guide.
proc unroute_changed {before} {
  set changed 0
  set nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] == $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
  }
  puts "eco: $changed cells new, resized or moved, $nets nets to route again"
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Every port that switches gets a buffer of its own: an input drives
# only buffers or inverters, an output is driven by one. Clock inputs
# (their buffering is the clock tree's) and constant outputs (driven
# by a tie cell) are left as they are.
proc is_buffer_master {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The point of a placement row nearest to (x, y) in database units, in
# um. Where memories stand along an edge, the pins above them lie 30 um
# and more from any row, beyond the detailed placer's search (run r11:
# DPL-0036 on the buffer of apb_prdata[13], placed at its pin).
proc nearest_row_point {x y} {
  set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set best {}
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    }
  }
  if {$best_distance < 0} {
    error "eco: the block has no placement rows"
  }
  return $best
}

proc buffer_ports_without_buffer {cell skip} {
  set block [ord::get_db_block]
  set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster $cell] == "NULL"} {
    error "eco: no cell $cell"
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $skip $name] >= 0} {
      continue
    }
    set needs 0
    if {[$bterm getIoType] == "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer_master [[$iterm getInst] getMaster]]} {
          set needs 1
        }
      }
    } elseif {[$bterm getIoType] == "OUTPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          # Only a buffer counts at an output: an inverter from synthesis
          # that drives a port stands wherever its logic is, and two such
          # (apb_prdata[10] and [14], about 200 um from their pins) broke
          # the slew limit at SS in run r10.
          set master [[$iterm getInst] getMaster]
          if {![string match "BUF*" [$master getName]] && ![string match "TIE*" [$master getName]]} {
            set needs 1
          }
        }
      }
    }
    if {!$needs} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2}]]
    set tag [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name port_buffer_$tag -net_name port_buffer_net_$tag
    lappend buffered $name
  }
  puts "eco: [llength $buffered] ports buffered: [lrange $buffered 0 9][expr {[llength $buffered] > 10 ? " ..." : ""}]"
  return $buffered
}

# ------------------------------------------------------------------
# Slew on the extracted wires
# ------------------------------------------------------------------
# The smallest default_max_transition of the slow corner's cell Liberty
# files, in ps: 320 ps in all but the SIMPLE files, which give 4000 ps
# (run r19's first try of this step stopped when it required one value)
proc liberty_max_transition {} {
  set values {}
  foreach file $::env(SS_CELL_LIBS) {
    set text [exec zcat -f $file | grep -E {^\s*(time_unit|default_max_transition)\s*:}]
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "eco: $file gives no time unit of 1ps"
    }
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
      error "eco: $file gives no default_max_transition"
    }
    lappend values $value
  }
  set values [lsort -unique -real $values]
  puts "eco: the cell libraries' default_max_transition: [join $values {, }] ps; the smallest is taken"
  return [lindex $values 0]
}

# repair_design here sees no estimated parasitics (EST-0027) and judges
# slew on the pins' loads alone, so a long routed net near the limit
# passes it, and the detailed routing after the ECO, which routes the
# whole block again, can take it over: in run r17 net5673 (50 loads)
# read 304.8 ps at eco start and 323.3 ps at FF after that routing,
# against 320 ps (runs/r17_trunk_rows.rst, section 3). Every signal net
# with a load pin within margin percent of its Liberty slew limit on the
# extracted wires therefore gets a buffer for the half of its loads
# farthest from the driver, at their centre, or halfway to its one load.
proc split_slow_nets {cell margin} {
  set block [ord::get_db_block]
  set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster $cell] == "NULL"} {
    error "eco: no cell $cell"
  }
  set report [file join $::env(REPORT_DIR) 8_eco_slew_margin.txt]
  # The cells' smallest Liberty limit (320 ps), judged at standard-cell
  # pins only. Run r18 took sta::max_slew_check_limit, the limit of the
  # block's worst slew check, which was a cell's 320 ps there; in run r19
  # the worst check was the PLL's own 25 ps on ref_clk (a macro pin that
  # check-clocks judges), and the step took 333,276 pins as near a 25 ps
  # limit (runs/r19_tree_fanout.rst, section 5).
  set limit [liberty_max_transition]
  set bound [expr {(1.0 - $margin / 100.0) * $limit}]
  set out [open $report w]
  set nets [dict create]
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $bound} {
      set sta_net [get_nets -of_objects $pin]
      dict set nets [get_full_name $sta_net] $sta_net
      puts $out [format "%-50s %8.1f, bound %.1f, limit %.1f" [get_full_name $pin] $slew $bound $limit]
    }
  }
  close $out
  if {$pins == 0} {
    error "eco: no input pins to judge for slew"
  }
  set split 0
  set skipped {}
  foreach name [dict keys $nets] {
    # The net is taken from its timing object: a name such as Yosys's
    # u_rank.pivots$func$rtl/csi_rank.v:396$672.$result[1] is escaped
    # otherwise in the database, and run r19 stopped on it
    set net [sta::sta_to_db_net [dict get $nets $name]]
    if {$net == "NULL" || $net == ""} {
      error "eco: no net $name in the database"
    }
    if {[$net getSigType] == "CLOCK" || [$net isSpecial]} {
      lappend skipped $name
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver == "" || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    if {[llength $ranked] == 1} {
      # A single load takes a buffer halfway along the net
      set far $ranked
      lassign [lindex $ranked 0] distance iterm x y
      set location [nearest_row_point [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]
    } else {
      set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
      set sx 0.0
      set sy 0.0
      foreach entry $far {
        set sx [expr {$sx + [lindex $entry 2]}]
        set sy [expr {$sy + [lindex $entry 3]}]
      }
      set location [nearest_row_point [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]]
    }
    set pins [lmap entry $far {
      set iterm [lindex $entry 1]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set tag [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $cell -net [dict get $nets $name] -load_pins $pins -location $location \
      -buffer_name slew_split_$tag -net_name slew_split_net_$tag
    incr split
  }
  puts "eco: [dict size $nets] nets within $margin% of a slew limit on the extracted wires, $split split, clock nets left to the tree: [join $skipped {, }] (report $report)"
  return $split
}

# ------------------------------------------------------------------
# Legalizing new cells only
# ------------------------------------------------------------------
# Cells that are as they were in the snapshot are locked while the
# detailed placer legalizes, so that only new and resized cells move
# and the wires of every other cell stay where they are.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] != "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for legalization"
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
