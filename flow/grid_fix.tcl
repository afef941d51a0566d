# ==================================================================
# grid_fix.tcl
# Via stack shapes of the rail-to-M9 stacks that break the kit's deck
# ==================================================================

# Run r07's sign-off DRC found three rules broken at every rail-to-M9
# stack of the core grid (pdn.tcl), none of them seen by the router:
#
# - M6.AUX.3 (M6 may not bend): the single M5-M6 cut's via draws a
#   0.046 x 0.054 um M6 pad across the 0.032 um M6 bar that joins the
#   split M6-M7 cuts, so the union is a cross.
# - M8.W.1 and M8.L.1 (M8 at least 40 nm wide, no edge under 40 nm):
#   the split M7-M8 cuts' vias and pdngen's fill between them draw M8
#   0.032 um tall beside the M8-M9 via's 0.040 um landing.
#
# Both fixes stay inside the metal already drawn, or on M8, which
# carries no signal wire, so they need no new routing:
#
# - each M5-M6 via that sits on an M6 bar of its own net is replaced by
#   one whose M6 pad has the bar's height (the cut's own height, which
#   is also what the deck's V5.M6.AUX.2 asks for), and pdngen's taller
#   M6 fill around such a cut (memory grid) is removed, the bar
#   covering its width;
# - the M8 shapes of each stack are covered by one rectangle as tall as
#   the M8-M9 via's landing.

proc grid_fix_via {box} {
  set via [$box getTechVia]
  if {$via == "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# A copy of a block via whose M6 pad is cut down to the V5 cut's height
proc grid_fix_short_via {block via} {
  set name "[$via getName]_m6_cut_height"
  set short [$block findVia $name]
  if {$short != "NULL"} {
    return $short
  }
  set cut_y0 ""
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getName] == "V5"} {
      set cut_y0 [$shape yMin]
      set cut_y1 [$shape yMax]
    }
  }
  set short [odb::dbVia_create $block $name]
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getName] == "M6"} {
      odb::dbBox_create $short $layer [$shape xMin] $cut_y0 [$shape xMax] $cut_y1
    } else {
      odb::dbBox_create $short $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $short
}

proc fix_grid_stacks {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$tech getDbUnitsPerMicron]
  set m8    [$tech findLayer M8]
  set m8_min [$m8 getWidth]
  set merge [expr {round(0.05 * $dbu)}]

  set vias_replaced 0
  set fills_dropped 0
  set m8_covers     0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    # M6 bars of this net, by their centre line; the core grid and the
    # memories' grid draw them in wires of their own
    set bars [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] == "M6"} {
          dict lappend bars [expr {[$box yMin] + [$box yMax]}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {

      set m8_rows [dict create]
      set replace {}
      set drop    {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          # pdngen's M6 fill around a single M5-M6 cut, taller than the
          # bar that runs through it, makes the same cross
          if {[[$box getTechLayer] getName] == "M6" && [$box getWireShapeType] == "DRCFILL" \
              && [dict exists $bars [expr {[$box yMin] + [$box yMax]}]]} {
            foreach bar [dict get $bars [expr {[$box yMin] + [$box yMax]}]] {
              lassign $bar bx0 by0 bx1 by1
              if {$bx0 <= [$box xMin] && [$box xMax] <= $bx1 && [$box getDY] > $by1 - $by0} {
                lappend drop $box
                break
              }
            }
          }
          if {[[$box getTechLayer] getName] == "M8" && [$box getDY] < $m8_min} {
            dict lappend m8_rows [expr {[$box yMin] + [$box yMax]}] \
              [list [$box xMin] [$box xMax] [$box getDY] 0]
          }
          continue
        }
        set via [grid_fix_via $box]
        lassign [$box getViaXY] x y
        set layers {}
        foreach shape [$via getBoxes] {
          dict set layers [[$shape getTechLayer] getName] \
            [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                  [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
        # M5-M6 via with a pad taller than its cut, on a bar of its net
        if {[dict exists $layers V5] && [dict exists $layers M6]} {
          lassign [dict get $layers V5] cx0 cy0 cx1 cy1
          lassign [dict get $layers M6] px0 py0 px1 py1
          if {$py1 - $py0 > $cy1 - $cy0 && [dict exists $bars [expr {$cy0 + $cy1}]]} {
            foreach bar [dict get $bars [expr {$cy0 + $cy1}]] {
              lassign $bar bx0 by0 bx1 by1
              if {$bx0 <= $px0 && $px1 <= $bx1 && $by0 <= $cy0 && $cy1 <= $by1} {
                lappend replace [list $box $via $x $y]
                break
              }
            }
          }
        }
        # M8 landings of the M7-M8 and M8-M9 vias
        if {[dict exists $layers M8] && ([dict exists $layers V7] || [dict exists $layers V8])} {
          lassign [dict get $layers M8] mx0 my0 mx1 my1
          if {$my1 - $my0 <= $m8_min} {
            dict lappend m8_rows [expr {$my0 + $my1}] \
              [list $mx0 $mx1 [expr {$my1 - $my0}] [dict exists $layers V8]]
          }
        }
      }

      foreach box $drop {
        odb::dbSBox_destroy $box
        incr fills_dropped
      }
      foreach item $replace {
        lassign $item box via x y
        set type  [$box getWireShapeType]
        set short [grid_fix_short_via $block $via]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $short $x $y $type
        incr vias_replaced
      }

      # Each run of M8 shapes on one centre line that holds an M8-M9
      # landing and a shape below the minimum width gets one cover.
      dict for {centre spans} $m8_rows {
        set spans [lsort -integer -index 0 $spans]
        set groups {}
        set group {}
        foreach span $spans {
          if {[llength $group] && [lindex $span 0] > [dict get $group x1] + $merge} {
            lappend groups $group
            set group {}
          }
          if {![llength $group]} {
            set group [dict create x0 [lindex $span 0] x1 [lindex $span 1] height 0 landing 0 thin 0]
          }
          dict set group x1 [expr {max([dict get $group x1], [lindex $span 1])}]
          dict set group height [expr {max([dict get $group height], [lindex $span 2])}]
          if {[lindex $span 3]} {
            dict set group landing 1
          }
          if {[lindex $span 2] < $m8_min} {
            dict set group thin 1
          }
        }
        if {[llength $group]} {
          lappend groups $group
        }
        foreach group $groups {
          if {![dict get $group landing] || ![dict get $group thin]} {
            continue
          }
          set half [expr {max($m8_min, [dict get $group height]) / 2}]
          set y    [expr {$centre / 2}]
          odb::dbSBox_create $swire $m8 [dict get $group x0] [expr {$y - $half}] \
            [dict get $group x1] [expr {$y + $half}] DRCFILL
          incr m8_covers
        }
      }
    }
  }
  puts "grid_fix: $vias_replaced M5-M6 vias cut to the bar height, $fills_dropped M6 fills inside bars removed, $m8_covers M8 covers"
  return [list $vias_replaced $fills_dropped $m8_covers]
}

# A copy of a via whose M6 pad is split into strips at the given rows
# (relative to the via's origin), each with the via's M5-M6 cut columns
proc grid_fix_row_via {block via rows} {
  set index 0
  while {[$block findVia "[$via getName]_m6_rows_$index"] != "NULL"} {
    incr index
  }
  set rowed [odb::dbVia_create $block "[$via getName]_m6_rows_$index"]
  set columns {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    switch [$layer getName] {
      V5 {
        set column [list [$shape xMin] [$shape xMax]]
        if {$column ni $columns} {
          lappend columns $column
        }
        set v5 $layer
      }
      M6 {
        set m6 $layer
        set m6_x [list [$shape xMin] [$shape xMax]]
      }
      default {
        odb::dbBox_create $rowed $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach row $rows {
    lassign $row y0 y1
    odb::dbBox_create $rowed $m6 [lindex $m6_x 0] $y0 [lindex $m6_x 1] $y1
    foreach column $columns {
      odb::dbBox_create $rowed $v5 [lindex $column 0] $y0 [lindex $column 1] $y1
    }
  }
  return $rowed
}

proc fix_tall_m6_vias {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m6    [$tech findLayer M6]
  set limit [expr {round(0.64 * [$tech getDbUnitsPerMicron])}]
  set fixed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set tall {}
      set v6_cuts {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [grid_fix_via $box]
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          set name [[$shape getTechLayer] getName]
          if {$name == "M6" && [$shape getDY] > $limit} {
            lappend tall [list $box $via $x $y \
              [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          } elseif {$name == "V6"} {
            lappend v6_cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
      foreach item $tall {
        lassign $item box via x y x0 y0 x1 y1
        set rows {}
        foreach cut $v6_cuts {
          lassign $cut cx0 cy0 cx1 cy1
          if {$cx1 > $x0 && $cx0 < $x1 && $cy0 >= $y0 && $cy1 <= $y1} {
            set row [list [expr {$cy0 - $y}] [expr {$cy1 - $y}]]
            if {$row ni $rows} {
              lappend rows $row
            }
          }
        }
        if {![llength $rows]} {
          error "grid_fix: [$via getName] at $x $y has an M6 pad over 0.64 um and no M6-M7 cut on it"
        }
        set type  [$box getWireShapeType]
        set rowed [grid_fix_row_via $block $via [lsort -integer -index 0 $rows]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $rowed $x $y $type
        incr fixed
      }
    }
  }
  puts "grid_fix: $fixed vias with M6 pads over 0.64 um split into strips at their M6-M7 cuts"
  return $fixed
}

proc fix_even_m4_pads {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m4    [$tech findLayer M4]
  set unit  [$m4 getWidth]
  set fixed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set replace {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [grid_fix_via $box]
        set pad ""
        set cut_y0 ""
        foreach shape [$via getBoxes] {
          switch [[$shape getTechLayer] getName] {
            M4 { set pad $shape }
            V4 {
              if {$cut_y0 == "" || [$shape yMin] < $cut_y0} { set cut_y0 [$shape yMin] }
              if {$cut_y0 == "" || ![info exists cut_y1] || [$shape yMax] > $cut_y1} { set cut_y1 [$shape yMax] }
            }
          }
        }
        if {$pad == "" || $cut_y0 == ""} {
          unset -nocomplain cut_y1
          continue
        }
        set height [$pad getDY]
        if {$height % $unit == 0 && ($height / $unit) % 2 == 0 && $height <= 20 * $unit} {
          lappend replace [list $box $via $pad $cut_y0 $cut_y1]
        }
        unset -nocomplain cut_y1
      }
      foreach item $replace {
        lassign $item box via pad cut_y0 cut_y1
        set height [expr {[$pad getDY] - $unit}]
        if {$height < $cut_y1 - $cut_y0} {
          error "grid_fix: [$via getName] has cuts taller than an odd multiple of M4's width below its pad"
        }
        set centre [expr {([$pad yMin] + [$pad yMax]) / 2}]
        set y0 [expr {$centre - $height / 2}]
        set y1 [expr {$y0 + $height}]
        if {$y0 > $cut_y0 || $y1 < $cut_y1} {
          error "grid_fix: [$via getName]'s cut M4 pad would not hold its cuts"
        }
        set name "[$via getName]_m4_odd"
        set odd [$block findVia $name]
        if {$odd == "NULL"} {
          set odd [odb::dbVia_create $block $name]
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] == "M4"} {
              odb::dbBox_create $odd $m4 [$shape xMin] $y0 [$shape xMax] $y1
            } else {
              odb::dbBox_create $odd [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
        }
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $odd $x $y $type
        incr fixed
      }
    }
  }
  puts "grid_fix: $fixed vias with M4 pads of an even multiple of M4's width cut by one width"
  return $fixed
}
