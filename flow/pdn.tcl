# ==================================================================
# pdn.tcl
# Power grid on M1, M2, M8 and M9
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/3_floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set pll   [$block findInst $::env(PLL_INSTANCE)]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
set pll_pattern "^[string map {. \\.} $::env(PLL_INSTANCE)]\$"
add_global_connection -net VDD    -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern $pll_pattern -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern $pll_pattern -pin_pattern {^VSSPLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------
# pdngen drops every via stack whose outline meets an obstruction, and
# an M9 strap outline always spans reserved tracks. The reservation is
# lifted while the grid is built and put back after it, and every stack
# cut that would stand on a reserved track is moved in between.
set reserved    [$tech findLayer $::env(RESERVED_LAYER)]
set track_pitch [$reserved getPitch]
set track_x0    [lindex [[$block findTrackGrid $reserved] getGridX] 0]
set cut_step    [expr {$::env(RESERVED_EVERY) * $track_pitch / double($dbu)}]

set saved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $reserved} {
    lappend saved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# No straps run on M3 to M7, so each rail is fed only through the stacks
# under the M9 straps. The stacks are split into single cuts at three M7
# pitches, and strap edges and pitches are multiples of that step, so
# the cuts of full stacks fall on one free track phase.
proc snap_step {value} {
  return [expr {round($value / $::cut_step) * $::cut_step}]
}

set width     $::env(STRAP_WIDTH)
set half      [snap_step [expr {$::env(STRAP_PITCH) / 2.0}]]
set pitch     [expr {2.0 * $half}]
set offset    [snap_step [expr {$::env(STRAP_PITCH) / 4.0}]]
set split     [list $::env(RESERVED_LAYER) $cut_step]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -spacing [expr {$half - $width}] \
  -offset $offset

# Pin channels between memories are narrower than the strap pitch, so
# each gets its own pair of straps.
set pair     [expr {ceil(($width + $cut_step) / $cut_step) * $cut_step}]
set channels 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || $inst == $pll || [$inst getOrient] != "R0"} {
    continue
  }
  if {[$master getName] == "fakeram_256x128"} {
    set channel $::env(CHANNEL_256X128)
  } else {
    set channel $::env(CHANNEL_64X256)
  }
  set west   [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set centre [expr {$west - $channel / 2.0}]
  add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pair - $width}] -pitch $pitch \
    -number_of_straps 1 -offset [snap_step [expr {$centre - $pair / 2.0 - $core_x0}]]
  incr channels
}

add_pdn_connect -grid core -layers {M1 M2}
# Each rail meets each M9 strap in a stack of vias from M2 to M9. Across
# the whole strap the stack drew a 1.57 um bar on M3 (44 cuts) and 1.55 to
# 1.60 um on M4 and M5 at every rail, so no vertical wire could run in the
# 21% of the core under the straps; run r06's detailed routing stalled on
# 26,000 M3 shorts there. STACK_COLUMNS cuts a layer still carry a rail's
# share of current with a drop far below the rail's own.
add_pdn_connect -grid core -layers {M2 M9} -split_cuts $split -max_columns $::env(STACK_COLUMNS)

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------
# The core's M9 straps pass over the memories with a stack at each
# supply pin of their net. The M8 straps over them come after pdngen.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M9} -split_cuts $split

# ------------------------------------------------------------------
# PLL
# ------------------------------------------------------------------
# The PLL takes its own supply pair from its two bumps, and core straps
# stop at its halo.
set pll_pin_layer ""
foreach mterm [[$pll getMaster] getMTerms] {
  if {[$mterm getName] == "VDDPLL"} {
    set pll_pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  }
}
if {$pll_pin_layer == ""} {
  error "pdn: PLL master has no VDDPLL pin"
}

# The PLL supply pair is its own voltage domain over the PLL and its
# halo, so core straps stop at the halo and the PLL straps carry
# VDDPLL and VSSPLL only.
set halo      $::env(PLL_HALO)
set pll_box   [$pll getBBox]
set pll_area  [list \
  [expr {[$pll_box xMin] - round($halo * $dbu)}] [expr {[$pll_box yMin] - round($halo * $dbu)}] \
  [expr {[$pll_box xMax] + round($halo * $dbu)}] [expr {[$pll_box yMax] + round($halo * $dbu)}]]
set core_box  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set region    [odb::dbRegion_create $block pll_domain]
odb::dbBox_create $region \
  [expr {max([lindex $pll_area 0], [lindex $core_box 0])}] [expr {max([lindex $pll_area 1], [lindex $core_box 1])}] \
  [expr {min([lindex $pll_area 2], [lindex $core_box 2])}] [expr {min([lindex $pll_area 3], [lindex $core_box 3])}]
set_voltage_domain -name PLL -region pll_domain -power VDDPLL -ground VSSPLL

# Dense M8 straps put a stack every few um along each pin, because the
# pins themselves are narrow M5 bars.
set pll_strap    $::env(PLL_STRAP_WIDTH)
set pll_pitch    [snap_step $::env(PLL_STRAP_PITCH)]
set pll_m8_strap $::env(PLL_M8_WIDTH)
set pll_m8_pitch [snap_step $::env(PLL_M8_PITCH)]
define_pdn_grid -name pll -voltage_domains PLL -macro -instances $::env(PLL_INSTANCE) \
  -grid_over_boundary
add_pdn_stripe -grid pll -layer M8 -width $pll_m8_strap -pitch $pll_m8_pitch \
  -spacing [expr {$pll_m8_pitch / 2.0 - $pll_m8_strap}] -offset [snap_step [expr {$pll_m8_pitch / 4.0}]]
add_pdn_stripe -grid pll -layer M9 -width $pll_strap -pitch $pll_pitch \
  -spacing [expr {$pll_pitch / 2.0 - $pll_strap}] -offset [snap_step [expr {$pll_pitch / 4.0}]]
add_pdn_connect -grid pll -layers [list $pll_pin_layer M8] -split_cuts $split
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# ------------------------------------------------------------------
# Cuts on reserved tracks
# ------------------------------------------------------------------
# A cut off the track grid or on a reserved track moves to the nearest
# free track. Its M8 side lies inside a strap, and its M6 side is joined
# by the bar below.
proc free_track_shift {box} {
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set index  [expr {round(double($centre - $::track_x0) / $::track_pitch)}]
  foreach step {0 1 -1 2 -2} {
    if {($index + $step) % $::env(RESERVED_EVERY) != 0} {
      return [expr {$::track_x0 + ($index + $step) * $::track_pitch - $centre}]
    }
  }
}

proc via_of {box} {
  set via [$box getTechVia]
  if {$via == "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

proc on_layer {box layer} {
  if {![$box isVia]} {
    return [expr {[$box getTechLayer] == $layer}]
  }
  set via [via_of $box]
  set key "[$via getName] [$layer getName]"
  if {![info exists ::via_layers($key)]} {
    set ::via_layers($key) 0
    foreach shape [$via getBoxes] {
      if {[$shape getTechLayer] == $layer} {
        set ::via_layers($key) 1
      }
    }
  }
  return $::via_layers($key)
}

set moved 0
set kept  0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![on_layer $box $reserved]} {
        continue
      }
      set shift [free_track_shift $box]
      if {$shift == 0} {
        incr kept
        continue
      }
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire [via_of $box] [expr {$x + $shift}] $y $type
      } else {
        odb::dbSBox_create $swire $reserved [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [$box yMax] $type
      }
      odb::dbSBox_destroy $box
      incr moved
    }
  }
}

# Splitting the M6 to M7 cuts leaves the single M5 to M6 cut of each
# stack between two M6 pads, so one M6 bar joins them.
set m6      [$tech findLayer M6]
set bridges 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set rows [dict create]
    foreach box [$swire getWires] {
      if {![on_layer $box $m6] || [$box getDY] > 4 * $track_pitch} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend rows $y [list [$box xMin] [$box xMax]]
    }
    dict for {y spans} $rows {
      set spans [lsort -integer -index 0 $spans]
      lassign [lindex $spans 0] left right
      foreach span [lrange $spans 1 end] {
        lassign $span x0 x1
        if {$x0 - $right > 2 * $cut_step * $dbu} {
          if {$right - $left > 0} {
            odb::dbSBox_create $swire $m6 $left [expr {$y - $track_pitch / 4}] $right [expr {$y + $track_pitch / 4}] STRIPE
            incr bridges
          }
          set left $x0
        }
        set right [expr {max($right, $x1)}]
      }
      if {$right - $left > 0} {
        odb::dbSBox_create $swire $m6 $left [expr {$y - $track_pitch / 4}] $right [expr {$y + $track_pitch / 4}] STRIPE
        incr bridges
      }
    }
  }
}

foreach box $saved {
  odb::dbObstruction_create $block $reserved {*}$box
}

# ------------------------------------------------------------------
# M8 and M9 beyond pdngen
# ------------------------------------------------------------------
# pdngen cannot take horizontal M8 straps into the core grid: it then
# builds no M2-to-M9 stack and stops on unrepaired channels. The M8
# straps are drawn here instead, each over a supply rail or memory pin
# of its own net. There it meets that net's stacks under the M9 straps,
# whose M8-M9 cuts join the two, and it keeps clear of the other net's
# stacks on either side.
if {$::env(M8_STRAP_ROWS) % 4 != 2} {
  error "pdn: M8_STRAP_ROWS must be twice an odd number, so that each net's strap lies over its own rail"
}
set m8         [$tech findLayer M8]
set m9         [$tech findLayer M9]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m8_half    [expr {round($::env(M8_STRAP_WIDTH) * $dbu / 2)}]
set m8_margin  [expr {round(1.0 * $dbu)}]
set m9_space   [expr {round(1.0 * $dbu)}]
set ground_low 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y == [$core yMin]} {
    set ground_low [expr {[$row getOrient] == "R0"}]
  }
}

# M8-to-M9 via of a given width, at the -cut_pitch of pdngen's M8-M9
# connects
proc m8_via {width} {
  set name "m8_strap_via_$width"
  set via [$::block findVia $name]
  if {$via != "NULL"} {
    return $via
  }
  set cut   [[$::tech findLayer V8] getWidth]
  set step  [expr {round(0.114 * $::dbu)}]
  set inset [expr {round(0.039 * $::dbu)}]
  set params [odb::dbViaParams]
  $params setBottomLayer $::m8
  $params setCutLayer [$::tech findLayer V8]
  $params setTopLayer $::m9
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$step - $cut}]
  $params setYCutSpacing [expr {$step - $cut}]
  $params setXTopEnclosure $inset
  $params setYTopEnclosure 0
  $params setXBottomEnclosure 0
  $params setYBottomEnclosure $inset
  $params setNumCutCols [expr {($width - 2 * $inset - $cut) / $step + 1}]
  $params setNumCutRows [expr {(2 * $::m8_half - 2 * $inset - $cut) / $step + 1}]
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  return $via
}

# ------------------------------------------------------------------
# M9 side straps
# ------------------------------------------------------------------
# Each core M9 strap gets a side strap on either hand, M9_SIDE_SPACE
# away and at most M9_SIDE_WIDTH wide, where no other M9 shape of either
# net (with the same spacing) lies beside it over the strap's length.
# The kit's deck allows M9 at most 2 um wide (M9.W.5) and wants 1 um
# between M9 edges longer than 1 um (M9.S.8), so the side straps stay
# separate shapes: run r09 widened the straps to 6.4 um in one shape and
# let widenings of the two nets overlap. The side straps join their
# strap through the M8 straps that cross both.
set m9_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m9} {
        lappend m9_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set side_width [expr {round($::env(M9_SIDE_WIDTH) * $dbu)}]
set side_space [expr {round($::env(M9_SIDE_SPACE) * $dbu)}]
set side_min   [expr {round(0.8 * $dbu)}]
if {$side_width > round(2.0 * $dbu)} {
  error "pdn: M9_SIDE_WIDTH is over M9's 2 um maximum width"
}
set core_strap [expr {round($width * $dbu)}]
set pieces     [dict create VDD {} VSS {}]
set obstacles  $m9_shapes

# Free parts of [x0, x1] beside the shapes that overlap [y0, y1] in y,
# each shape widened by the spacing; the strap itself is left out
proc free_x {x0 x1 y0 y1 shapes skip} {
  set spans [list [list $x0 $x1]]
  foreach shape $shapes {
    lassign $shape name ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1 || [list $ox0 $oy0 $ox1 $oy1] == $skip} {
      continue
    }
    set ax0 [expr {$ox0 - $::side_space}]
    set ax1 [expr {$ox1 + $::side_space}]
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$ax1 <= $sx0 || $ax0 >= $sx1} {
        lappend next $span
        continue
      }
      if {$ax0 > $sx0} { lappend next [list $sx0 $ax0] }
      if {$ax1 < $sx1} { lappend next [list $ax1 $sx1] }
    }
    set spans $next
  }
  return $spans
}

foreach shape $m9_shapes {
  lassign $shape net_name x0 y0 x1 y1
  if {$net_name ni {VDD VSS} || $x1 - $x0 != $core_strap} {
    continue
  }
  foreach side {left right} {
    if {$side == "left"} {
      set cx0 [expr {$x0 - $side_space - $side_width}]
      set cx1 [expr {$x0 - $side_space}]
    } else {
      set cx0 [expr {$x1 + $side_space}]
      set cx1 [expr {$x1 + $side_space + $side_width}]
    }
    set cx0 [expr {max($cx0, [$core xMin])}]
    set cx1 [expr {min($cx1, [$core xMax])}]
    set best {}
    foreach span [free_x $cx0 $cx1 $y0 $y1 $obstacles [list $x0 $y0 $x1 $y1]] {
      lassign $span sx0 sx1
      if {$sx1 - $sx0 >= $side_min && ($best == {} || $sx1 - $sx0 > [lindex $best 1] - [lindex $best 0])} {
        set best $span
      }
    }
    if {$best != {}} {
      lassign $best px0 px1
      dict lappend pieces $net_name [list $px0 $y0 $px1 $y1]
      lappend obstacles [list $net_name $px0 $y0 $px1 $y1]
    }
  }
}

# ------------------------------------------------------------------
# M8 straps
# ------------------------------------------------------------------
# Over the rows the straps lie on the rails, one pair every
# M8_STRAP_ROWS rows. Such a strap runs on across a memory wherever it
# keeps clear of the memory's pins of the other net, and stops short of
# the memory's grid otherwise. Each memory also gets straps of its own
# on every MEMORY_M8_PINS-th supply pin of each net.
proc pin_rows {inst net_name} {
  set box  [$inst getBBox]
  set sign [dict get {R0 1 MY 1 MX -1 R180 -1} [$inst getOrient]]
  set base [expr {$sign > 0 ? [$box yMin] : [$box yMax]}]
  set rows {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend rows [expr {$base + $sign * ([$geometry yMin] + [$geometry yMax]) / 2}]
    }
  }
  return [lsort -integer -unique $rows]
}

proc free_spans {x0 x1 y0 y1 areas} {
  set spans [list [list $x0 $x1]]
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$ay1 <= $y0 || $ay0 >= $y1} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$ax1 <= $sx0 || $ax0 >= $sx1} {
        lappend next $span
        continue
      }
      if {$ax0 > $sx0} {
        lappend next [list $sx0 $ax0]
      }
      if {$ax1 < $sx1} {
        lappend next [list $ax1 $sx1]
      }
    }
    set spans $next
  }
  return $spans
}

# A strap's half width, a pin's half height and the M8 spacing
set pin_clear [expr {$m8_half + round(0.048 * $dbu) + round(0.040 * $dbu)}]

set pll_area  {}
set memories  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [expr {$inst == $pll ? round($::env(PLL_HALO) * $dbu) : round(1.0 * $dbu)}]
  set area [list [expr {[$box xMin] - $halo - $m8_margin}] [expr {[$box yMin] - $halo - $m8_margin}] \
    [expr {[$box xMax] + $halo + $m8_margin}] [expr {[$box yMax] + $halo + $m8_margin}]]
  if {$inst == $pll} {
    lappend pll_area $area
  } else {
    lappend memories [dict create inst $inst area $area VDD [pin_rows $inst VDD] VSS [pin_rows $inst VSS]]
  }
}

proc clear_of {rows y} {
  foreach row $rows {
    if {abs($row - $y) < $::pin_clear} {
      return 0
    }
  }
  return 1
}

set m8_lines [dict create VDD {} VSS {}]
set through  0
foreach net_name {VDD VSS} {
  set other [expr {$net_name == "VDD" ? "VSS" : "VDD"}]
  set first [expr {$net_name == "VDD" ? $ground_low : $ground_low + $::env(M8_STRAP_ROWS) / 2}]
  for {set y [expr {[$core yMin] + $first * $row_height}]} {$y < [$core yMax]} \
      {set y [expr {$y + $::env(M8_STRAP_ROWS) * $row_height}]} {
    set areas $pll_area
    foreach memory $memories {
      lassign [dict get $memory area] ax0 ay0 ax1 ay1
      if {$y + $m8_half <= $ay0 || $y - $m8_half >= $ay1} {
        continue
      }
      if {[clear_of [dict get $memory $other] $y]} {
        incr through
      } else {
        lappend areas [dict get $memory area]
      }
    }
    foreach span [free_spans [$core xMin] [$core xMax] [expr {$y - $m8_half}] [expr {$y + $m8_half}] $areas] {
      dict lappend m8_lines $net_name [list {*}$span $y]
    }
  }
}

# Memory straps keep a strap's width and spacing from every strap that
# crosses the memory
set spacing [expr {2 * $m8_half + round(0.040 * $dbu)}]
set step    $::env(MEMORY_M8_PINS)
foreach memory $memories {
  set box [[dict get $memory inst] getBBox]
  set taken {}
  foreach net_name {VDD VSS} {
    foreach line [dict get $m8_lines $net_name] {
      lassign $line x0 x1 y
      if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend taken $y
      }
    }
  }
  foreach net_name {VDD VSS} {
    set rows [dict get $memory $net_name]
    set start [expr {$net_name == "VDD" ? 0 : $step / 2}]
    for {set index $start} {$index < [llength $rows]} {incr index $step} {
      set y [lindex $rows $index]
      set free 1
      foreach other $taken {
        if {abs($other - $y) < $spacing} {
          set free 0
        }
      }
      if {$free} {
        dict lappend m8_lines $net_name [list [$box xMin] [$box xMax] $y]
        lappend taken $y
      }
    }
  }
}

# ------------------------------------------------------------------
# Shapes and M8-M9 vias
# ------------------------------------------------------------------
# Every crossing of an M8 strap with an M9 shape of its net gets one
# via array at the kit's V8 pitch, set in from the M9 shape's sides,
# unless a V8 cut already stands within the crossing or within
# V8_CLEAR of it (a stack of the core or memory grid). Run r09 placed
# arrays beside stacks that stood off the strap's centre line and over
# overlapping widenings, and broke V8's width and spacing rules.
set v8         [$tech findLayer V8]
set v8_clear   [expr {round(0.1 * $dbu)}]
set bucket     [expr {round(1.0 * $dbu)}]
set v8_cuts    [dict create]
proc add_v8_cut {x0 y0 x1 y1} {
  for {set b [expr {$x0 / $::bucket}]} {$b <= $x1 / $::bucket} {incr b} {
    dict lappend ::v8_cuts $b [list $x0 $y0 $x1 $y1]
  }
}
proc v8_near {x0 y0 x1 y1} {
  set x0 [expr {$x0 - $::v8_clear}]
  set y0 [expr {$y0 - $::v8_clear}]
  set x1 [expr {$x1 + $::v8_clear}]
  set y1 [expr {$y1 + $::v8_clear}]
  for {set b [expr {$x0 / $::bucket}]} {$b <= $x1 / $::bucket} {incr b} {
    if {![dict exists $::v8_cuts $b]} {
      continue
    }
    foreach cut [dict get $::v8_cuts $b] {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
        return 1
      }
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] vx vy
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] == $v8} {
          add_v8_cut [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]
        }
      }
    }
  }
}

set m8_straps 0
set m8_vias   0
set m9_pieces 0
set inset     [expr {round(0.1 * $dbu)}]
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece [dict get $pieces $net_name] {
    odb::dbSBox_create $swire $m9 {*}$piece STRIPE
    lappend straps $piece
    incr m9_pieces
  }
  foreach line [dict get $m8_lines $net_name] {
    lassign $line x0 x1 y
    set y0 [expr {$y - $m8_half}]
    set y1 [expr {$y + $m8_half}]
    odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
    incr m8_straps
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 < $x0 || $sx1 > $x1 || $sy0 > $y0 || $sy1 < $y1} {
        continue
      }
      if {[v8_near $sx0 $y0 $sx1 $y1]} {
        continue
      }
      set via [m8_via [expr {$sx1 - $sx0 - 2 * $inset}]]
      set x [expr {($sx0 + $sx1) / 2}]
      odb::dbSBox_create $swire $via $x $y STRIPE
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] == $v8} {
          add_v8_cut [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
        }
      }
      incr m8_vias
    }
  }
}


# The PLL supply pair gets a block pin on one M9 strap each, where its
# bump lands.
foreach {name type} {VDDPLL POWER VSSPLL GROUND} {
  set net   [$block findNet $name]
  set strap ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        set strap $box
        break
      }
    }
  }
  if {$strap == ""} {
    error "pdn: $name has no M9 strap"
  }
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
  $bpin setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Stack shapes
# ------------------------------------------------------------------
# The kit's deck rejects some of the shapes that pdngen draws in the
# stacks: M6 crosses, M8 under 40 nm, tall M6 pads on the PLL and M4
# pads of an even multiple of the width. They are mended here, so that
# routing sees the final metal.
source $::env(FLOW_DIR)/grid_fix.tcl
lassign [fix_grid_stacks] vias_cut fills_removed m8_covers
set m6_strips [fix_tall_m6_vias]
set m4_pads   [fix_even_m4_pads]

# ------------------------------------------------------------------
# Trunk rows
# ------------------------------------------------------------------
# The trunk runs on M6 at 0.160 um, the kit's next width after 0.032 um,
# and a wire over 0.032 um wide keeps 0.072 um from other M6 shapes
# (design review DR-11, DR-15). Under each strap the stacks' M6 bars of
# the two nets alternate every 0.27 um, 0.032 um tall, which leaves
# 0.238 um where 0.304 um is needed. Each trunk stage stands on a row
# whose lower rail is VDD, at TRUNK_POINTS, and its M6 run lies on that
# rail (grt.tcl). Along the run, that rail's stacks keep their V2 on the
# rail and their V7 and V8 under the strap, and their middle, V3 to V6
# with its M4 to M6 pads and bars, moves up by half a row onto the
# other net's rail height, where such stacks stand under the other
# net's straps: an M3 strip on the track nearest the stack joins V2 to
# the moved V3, and M7 strips join each moved V6 to its V7. The wire
# then meets bars 0.27 um to either side, and every rail keeps its
# stacks; leaving them out fed a 38 um stretch of rail from its ends
# only, which read 21.1 mV of drop at placement (runs/r17_trunk_rows.rst,
# section 7).
set points $::env(TRUNK_POINTS)
if {[llength $points] != 2 * $::env(TRUNK_STAGES)} {
  error "pdn: TRUNK_POINTS has [llength $points] numbers for $::env(TRUNK_STAGES) trunk stages"
}
set trunk_margin [expr {round(1.0 * $dbu)}]
set trunk_rows {}
for {set stage 0} {$stage < $::env(TRUNK_STAGES) - 1} {incr stage} {
  set x0 [expr {round([lindex $points [expr {2 * $stage}]] * $dbu)}]
  set y0 [expr {round([lindex $points [expr {2 * $stage + 1}]] * $dbu)}]
  set x1 [expr {round([lindex $points [expr {2 * $stage + 2}]] * $dbu)}]
  lappend trunk_rows [list $y0 [expr {min($x0, $x1) - $trunk_margin}] [expr {max($x0, $x1) + 2 * $trunk_margin}]]
}

# The supply net whose M2 rail runs at y across [x0, x1]
proc rail_net {y x0 x1} {
  set m2 [$::tech findLayer M2]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] == $m2 && [$box yMin] <= $y && [$box yMax] >= $y \
              && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
          return $net
        }
      }
    }
  }
  error "pdn: no supply rail at y [expr {$y / double($::dbu)}] um"
}

# A via's box on one of its metal layers, placed at the via's origin
proc via_layer_box {box layer} {
  lassign [$box getViaXY] x y
  foreach shape [[via_of $box] getBoxes] {
    if {[$shape getTechLayer] == $layer} {
      return [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  error "pdn: via [[via_of $box] getName] has no [$layer getName] shape"
}

set m3           [$tech findLayer M3]
set m7           [$tech findLayer M7]
set m3_pitch     [$m3 getPitch]
set m3_half      [expr {[$m3 getWidth] / 2}]
set m3_x0        [lindex [[$block findTrackGrid $m3] getGridX] 0]
set row_shift    [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set moved_layers {M3 M4 M5 M6}
set trunk_stacks 0
foreach row $trunk_rows {
  lassign $row y x0 x1
  set net [rail_net $y $x0 $x1]
  if {[$net getName] != "VDD"} {
    error "pdn: the trunk row at y [expr {$y / double($dbu)}] um lies on a [$net getName] rail, not VDD"
  }
  set v2s {}
  set v6s {}
  set moved 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] > $y || [$box yMax] < $y || [$box xMax] < $x0 || [$box xMin] > $x1} {
        continue
      }
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set bottom [[[via_of $box] getBottomLayer] getName]
        if {$bottom == "M2" && [$box xMax] - [$box xMin] < 5 * $dbu} {
          lappend v2s [via_layer_box $box $m3]
          continue
        }
        if {$bottom ni $moved_layers} {
          continue
        }
        lassign [$box getViaXY] vx vy
        set new [odb::dbSBox_create $swire [via_of $box] $vx [expr {$vy + $row_shift}] $type]
        if {$bottom == "M6"} {
          lappend v6s [via_layer_box $new $m7]
        }
      } else {
        set layer [$box getTechLayer]
        if {[$layer getName] ni [lrange $moved_layers 1 end]} {
          continue
        }
        odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMin] + $row_shift}] \
          [$box xMax] [expr {[$box yMax] + $row_shift}] $type
      }
      odb::dbSBox_destroy $box
      incr moved
    }
    set swire_of_row $swire
  }
  if {[llength $v2s] == 0 || [llength $v6s] == 0} {
    error "pdn: no stack on the trunk row at y [expr {$y / double($dbu)}] um"
  }
  # M3 strips from each V2 up to the moved V3 above it, on the M3 track
  # nearest the V2's centre
  foreach v2 $v2s {
    lassign $v2 bx0 by0 bx1 by1
    set centre [expr {$m3_x0 + round(double(($bx0 + $bx1) / 2 - $m3_x0) / $m3_pitch) * $m3_pitch}]
    odb::dbSBox_create $swire_of_row $m3 [expr {$centre - $m3_half}] $by0 [expr {$centre + $m3_half}] \
      [expr {$by1 + $row_shift}] STRIPE
  }
  # M7 strips from each moved V6 down to its V7 on the rail
  foreach v6 $v6s {
    lassign $v6 bx0 by0 bx1 by1
    odb::dbSBox_create $swire_of_row $m7 $bx0 [expr {$by0 - $row_shift}] $bx1 $by1 STRIPE
  }
  puts [format "pdn: trunk row at y %.3f um, x %.3f to %.3f um: %d stacks moved up %.3f um (%d shapes)" \
    [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [llength $v2s] \
    [expr {$row_shift / double($dbu)}] $moved]
  incr trunk_stacks [llength $v2s]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set report [open $::env(REPORT_DIR)/pdn.txt w]
puts $report [format "%-24s %.3f" strap_pitch_um $pitch]
puts $report [format "%-24s %.3f" strap_width_um $width]
puts $report [format "%-24s %d" channel_straps $channels]
puts $report [format "%-24s %d" m7_shapes_kept $kept]
puts $report [format "%-24s %d" m7_shapes_moved $moved]
puts $report [format "%-24s %d" m6_bridges $bridges]
puts $report [format "%-24s %d" m8_straps $m8_straps]
puts $report [format "%-24s %d" m8_memory_crossings $through]
puts $report [format "%-24s %d" m8_strap_vias $m8_vias]
puts $report [format "%-24s %d" m9_side_straps $m9_pieces]
puts $report [format "%-24s %d" m5_m6_vias_cut $vias_cut]
puts $report [format "%-24s %d" m8_stack_covers $m8_covers]
puts $report [format "%-24s %d" m6_pads_split $m6_strips]
puts $report [format "%-24s %d" m4_pads_cut $m4_pads]
puts $report [format "%-24s %d" trunk_rows [llength $trunk_rows]]
puts $report [format "%-24s %d" trunk_stacks_moved $trunk_stacks]
close $report

write_db $::env(BUILD_DIR)/4_pdn.odb
