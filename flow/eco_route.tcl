# ==================================================================
# eco_route.tcl
# Detailed routing of the nets that the ECO changed
# ==================================================================

# Nets whose cells the ECO added, resized or moved have lost their
# wires and carry new guides; every other net keeps its wires. The
# router reads the database alone, as in route.tcl: in the repair
# session, with both corners' libraries and parasitics loaded, it
# reached 60 GB and stalled on swap.
# ECO_STEP names the step: 8_eco_clock (the clock ECO's splits,
# eco_clock.tcl) or 8_eco (the shift-mode and timing ECO); the step
# reads its placed database and writes its routed one.
source $::env(FLOW_DIR)/common.tcl
set step $::env(ECO_STEP)
if {$step ni {8_eco_clock 8_eco}} {
  error "eco_route: ECO_STEP is '$step', 8_eco_clock or 8_eco required"
}
load_stage $::env(BUILD_DIR)/${step}_placed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The routed database keeps the global route's guides of every net, and
# the router routes each net that has guides again, beside its old
# wires: run r08's first attempt reached 2.4 million markers at 30% of
# the first pass. So only the nets without wires keep their guides.
set block [ord::get_db_block]

# A pin beside a new or moved cell can lose every access point to the
# old wires around it, and the router then stops (DRT-1231) on a net the
# ECO never touched. So the nets of every cell within NEIGHBOUR_SPAN of
# a cell whose net lost its wires lose theirs too.
proc cell_rows {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  return $rows
}

# ECO_ROUTE = all removes the wires of every signal net and keeps every
# net's guides, so the router draws the whole block again along the
# global route. Runs r08 and r09 routed only the changed nets beside
# the old wires and stalled at over a million markers, which this mode
# avoids at the cost of a full detailed routing. The likely cause, found
# in run r11 and not yet tried in that mode: eco_shift.tcl and eco.tcl
# write their databases from sessions that extracted the routed wires,
# and extraction rewrites every wire without the router's patches
# (293,663 RECT patches before, none after), so each kept wire comes
# here with its patches gone.
if {$::env(ECO_ROUTE) == "all"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_route: [$net getName] has pins and no guides"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco_route: wires of all $removed routed nets removed, guides kept"
} else {
  set span [expr {round($::env(NEIGHBOUR_SPAN) * [$block getDbUnitsPerMicron])}]
  set rows [cell_rows $block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] != "NULL" || [llength [$net getGuides]] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend changed [$iterm getInst]
    }
  }
  set neighbour_nets 0
  foreach inst [lsort -unique $changed] {
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry cell_x cell
      if {abs($cell_x - $x) > $span} {
        continue
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr neighbour_nets
        }
      }
    }
  }
  puts "eco_route: $neighbour_nets nets of neighbouring cells to route again along their old guides"

  set kept 0
  set to_route 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      $net clearGuides
      incr kept
    } elseif {[llength [$net getGuides]] > 0} {
      incr to_route
    }
  }
  puts "eco_route: $kept nets keep their wires, $to_route nets to route"
}

detailed_route \
  -output_drc $::env(REPORT_DIR)/${step}_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -drc_report_iter_step 8 \
  -verbose 1
check_antennas

write_db $::env(BUILD_DIR)/${step}.odb
