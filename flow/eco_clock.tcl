# ==================================================================
# eco_clock.tcl
# Clock tree ECO on the routed, extracted database: the first-level
# buffers toward the tap, and the slow last-level and leaf nets split
# ==================================================================
# The clock stage shapes the tree on estimated wires, which rank the
# latest branches wrongly by several picoseconds. On the routed and
# extracted layout of run r21 the latest registers hung under
# last-level buffers that drive 19 to 21 leaf drivers: their wires
# reach the far leaf drivers 9 to 15 ps after the buffer's output, with
# 45 to 60 ps of slew, and the leaf drivers (ICGx5) then take 37 to 42
# ps. Others hung under leaf drivers whose own wires reach their last
# register 6 to 10 ps after the output (runs/r22_clock_eco.rst,
# section 2).
#
# Each register clocked later than CLOCK_ECO_TARGET_PS at SS from the
# PLL pin (func; the late arrival over both loaded corners is the slow
# corner's) is traced to its leaf driver and to the last-level
# buffer above it. The buffer's net is split if the leaf driver's input
# comes more than CLOCK_ECO_NET_PS after the buffer's output: a clone
# of the buffer, on the same parent net, takes the half of its leaf
# drivers away from it (halved along the longer side at the median).
# Otherwise the leaf driver's own net is split in the same way if its
# register comes more than CLOCK_ECO_LEAF_PS after the leaf driver's
# output. A clone of a clock gate keeps the gate's enable and test
# enable, as the clock stage's clones do. Every leaf driver stays two
# buffers below the same third-level buffer, so no branch gains a stage.
# A net takes at most CLOCK_ECO_PARENT_LOADS clones as new loads; a
# register whose split would add more is left as it is, and listed.
#
# The new cells are legalized with every other cell locked, the changed
# nets get new guides, and eco_route.tcl then routes the whole block
# again along its guides before the shift-mode and timing ECO steps
# read it.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_cells.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_stage_corners $::env(BUILD_DIR)/8_route.odb
set_kit_rc
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set target   $::env(CLOCK_ECO_TARGET_PS)
set net_ps   $::env(CLOCK_ECO_NET_PS)
set leaf_ps  $::env(CLOCK_ECO_LEAF_PS)
set report   [open [file join $::env(REPORT_DIR) 8_eco_clock.txt] w]
proc say {text} {
  puts $text
  puts $::report $text
}

extract_routed $::env(BUILD_DIR)/8_eco_clock.spef
file delete $::env(BUILD_DIR)/8_eco_clock.spef

set clock  [get_clocks core_clk]
set source [lindex [get_property $clock sources] 0]
if {[llength $source] != 1} {
  error "eco_clock: core_clk has no single source pin"
}

# Late rising arrival from the clock's source, in ps
proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value - [get_property $::source arrival_max_rise]}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# A leaf driver: a clock gate or a leaf buffer of the clock stage. A
# last-level buffer: a tree buffer of the core tree's fourth level.
proc is_leaf_driver {inst} {
  return [expr {[string match "ICG*" [[$inst getMaster] getName]] || [regexp {^clk_core_leaf_[0-9]+$} [$inst getName]]}]
}
proc is_last_level {inst} {
  return [regexp {^clk_core(_[0-9]+){4}$} [$inst getName]]
}

# ------------------------------------------------------------------
# The late registers and what to split
# ------------------------------------------------------------------
set late_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
  set arrival [late $pin]
  if {$arrival != "" && $arrival > $target} {
    lappend late_pins [list $arrival $pin]
  }
}
set late_pins [lsort -real -decreasing -index 0 $late_pins]
say [format "eco_clock: %d register clock pins later than %.1f ps at SS, latest %.1f ps" \
  [llength $late_pins] $target [expr {[llength $late_pins] ? [lindex $late_pins 0 0] : 0}]]

set split_buffers [dict create]
set split_leaves  [dict create]
set left {}
# Clones added to each net above a split, at most CLOCK_ECO_PARENT_LOADS
set parent_loads $::env(CLOCK_ECO_PARENT_LOADS)
set added_loads [dict create]
proc added {net} {
  if {[dict exists $::added_loads $net]} {
    return [dict get $::added_loads $net]
  }
  return 0
}
foreach entry $late_pins {
  lassign $entry arrival pin
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_iterm [net_driver [$iterm getNet]]
  if {$leaf_iterm == "" || ![is_leaf_driver [$leaf_iterm getInst]]} {
    lappend left [get_full_name $pin]
    continue
  }
  set leaf [$leaf_iterm getInst]
  set leaf_in [clock_input $leaf]
  set buffer_iterm [net_driver [$leaf_in getNet]]
  if {$buffer_iterm == "" || ![is_last_level [$buffer_iterm getInst]]} {
    lappend left [get_full_name $pin]
    continue
  }
  set buffer [$buffer_iterm getInst]
  set net_delay  [expr {[late [sta_pin $leaf_in]] - [late [sta_pin $buffer_iterm]]}]
  set leaf_delay [expr {$arrival - [late [sta_pin $leaf_iterm]]}]
  if {[dict exists $split_buffers [$buffer getName]] || [dict exists $split_leaves [$leaf getName]]} {
    continue
  }
  set above [[[clock_input $buffer] getNet] getName]
  set below [[$leaf_in getNet] getName]
  if {$net_delay > $net_ps && [llength [[$buffer_iterm getNet] getITerms]] > 3 && [added $above] < $parent_loads} {
    dict set split_buffers [$buffer getName] [format "%.1f ps at %s, its net %.1f ps" $arrival [get_full_name $pin] $net_delay]
    dict incr added_loads $above
  } elseif {$leaf_delay > $leaf_ps && [llength [[$leaf_iterm getNet] getITerms]] > 3 && [added $below] < $parent_loads} {
    dict set split_leaves [$leaf getName] [format "%.1f ps at %s, its net %.1f ps" $arrival [get_full_name $pin] $leaf_delay]
    dict incr added_loads $below
  } else {
    lappend left [get_full_name $pin]
  }
}

# ------------------------------------------------------------------
# Splits
# ------------------------------------------------------------------
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $iterm $x $y]
    }
  }
  return $points
}

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 2}]] / double($count)}]
  return [list $x $y]
}

# The loads halved along the longer side at the median; the half whose
# centre lies nearer the driver first
proc halves {points driver} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set first  [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  if {abs($x1 - $dx) + abs($y1 - $dy) <= abs($x2 - $dx) + abs($y2 - $dy)} {
    return [list $first $second]
  }
  return [list $second $first]
}

proc split_driver {inst} {
  set out_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_iterm $iterm
    }
  }
  set net [$out_iterm getNet]
  lassign [halves [load_points $net] $inst] kept moved
  set name "[$inst getName]_eco"
  set net_name "[$net getName]_eco"
  if {[$::block findInst $name] != "NULL" || [$::block findNet $net_name] != "NULL"} {
    error "eco_clock: $name or $net_name exists already"
  }
  lassign [centre $moved] x y
  set master [$inst getMaster]
  lassign [nearest_row_point [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]] ux uy
  set clone [odb::dbInst_create $::block $master $name]
  $clone setLocation [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]
  $clone setOrient R0
  $clone setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set new_net [odb::dbNet_create $::block $net_name]
  $new_net setSigType CLOCK
  [$clone findITerm [[$out_iterm getMTerm] getName]] connect $new_net
  foreach point $moved {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  return [list $clone [llength $kept] [llength $moved]]
}

# ------------------------------------------------------------------
# First-level buffers toward the tap
# ------------------------------------------------------------------
# The clock stage puts each first-level buffer at the centre of its
# half's leaf drivers, and the trunk's fixed end lies 24 um west of the
# middle of the two: on r21's routed layout the tap net reached
# clk_core_1 15.6 ps after the last trunk stage's output and clk_core_0
# 9.3 ps after it (106 against 65 um). Each first-level buffer moves
# CLOCK_ECO_TOP_SHARE of the way from its place toward the last trunk
# stage, onto the column midway between the nearest VDD and VSS M9
# straps, where the clock stage puts its tree buffers for the supply
# drop. On r21's database the placement estimate put the latest register
# 9.2 ps earlier with a third of the way, 6.8 ps with a half, and 2.2 ps
# with clk_core_1 alone moved by 30 um (runs/r22_clock_eco.rst, section 2).
# The straps are found by the rule of the clock stage's m9_straps
# (cts.tcl), written again here: moving it to a shared file would change
# cts.tcl, whose content stamp would then build a new clock tree.
proc strap_columns {} {
  set width [expr {round($::env(STRAP_WIDTH) * $::dbu)}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] == "M9" && [$box getDX] == $width} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $net_name]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set columns {}
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    if {[lindex $left 1] != [lindex $right 1]} {
      lappend columns [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
    }
  }
  if {[llength $columns] == 0} {
    error "eco_clock: no column between a VDD and a VSS M9 strap"
  }
  return $columns
}

proc move_top_buffers {share} {
  set tap_net [$::block findNet core_clk_tap]
  if {$tap_net == "NULL"} {
    error "eco_clock: no net core_clk_tap"
  }
  set tap_driver [net_driver $tap_net]
  lassign [$tap_driver getAvgXY] found tap_x tap_y
  set columns [strap_columns]
  set moved 0
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set to_x [expr {$x + $share * ($tap_x - $x)}]
    set to_y [expr {$y + $share * ($tap_y - $y)}]
    set column [lindex $columns 0]
    foreach candidate $columns {
      if {abs($candidate - $to_x) < abs($column - $to_x)} {
        set column $candidate
      }
    }
    set half [expr {[[$inst getMaster] getWidth] / 2}]
    lassign [nearest_row_point [expr {$column - $half}] [expr {round($to_y)}]] ux uy
    $inst setLocation [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]
    say [format "eco_clock: first-level buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, toward the tap driver at (%.1f, %.1f) um" \
      [$inst getName] [expr {$x / $::dbu}] [expr {$y / $::dbu}] [expr {$ux + $half / double($::dbu)}] $uy \
      [expr {$tap_x / double($::dbu)}] [expr {$tap_y / double($::dbu)}]]
    incr moved
  }
  if {$moved != 2} {
    error "eco_clock: core_clk_tap drives $moved first-level buffers, 2 expected"
  }
}

set before [cell_snapshot]
global_route -start_incremental
move_top_buffers $::env(CLOCK_ECO_TOP_SHARE)
set changed_nets {}
dict for {name reason} $split_buffers {
  set inst [$block findInst $name]
  lassign [split_driver $inst] clone kept moved
  lappend changed_nets [[[$inst findITerm Y] getNet] getName]
  say "eco_clock: last-level buffer $name split, $kept leaf drivers kept, $moved to [$clone getName] ($reason)"
}
dict for {name reason} $split_leaves {
  set inst [$block findInst $name]
  lassign [split_driver $inst] clone kept moved
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend changed_nets [[$iterm getNet] getName]
    }
  }
  say "eco_clock: leaf driver $name split, $kept registers kept, $moved to [$clone getName] ($reason)"
}
say [format "eco_clock: %d last-level buffers and %d leaf drivers split; %d late pins left as they are%s" \
  [dict size $split_buffers] [dict size $split_leaves] [llength $left] \
  [expr {[llength $left] ? ", first [lindex $left 0]" : ""}]]

# The split nets keep their drivers, so their wires are taken off here;
# the clones' nets lose theirs in unroute_changed
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set locked [lock_unchanged $before]
detailed_placement
unlock $locked
check_placement
unroute_changed $before
global_route -end_incremental
close $report

write_db $::env(BUILD_DIR)/8_eco_clock_placed.odb
