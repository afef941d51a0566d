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
# M8 straps run over the memories only. Over the rows, a horizontal M8
# strap would block the stacks of every rail of the other net beneath
# it along its whole length.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M8 -width $width -pitch $pitch -spacing [expr {$half - $width}] \
  -offset $offset
add_pdn_connect -grid memories -layers {M4 M9} -split_cuts $split
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114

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

set pll_strap $::env(PLL_STRAP_WIDTH)
set pll_pitch [expr {2.0 * [snap_step 6.0]}]
define_pdn_grid -name pll -voltage_domains PLL -macro -instances $::env(PLL_INSTANCE) \
  -grid_over_boundary
add_pdn_stripe -grid pll -layer M8 -width $pll_strap -pitch $pll_pitch \
  -spacing [expr {$pll_pitch / 2.0 - $pll_strap}] -offset [snap_step 3.0]
add_pdn_stripe -grid pll -layer M9 -width $pll_strap -pitch $pll_pitch \
  -spacing [expr {$pll_pitch / 2.0 - $pll_strap}] -offset [snap_step 3.0]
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
# Report
# ------------------------------------------------------------------
set report [open $::env(REPORT_DIR)/pdn.txt w]
puts $report [format "%-24s %.3f" strap_pitch_um $pitch]
puts $report [format "%-24s %.3f" strap_width_um $width]
puts $report [format "%-24s %d" channel_straps $channels]
puts $report [format "%-24s %d" m7_shapes_kept $kept]
puts $report [format "%-24s %d" m7_shapes_moved $moved]
puts $report [format "%-24s %d" m6_bridges $bridges]
close $report

write_db $::env(BUILD_DIR)/4_pdn.odb
