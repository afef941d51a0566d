# ==================================================================
# grt.tcl
# Global routing and repair on its parasitics
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage_corners $::env(BUILD_DIR)/6_cts.odb
set_kit_rc
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable
memory_margins

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)

# A few edges beside the TRS memories' pin rows stay over capacity, and
# further rounds there cost minutes each, so the detailed router takes
# them.
global_route \
  -congestion_iterations $::env(GRT_ITERATIONS) \
  -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/7_congestion.rpt \
  -verbose

# ------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_utilization 70
}
# Hold repair on global-route estimates moves one buffer a minute here,
# so hold waits for the extracted wires of the ECO stage.
if {$::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 70
}
detailed_placement
check_placement

# Cells that moved need their routes again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/7_congestion_final.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Trunk guides
# ------------------------------------------------------------------
# The global router takes a layer range for all clock nets only, so the
# guides of the trunk and the upper tree levels (UPPER_CLOCK_NETS) are
# redrawn here: each run from the driver along M6 and across on M7, with
# M1 to M7 in the gcells of its pins. The detailed router stays inside
# them, and M6 carries the clock stage's non-default rules.
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set gcells  [$block getGCellGrid]
set grid_x  [$gcells getGridX]
set grid_y  [$gcells getGridY]
set die     [$block getDieArea]
set stack   [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]

proc gcell_index {edges value} {
  return [expr {max(0, [lsearch -sorted -integer -bisect $edges $value])}]
}

proc gcell_box {column0 column1 row0 row1} {
  set x0 [lindex $::grid_x [expr {min($column0, $column1)}]]
  set y0 [lindex $::grid_y [expr {min($row0, $row1)}]]
  set x1 [lindex $::grid_x [expr {max($column0, $column1) + 1}]]
  set y1 [lindex $::grid_y [expr {max($row0, $row1) + 1}]]
  if {$x1 == ""} { set x1 [$::die xMax] }
  if {$y1 == ""} { set y1 [$::die yMax] }
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

proc pin_gcell {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [gcell_index $::grid_x $x] [gcell_index $::grid_y $y]]
}

# Whether a name matches any of a list of glob patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The nets that match any of the patterns, each with its guides removed
proc nets_to_guide {patterns} {
  set nets {}
  foreach net [$::block getNets] {
    if {[matches_any [$net getName] $patterns]} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      lappend nets $net
    }
  }
  return $nets
}

set trunk_guides 0
set upper_nets [nets_to_guide $::env(UPPER_CLOCK_NETS)]
foreach net $upper_nets {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_gcell $iterm]
      set rail [[[$iterm getInst] getBBox] yMin]
    } else {
      lappend loads [pin_gcell $iterm]
    }
  }
  # A trunk net's M6 run lies on its driver's lower rail, whose stacks
  # the grid moves aside along the run (pdn.tcl): its guide takes the
  # gcell rows within 0.2 um of that rail, which can be a gcell edge.
  lassign $driver column0 row0
  set m6_rows [list $row0 $row0]
  if {[string match core_clk_trunk_* [$net getName]]} {
    set reach [expr {round(0.2 * [$tech getDbUnitsPerMicron])}]
    set m6_rows [list [gcell_index $grid_y [expr {$rail - $reach}]] [gcell_index $grid_y [expr {$rail + $reach}]]]
  }
  set boxes {}
  foreach cell [concat [list $driver] $loads] {
    lassign $cell column row
    foreach layer $stack {
      lappend boxes [list $layer [gcell_box $column $column $row $row]]
    }
  }
  foreach load $loads {
    lassign $load column1 row1
    lappend boxes [list [$tech findLayer M6] [gcell_box $column0 $column1 {*}$m6_rows]]
    lappend boxes [list [$tech findLayer M7] [gcell_box $column1 $column1 $row0 $row1]]
  }
  foreach entry $boxes {
    lassign $entry layer box
    odb::dbGuide_create $net $layer $layer $box 0
    incr trunk_guides
  }
}
puts "grt: $trunk_guides guides on [llength $upper_nets] upper clock nets"

source $::env(FLOW_DIR)/stage_report.tcl
stage_report 7_grt

write_db $::env(BUILD_DIR)/7_grt.odb
