# ==================================================================
# cts.tcl
# Reference route, core clock trunk and clock tree
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/5_place.odb
set_kit_rc
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master == "NULL"} {
    error "cts: no cell $name"
  }
  return $master
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "cts: no instance $name"
  }
  return $inst
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_inst {master_name name x y} {
  set inst [odb::dbInst_create $::block [find_master $master_name] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return $inst
}

# The row whose lower edge lies at y
proc row_at {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "cts: no row starts at y [expr {$y / double($::dbu)}] um"
}

# ------------------------------------------------------------------
# Reference route
# ------------------------------------------------------------------
# Buffers only, one at the port and one outside the PLL keep-out
# above its ref_clk pin, so that the PLL input sees a sharp edge.
set pll       [find_inst $::env(PLL_INSTANCE)]
set ref_port  [$block findBTerm ref_clk]
set ref_net   [$ref_port getNet]
lassign [box_centre [$ref_port getBBox]] port_x port_y
lassign [box_centre [[$pll findITerm ref_clk] getBBox]] ref_x ref_y
set keep_out [expr {int($::env(PLL_HALO) * $dbu) + $dbu}]
set core [$block getCoreArea]

set ref_buffer_near [new_inst $::env(REF_BUFFER) ref_clk_pll_buf $ref_x [expr {[[$pll getBBox] yMax] + $keep_out}]]
set ref_buffer_port [new_inst $::env(REF_BUFFER) ref_clk_port_buf $port_x [expr {[$core yMin] + $dbu}]]

set ref_pll_net  [odb::dbNet_create $block ref_clk_pll]
set ref_mid_net  [odb::dbNet_create $block ref_clk_route]
$ref_pll_net setSigType CLOCK
$ref_mid_net setSigType CLOCK
[$pll findITerm ref_clk] disconnect
[$pll findITerm ref_clk] connect $ref_pll_net
[$ref_buffer_near findITerm Y] connect $ref_pll_net
[$ref_buffer_near findITerm A] connect $ref_mid_net
[$ref_buffer_port findITerm Y] connect $ref_mid_net
[$ref_buffer_port findITerm A] connect $ref_net

# ------------------------------------------------------------------
# Core clock sinks
# ------------------------------------------------------------------
set mux      [find_inst $::env(CORE_CLOCK_MUX)]
set mux_out  [$mux findITerm Y]

# Both clock multiplexers take the SLVT cell of the same function
foreach name [list $::env(CORE_CLOCK_MUX) $::env(APB_CLOCK_MUX)] {
  [find_inst $name] swapMaster [find_master $::env(CLOCK_MUX_CELL)]
}
set root_net [$mux_out getNet]

# The tap stands at the centroid of the registers and clock gates
set sinks {}
set sum_x 0.0
set sum_y 0.0
set register_count 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst == $mux} {
    continue
  }
  lappend sinks $iterm
  if {![[$inst getMaster] isBlock]} {
    lassign [box_centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr register_count
  }
}
set tap_x [expr {$sum_x / $register_count}]
set tap_y [expr {$sum_y / $register_count}]
puts "cts: [llength $sinks] core clock sinks, registers' centroid at [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]"

# ------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------
# An even number of large inverters from the multiplexer beside the
# PLL to the tap, where the tree starts. A small first stage keeps the
# multiplexer's load light. The stages stand at TRUNK_POINTS, fixed
# before placement, since the grid leaves each stage's M6 run free of
# stacks on its lower rail (pdn.tcl): the points lie on the line from
# beside the multiplexer, as runs r14 to r17 placed it, to the
# registers' centroid there. The centroid of this placement is logged
# against the tap.
set stages $::env(TRUNK_STAGES)
set points $::env(TRUNK_POINTS)
if {[llength $points] != 2 * $stages} {
  error "cts: TRUNK_POINTS has [llength $points] numbers for $stages trunk stages"
}
set trunk_nets {}
set driver $mux_out
set driven_net $root_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {round([lindex $points [expr {2 * $stage}]] * $dbu)}]
  set y [expr {round([lindex $points [expr {2 * $stage + 1}]] * $dbu)}]
  set row [row_at $y]
  set cell [expr {$stage == 0 ? $::env(TRUNK_FIRST_CELL) : $::env(TRUNK_CELL)}]
  set inverter [new_inst $cell clk_trunk_$stage $x $y]
  # The row's orientation turns the cell about its origin, so its lower
  # left corner is set again after it
  $inverter setOrient [$row getOrient]
  $inverter setLocation $x $y
  $inverter setPlacementStatus FIRM
  if {[[$inverter getBBox] yMin] != $y} {
    error "cts: clk_trunk_$stage is not on the row at y [expr {$y / double($dbu)}] um"
  }
  [$inverter findITerm A] connect $driven_net
  if {$stage == $stages - 1} {
    set driven_net [odb::dbNet_create $block core_clk_tap]
  } else {
    set driven_net [odb::dbNet_create $block core_clk_trunk_$stage]
  }
  $driven_net setSigType CLOCK
  [$inverter findITerm Y] connect $driven_net
  lappend trunk_nets $driven_net
}
puts [format "cts: tap at (%.3f, %.3f) um, %.1f um from the registers' centroid" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]]
set tap_net $driven_net

# The multiplexer stands against the west side of the first stage, on
# its row. The stages' points were taken beside the multiplexer as
# runs r14 to r17 placed it, but the placer is free to move it: in run
# r18 it stood 9.6 um from the first stage, and at the clock stage the
# first stage's input then arrived 6.1 ps later, with a 32.1 ps slew
# against 21.4 ps, and the level-1 buffers' inputs 9.9 ps later than on
# r17's placement (runs/r19_tree_fanout.rst, section 2).
set first [find_inst clk_trunk_0]
lassign [$first getLocation] first_x first_y
$mux setOrient [[row_at $first_y] getOrient]
$mux setLocation [expr {$first_x - [[$mux getMaster] getWidth]}] $first_y
$mux setPlacementStatus PLACED

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}

# The forwarded clock leaves through its own buffer, placed beside the
# second trunk stage so that the trunk sees only its input pin, and
# driving the wire to the port itself.
set out_port   [$block findBTerm core_clk_out]
lassign [[find_inst clk_trunk_1] getLocation] out_x out_y
set out_buffer [new_inst $::env(OUT_BUFFER) core_clk_out_buf $out_x [expr {$out_y + 2 * $dbu}]]
set out_net    [odb::dbNet_create $block core_clk_out_port]
$out_net setSigType CLOCK
$out_port disconnect
$out_port connect $out_net
[$out_buffer findITerm Y] connect $out_net
[$out_buffer findITerm A] connect [lindex $trunk_nets 1]

# The multiplexer's net still bears the port's name, which a written
# netlist would join to the port in a loop
$root_net rename core_clk_mux

# ------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------
# Every register hangs on a leaf driver placed among its registers,
# with no buffer below it: a clone of its clock gate, or a leaf buffer
# for an ungated register and for each memory. The tree above balances
# the leaf drivers only, so the gate's delay replaces the last buffer
# stage instead of adding a tree of its own under each gate.
set leaf_limit $::env(LEAF_SINKS)
set leaf_span  [expr {round($::env(LEAF_SPAN) * $dbu)}]

# Groups of at most limit sinks within span, by halving the longer side
# at the median
proc leaf_groups {points {limit ""} {span ""}} {
  if {$limit == ""} {
    set limit $::leaf_limit
    set span  $::leaf_span
  }
  if {[llength $points] == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && max($width, $height) <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [leaf_groups [lrange $sorted $half end] $limit $span]]
}

proc sink_point {iterm} {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  return [list $iterm $x $y]
}

proc group_centre {group} {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / $count}]
  return [list $x $y]
}

proc move_sinks {group net} {
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock gates: the RTL's gate keeps its first group and a clone takes
# each other one. Every gate becomes the stronger SLVT cell, since the
# RTL's ICGx1 gave 90 ps and a 139 ps slew.
proc clone_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    $gate swapMaster [find_master $::env(CLOCK_GATE_CELL)]
    set out_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] != $gate} {
        lappend points [sink_point $iterm]
      }
    }
    set groups [leaf_groups $points]
    if {[llength $groups] == 0} {
      continue
    }
    lassign [group_centre [lindex $groups 0]] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      lassign [group_centre $group] x y
      set clone [new_inst $::env(CLOCK_GATE_CELL) "[$gate getName]_leaf$index" $x $y]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $::block "[$out_net getName]_leaf$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      move_sinks $group $net
      incr clones
    }
  }
  puts "cts: [llength $gates] clock gates, $clones clones"
}

# Clock buffers switch at the clock's full rate, and their supply
# current runs along the M1 and M2 rails to the nearest stacks under the
# M9 straps of its net. Each tree buffer stands midway between a VDD
# strap and a VSS strap, on a row segment that both nets' straps cross
# on either side of it, so that each rail is fed from both sides
# (quiet spots, below). Run r10 placed them midway between straps alone,
# and its worst drop on both nets lay at buffers whose row ended at a
# memory's halo, fed from one stack 12 um away.
# The centre line and net of each core M9 strap, west to east
proc m9_straps {} {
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
  return $straps
}

# The columns midway between a VDD and a VSS strap that both cross the
# row segment box (the strap's width over the segment)
proc pair_columns {box} {
  set columns {}
  set half_strap [expr {round($::env(STRAP_WIDTH) * $::dbu) / 2}]
  foreach left [lrange $::m9_straps 0 end-1] right [lrange $::m9_straps 1 end] {
    lassign $left left_x left_net
    lassign $right right_x right_net
    if {$left_net != $right_net && $left_x + $half_strap >= [$box xMin] && $right_x - $half_strap <= [$box xMax]} {
      lappend columns [expr {($left_x + $right_x) / 2}]
    }
  }
  return $columns
}

# Of those, the one nearest x; empty if no such pair crosses the segment
proc pair_column {box x} {
  set best ""
  foreach column [pair_columns $box] {
    if {$best == "" || abs($column - $x) < abs($best - $x)} {
      set best $column
    }
  }
  return $best
}

# The row segment that holds (x, y), or empty
proc row_box_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax]} {
      return $box
    }
  }
  return ""
}

# A memory's clock buffer: the origin of a cell of width `width` whose
# centre stands midway between a VDD and a VSS strap that both cross the
# row segment holding (x, y), at the pair nearest x. A spot already
# taken moves two rows down, onto rails of its own, and then two up. If
# no such pair crosses the segment, x less half the width on row y.
set memory_spots {}
proc memory_spot {x y width} {
  set height [[[lindex [$::block getRows] 0] getSite] getHeight]
  foreach step {0 -2 2 -4 4 -6 6} {
    set box [row_box_at $x [expr {$y + $step * $height}]]
    if {$box == ""} {
      continue
    }
    set best [pair_column $box $x]
    if {$best == ""} {
      continue
    }
    set spot [list $best [$box yMin]]
    if {[lsearch -exact $::memory_spots $spot] >= 0} {
      continue
    }
    lappend ::memory_spots $spot
    return [list [expr {$best - $width / 2}] [$box yMin]]
  }
  incr ::memory_off_column
  return [list [expr {$x - $width / 2}] $y]
}
set m9_straps [m9_straps]

# Registers on a clock's root net get leaf buffers, and each memory
# one of its own in the channel beside its clock pin (memory_spot). Run
# r11 put the memory buffers against the macros' halo: the worst VDD
# drop of its sign-off (16.1 mV, 2.30%) was the BUFx12f of the channel
# store's bank at (225.6, 261.1) um in the top row, the channel's VDD
# strap 10 um to its west and no VDD strap to its east inside the
# channel; midway between that channel's two straps, both lie 3.7 um
# away.
proc leaf_buffers {net prefix} {
  set ::memory_off_column 0
  set registers {}
  set memories {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend memories $iterm
    } elseif {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
      lappend registers [sink_point $iterm]
    }
  }
  set index 0
  foreach group [leaf_groups $registers] {
    lassign [group_centre $group] x y
    set buffer [new_inst $::env(LEAF_BUFFER_CELL) ${prefix}_leaf_$index $x $y]
    set leaf_net [odb::dbNet_create $::block ${prefix}_leaf_net_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    move_sinks $group $leaf_net
    incr index
  }
  set offset [expr {int($::env(MACRO_HALO) * $::dbu) + 2 * $::dbu}]
  set memory_index 0
  foreach iterm $memories {
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    lassign [box_centre [[$iterm getInst] getBBox]] macro_x macro_y
    set buffer_x [expr {$pin_x > $macro_x ? $pin_x + $offset : $pin_x - $offset}]
    set width [[find_master $::env(MEMORY_CLOCK_CELL)] getWidth]
    lassign [memory_spot $buffer_x $pin_y $width] buffer_x buffer_y
    set buffer [new_inst $::env(MEMORY_CLOCK_CELL) ${prefix}_memory_$memory_index $buffer_x $buffer_y]
    puts [format "cts: %s_memory_%d at (%.3f, %.3f) um, clock pin at (%.3f, %.3f) um" $prefix $memory_index \
      [expr {$buffer_x / double($::dbu)}] [expr {$buffer_y / double($::dbu)}] [expr {$pin_x / double($::dbu)}] [expr {$pin_y / double($::dbu)}]]
    set leaf_net [odb::dbNet_create $::block ${prefix}_memory_net_$memory_index]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    incr memory_index
  }
  puts "cts: $prefix $index leaf buffers for [llength $registers] registers, $memory_index memories, $::memory_off_column of their buffers off a strap pair's column"
}

clone_gates
set apb_mux [find_inst $::env(APB_CLOCK_MUX)]
set apb_net [[$apb_mux findITerm Y] getNet]
leaf_buffers $tap_net clk_core
leaf_buffers $apb_net clk_apb

detailed_placement
foreach name [concat ref_clk_pll_buf ref_clk_port_buf core_clk_out_buf $::env(CORE_CLOCK_MUX) [lmap s [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] clk_trunk_*] {set s}]] {
  [find_inst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# Levels of buffers above the leaf drivers, built from the top down:
# each level splits the leaf drivers of its region into as many parts
# as it has ways, by halving the longer side, and puts a buffer at the
# centre of each part. Every leaf driver is then the same number of
# levels below the root, and each level's wires are about half as long
# as the level's above.
#
# A side is halved at the median, unless a memory stands across the
# part as a wall: a macro that lies between the part's leaf drivers
# along either side and covers at least half of the part's extent
# across it. The part is then cut at that memory, if each side
# keeps at least a quarter of the leaf drivers, so that no buffer
# drives loads on both sides of it. In run r19 the latest branches
# hung under third-level buffers whose loads lay on both sides of a
# channel-store memory: clk_core_1_0_0 west of antenna 2's bank 0 and
# three of its loads in the channel east of it, whose net climbed over
# the memory and reached them 23 to 26 ps after the buffer's output
# with 75 to 81 ps of slew at SS, and clk_core_1_3_4 on both sides of
# antenna 1's bank 2 (runs/r20_memory_walls.rst, section 2).
set walls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The best cut of a part at a wall across either axis (1 for x, 2 for
# y), as {axis index} into the part sorted along that axis, or empty
proc wall_cut {part} {
  set count [llength $part]
  set best ""
  set best_balance 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $part]
    set along  [lmap point $sorted {lindex $point $axis}]
    set across [lmap point $sorted {lindex $point [expr {3 - $axis}]}]
    set low  [lindex $along 0]
    set high [lindex $along end]
    set across_low  [tcl::mathfunc::min {*}$across]
    set across_high [tcl::mathfunc::max {*}$across]
    foreach wall $::walls {
      lassign $wall x0 y0 x1 y1
      if {$axis == 1} {
        lassign [list $x0 $x1 $y0 $y1] start end cross_start cross_end
      } else {
        lassign [list $y0 $y1 $x0 $x1] start end cross_start cross_end
      }
      if {$start <= $low || $end >= $high} {
        continue
      }
      set cover [expr {min($cross_end, $across_high) - max($cross_start, $across_low)}]
      if {$cover < 0.5 * ($across_high - $across_low)} {
        continue
      }
      set middle [expr {($start + $end) / 2}]
      set before [expr {[lsearch -integer -sorted -bisect $along $middle] + 1}]
      set balance [expr {min($before, $count - $before)}]
      if {4 * $balance >= $count && $balance > $best_balance} {
        set best [list $axis $before]
        set best_balance $balance
      }
    }
  }
  return $best
}

proc split_parts {points ways} {
  set parts [list $points]
  while {[llength $parts] < $ways} {
    set next {}
    foreach part $parts {
      set cut [wall_cut $part]
      if {$cut != ""} {
        lassign $cut axis half
        incr ::wall_cuts
      } else {
        set xs [lmap point $part {lindex $point 1}]
        set ys [lmap point $part {lindex $point 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set half [expr {[llength $part] / 2}]
      }
      set sorted [lsort -integer -index $axis $part]
      lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set parts $next
  }
  set filled {}
  foreach part $parts {
    if {[llength $part] > 0} {
      lappend filled $part
    }
  }
  return $filled
}

proc quiet_spots {} {
  set straps [m9_straps]
  set spots {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set inside {}
    foreach strap $straps {
      if {[lindex $strap 0] >= [$box xMin] && [lindex $strap 0] <= [$box xMax]} {
        lappend inside $strap
      }
    }
    for {set index 1} {$index < [llength $inside] - 2} {incr index} {
      set left  [lindex $inside $index]
      set right [lindex $inside [expr {$index + 1}]]
      set west  [lsort -unique [lmap strap [lrange $inside 0 $index] {lindex $strap 1}]]
      set east  [lsort -unique [lmap strap [lrange $inside [expr {$index + 1}] end] {lindex $strap 1}]]
      if {[lindex $left 1] != [lindex $right 1] && [llength $west] == 2 && [llength $east] == 2} {
        lappend spots [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] [$box yMin]]
      }
    }
  }
  if {[llength $spots] == 0} {
    error "cts: no row segment crossed by both a VDD and a VSS strap"
  }
  return $spots
}
set quiet_spots [quiet_spots]

# The spot nearest (x, y), as the origin of a cell whose centre stands
# on it. A spot farther than QUIET_SPOT_RANGE um is not taken, and the
# buffer stays at (x, y): in run r11, with no range, 16 of the 170 tree
# buffers stood over 20 um from their loads' centre (up to 71 um, beside
# the memory rows), and insertion rose from 378.4 to 424.9 ps and skew
# from 76.3 to 121.7 ps at SS against run r10. Such a buffer takes the
# nearest column midway between straps on its own row instead.
proc quiet_spot {x y cell} {
  set best ""
  foreach spot $::quiet_spots {
    lassign $spot sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  set half [expr {[[find_master $cell] getWidth] / 2}]
  if {$best_distance > $::env(QUIET_SPOT_RANGE) * $::dbu} {
    incr ::far_from_spots
    set box [row_box_at $x $y]
    if {$box == ""} {
      # The centre lies over a memory or its halo. On r13's placement
      # eight such buffers took the nearest column between straps at a
      # y with no row, and the legalizer moved them 3.6 to 19.8 um;
      # clk_core_1_0_0_1 landed at the west end of a channel's row
      # segment fed from one side, where r13 read its worst VDD drop.
      # They take the nearest free pair spot instead.
      incr ::off_rows
      return [nearest_pair_spot $x $y $cell]
    }
    set column [pair_column $box $x]
    if {$column != ""} {
      return [list [expr {$column - $half}] [$box yMin]]
    }
    # No strap pair crosses this segment, as in the channels between
    # memories: the nearest quiet spot, however far
    incr ::left_channels
    lassign $best sx sy
    puts [format "cts: a %s leaves its row segment for a quiet spot %.1f um away" $cell [expr {$best_distance / double($::dbu)}]]
    return [list [expr {$sx - $half}] $sy]
  }
  lassign $best sx sy
  return [list [expr {$sx - $half}] $sy]
}
set far_from_spots 0
set left_channels 0

# Every spot midway between a VDD and a VSS strap that both cross a row
# segment (pair_column's rule), with room for the widest tree buffer
# inside the segment, as {x y}
proc pair_spots {} {
  set room 0
  foreach level $::env(TREE_LEVELS) {
    if {![string is integer -strict $level]} {
      set room [expr {max($room, [[find_master $level] getWidth])}]
    }
  }
  set spots {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    foreach column [pair_columns $box] {
      if {$column - $room / 2 >= [$box xMin] && $column + $room / 2 <= [$box xMax]} {
        lappend spots [list $column [$box yMin]]
      }
    }
  }
  if {[llength $spots] == 0} {
    error "cts: no row segment crossed by a VDD and a VSS strap pair"
  }
  return $spots
}
set pair_spots [pair_spots]
set taken_pair_spots {}

# The nearest pair spot to (x, y) not yet given to a tree buffer, as the
# origin of the cell
proc nearest_pair_spot {x y cell} {
  set best ""
  foreach spot $::pair_spots {
    lassign $spot sx sy
    if {[lsearch -exact $::taken_pair_spots $spot] >= 0} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $spot
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "cts: every pair spot is taken"
  }
  lappend ::taken_pair_spots $best
  lassign $best sx sy
  puts [format "cts: a %s centred over a memory at (%.1f, %.1f) um takes the pair spot %.1f um away" $cell \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [expr {$best_distance / double($::dbu)}]]
  return [list [expr {$sx - [[find_master $cell] getWidth] / 2}] $sy]
}

# A part of the last level whose leaf drivers lie on both sides of a
# memory has its centre over the memory, and its buffer then takes a
# pair spot away from both sides. In run r15 the latest branch was such
# a buffer, 19.6 um from its loads' centre: on the routed, extracted
# layout its registers were clocked up to 367.7 ps at SS, 16.2 ps after
# any other branch's (runs/r16_shift_allowance.rst, section 6). Such a part is
# halved along its longer side, so that each half gets a buffer of its
# own; the halves stay at the same level, and the tree stays balanced
# by level. Upper levels keep one buffer a part: halving them doubles
# the levels below and read later at the clock stage.
#
# A part of the last level whose leaf drivers spread over more than
# LAST_LEVEL_SPAN um on its longer side is halved in the same way. In
# run r18 the thirteen such parts (up to 59.2 um, clk_core_1_0_0_2) were
# among the latest branches on the routed, extracted layout: their
# buffers drove 10 to 21 leaf drivers over wires of up to 19.5 ps at SS
# (runs/r19_tree_fanout.rst, section 2).
#
# A cut at a memory (split_parts) leaves the two sides unequal, so a
# part of the last level with more leaf drivers than an even split
# gives it (the leaf drivers over the number of last-level parts that
# the levels' ways make) is halved as well. In the routed trial of the
# memory cuts on run r19's placement, ten last-level buffers drove 22
# to 30 leaf drivers, where median splits give at most 21, and the
# three latest branches hung under three of them (22 to 29 leaf
# drivers), whose leaf drivers' inputs came 18.5 to 28.7 ps after the
# buffer's output, against at most 16.3 ps under the buffers with 20
# or 21 (runs/r20_memory_walls.rst, section 3).
proc part_span {part} {
  set xs [lmap point $part {lindex $point 1}]
  set ys [lmap point $part {lindex $point 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc last_level_parts {points ways} {
  set parts {}
  set span_limit [expr {$::env(LAST_LEVEL_SPAN) * $::dbu}]
  foreach part [split_parts $points $ways] {
    lassign [group_centre $part] x y
    if {[llength $part] > 1 && [row_box_at $x $y] == ""} {
      incr ::split_over_memory
      set parts [concat $parts [split_parts $part 2]]
    } elseif {[llength $part] > 1 && [part_span $part] > $span_limit} {
      incr ::split_wide
      set parts [concat $parts [split_parts $part 2]]
    } elseif {[llength $part] > $::even_share} {
      incr ::split_loaded
      set parts [concat $parts [split_parts $part 2]]
    } else {
      lappend parts $part
    }
  }
  return $parts
}

# Each halving above gives the buffer one level up a fifth or sixth
# load on a net that spans its whole region. In run r18 the six such
# buffers of the level above the last (clk_core_1_1_0 with six loads,
# its children's inputs at 278 to 284 ps against 256 to 265 ps under
# buffers with four) led every branch later than 357 ps at SS save one.
# A part of that level whose last level would take more than its ways
# is therefore halved at its own level, and each half gets a buffer of
# its own over a last level of its own. The tree keeps its number of
# levels, so that every leaf driver stays the same number of buffers
# from the root.
proc crowded_parts {parts ways} {
  set result {}
  foreach part $parts {
    set memory $::split_over_memory
    set wide $::split_wide
    set cuts $::wall_cuts
    set loaded $::split_loaded
    set count [llength [last_level_parts $part $ways]]
    set ::split_over_memory $memory
    set ::split_wide $wide
    set ::wall_cuts $cuts
    set ::split_loaded $loaded
    if {[llength $part] > 1 && $count > $ways} {
      incr ::split_crowded
      set result [concat $result [split_parts $part 2]]
    } else {
      lappend result $part
    }
  }
  return $result
}

proc tree_level {parent_net points levels prefix} {
  if {[llength $levels] == 0} {
    move_sinks $points $parent_net
    return
  }
  set rest [lassign $levels ways cell]
  set index 0
  if {[llength $rest] == 0} {
    set parts [last_level_parts $points $ways]
  } elseif {[llength $rest] == 2} {
    set parts [crowded_parts [split_parts $points $ways] [lindex $rest 0]]
  } else {
    set parts [split_parts $points $ways]
  }
  foreach part $parts {
    lassign [group_centre $part] x y
    lassign [quiet_spot $x $y $cell] x y
    set name ${prefix}_$index
    set buffer [new_inst $cell clk_${name} $x $y]
    set net [odb::dbNet_create $::block clk_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    incr ::tree_buffers
    tree_level $net $part $rest $name
    incr index
  }
}

proc build_tree {root_net prefix levels} {
  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      lappend points [sink_point $iterm]
    }
  }
  set ::tree_buffers 0
  set share [llength $points]
  foreach {ways cell} $levels {
    set share [expr {$share / double($ways)}]
  }
  set ::even_share [expr {int(ceil($share))}]
  set ::split_loaded 0
  set ::split_over_memory 0
  set ::split_wide 0
  set ::split_crowded 0
  set ::wall_cuts 0
  set ::far_from_spots 0
  set ::left_channels 0
  set ::off_rows 0
  tree_level $root_net $points $levels $prefix
  puts "cts: $prefix tree of $::tree_buffers buffers over [llength $points] leaf drivers, $::split_over_memory last-level parts halved at a memory, $::split_wide halved over $::env(LAST_LEVEL_SPAN) um, $::split_loaded halved over $::even_share leaf drivers, $::split_crowded parts above them halved, $::wall_cuts cuts at a memory, $::far_from_spots beyond $::env(QUIET_SPOT_RANGE) um of a quiet spot, $::left_channels of them moved out of a segment with no strap pair, $::off_rows centred over a memory"
}

build_tree $tap_net core $::env(TREE_LEVELS)
build_tree $apb_net apb $::env(APB_TREE_LEVELS)

# The upper tree levels and the tap get double spacing on M4 to M6, and
# global routing keeps them on M6 and M7 at their default widths. The
# trunk's own nets take M6 at TRUNK_M6_WIDTH, the kit's 0.160 um width
# step, with the 0.072 um spacing that the kit asks of a wire that wide:
# their M6 runs lie on rails that the grid leaves without stacks
# (pdn.tcl, trunk rows).
create_ndr -name clock_upper -spacing {M4:M6 *2}
create_ndr -name clock_trunk -spacing "M4:M5 *2 M6 0.072" -width "M6 $::env(TRUNK_M6_WIDTH)"
set upper_nets 0
set wide_nets 0
foreach net [$block getNets] {
  if {[string match core_clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr wide_nets
    continue
  }
  foreach pattern $::env(UPPER_CLOCK_NETS) {
    if {[string match $pattern [$net getName]]} {
      assign_ndr -ndr clock_upper -net [$net getName]
      incr upper_nets
      break
    }
  }
}
puts "cts: $wide_nets trunk nets on the wide M6 rule"
puts "cts: $upper_nets upper clock nets on the double-spacing rule"

detailed_placement
check_placement

write_db $::env(BUILD_DIR)/6_1_tree.odb
