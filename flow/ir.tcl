# ==================================================================
# ir.tcl
# Static drop of the four supply nets at placement
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
set bump_procs_only 1
source $::env(FLOW_DIR)/bumps.tcl

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(BUILD_DIR)/5_place.odb
}
read_db $database
set block [ord::get_db_block]

# Cells that the stages add after the power grid (placement buffers,
# clock and repair buffers) reach their supply nets only at the final
# stage's global_connect, so the analysis connects them here, by the
# grid's rules stored in the database, without writing it back. Every
# supply pin must then be on a net: a cell left off its rails draws no
# current in the analysis, and its drop would be left out unseen, as it
# was up to commit 3d97e0d (18,920 supply pins on no net in run r13's
# placed database, 23,962 after its tree stage).
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "ir: [llength $unconnected] supply pins on no net in $database, first [lrange $unconnected 0 4]"
}

# ------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------
# The drop limit holds at the typical corner, so the slow views that
# the stages read are swapped for their typical twins.
proc typical_view {path} {
  set typical [string map {_SS_ _TT_ _ss. _tt.} $path]
  if {$typical == $path || ![file readable $typical]} {
    error "ir: no typical view beside $path"
  }
  return $typical
}

foreach lib $::env(SS_CELL_LIBS) {
  read_liberty [typical_view $lib]
}
foreach lib $::env(SS_MACRO_LIBS) {
  if {[string match *fakeram* $lib]} {
    read_liberty $lib
  } else {
    read_liberty [typical_view $lib]
  }
}

read_sdc $::env(FUNC_SDC)
set_kit_rc
estimate_parasitics -placement

# ------------------------------------------------------------------
# Limits and macro power
# ------------------------------------------------------------------
set limit_pct ""
set macro_mw  [dict create]
set limits [open $::env(LIMITS_FILE)]
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit_pct $value
  } elseif {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits
if {$limit_pct == "" || [dict size $macro_mw] == 0} {
  error "ir: no ir_drop_pct or macro_mw entries in $::env(LIMITS_FILE)"
}

# Vectorless: every net toggles at IR_ACTIVITY of its clock's rate,
# because OpenSTA's default activity reads half the logic power of the
# sign-off's workload. OpenSTA gives NaN when a global activity comes
# before any power has been found, so the default is evaluated first.
set scene [sta::cmd_scene]
sta::design_power $scene
set_power_activity -global -activity $::env(IR_ACTIVITY)
set design [sta::design_power $scene]
if {[catch {expr {([lindex $design 3] - [lindex $design 19]) * 1e3}} logic_mw] \
    || !($logic_mw > 0.0 && $logic_mw < 1e4)} {
  error "ir: no design power at activity $::env(IR_ACTIVITY)"
}

# PSM adds a power set on an instance to the instance's own power from
# STA, so each macro draws its figure of the limits on top of its
# Liberty power.
set macros 0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set watts   [expr {[dict get $macro_mw $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_total [expr {$macro_total + ($watts + $liberty) * 1e3}]
  incr macros
}
if {$macros == 0} {
  error "ir: no instance of [dict keys $macro_mw] in the design"
}

# ------------------------------------------------------------------
# Clock nets before the tree
# ------------------------------------------------------------------
# Before the tree is built a clock is one net from its root cell, which
# then carries the switching power of the whole net in one spot. The
# tree will spread that power over buffers beside the registers, so here
# it goes to the registers themselves: the root gets the negative of its
# switching power and each register a share. Only the ideal clocks have
# over spread_fanout pins at placement.
set spread_fanout 1000
set spread_nets   0
set spread_mw     0.0
set extra         [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] <= $spread_fanout} {
    continue
  }
  set driver ""
  set sinks  {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver == "" || [[$driver getMaster] isBlock] || [llength $sinks] == 0} {
    continue
  }
  set switching [lindex [sta::instance_power [sta::find_instance [$driver getName]] $scene] 1]
  set_pdnsim_inst_power -inst [$driver getName] -power [expr {-$switching}]
  set share [expr {$switching / [llength $sinks]}]
  foreach sink $sinks {
    set name [$sink getName]
    if {![dict exists $extra $name]} {
      dict set extra $name 0.0
    }
    dict set extra $name [expr {[dict get $extra $name] + $share}]
  }
  set spread_mw [expr {$spread_mw + $switching * 1e3}]
  incr spread_nets
}
dict for {name watts} $extra {
  set_pdnsim_inst_power -inst $name -power $watts
}

foreach net {VDD VDDPLL} {
  set_pdnsim_net_voltage -net $net -voltage $::env(SUPPLY_VOLTAGE)
}

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------
# Each feed point is a source of one node's size on M9, like a point of
# the sign-off's sources, so the drop across a bump's pad counts.
set results [dict create]
set failed  {}
foreach net {VDD VSS VDDPLL VSSPLL} {
  set voltage [expr {[string match VSS* $net] ? 0.0 : $::env(SUPPLY_VOLTAGE)}]
  set vsrc    $::env(REPORT_DIR)/ir_$net.vsrc
  set points  {}
  utl::teeStringBegin
  set status [catch {
    set points [feed_points $block $net]
    set out [open $vsrc w]
    foreach point $points {
      puts $out [format "%.3f,%.3f,0.001,%.3f" {*}$point $voltage]
    }
    close $out
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::env(REPORT_DIR)/ir_$net.csv \
      -error_file $::env(REPORT_DIR)/ir_$net.rpt
  } message]
  set text [utl::teeStringEnd]
  if {$status || ![regexp {Worstcase IR drop:\s*(\S+) V} $text -> worst] \
      || ![regexp {Average IR drop\s*:\s*(\S+) V} $text -> average]} {
    lappend failed $net
    dict set results $net [list "" "" "" "" [llength $points] [string range $message 0 60]]
    continue
  }

  # Worst drop at a standard cell's pin, apart from the macros' pins
  set cell_worst 0.0
  set csv [open $::env(REPORT_DIR)/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name - - - - node
    set inst [$block findInst $name]
    if {$inst == "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set drop [expr {$voltage == 0.0 ? $node : $voltage - $node}]
    set cell_worst [expr {max($cell_worst, $drop)}]
  }
  close $csv
  dict set results $net [list [expr {$worst * 1e3}] [expr {100.0 * $worst / $::env(SUPPLY_VOLTAGE)}] \
    [expr {$average * 1e3}] [expr {$cell_worst * 1e3}] [llength $points] ""]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set report [open $::env(REPORT_DIR)/ir.txt w]
puts $report "database      $database"
puts $report [format "supply        %.3f V, limit %.2f%% (%.1f mV)" $::env(SUPPLY_VOLTAGE) $limit_pct \
  [expr {10.0 * $limit_pct * $::env(SUPPLY_VOLTAGE)}]]
puts $report [format "power         %.1f mW logic at activity %s, %.1f mW on %d macros" \
  $logic_mw $::env(IR_ACTIVITY) $macro_total $macros]
puts $report [format "clock spread  %.1f mW of %d ideal clock nets moved to their registers" $spread_mw $spread_nets]
puts $report ""
puts $report [format "%-8s %10s %8s %12s %14s %8s  %s" net worst_mv worst_pct average_mv cell_worst_mv sources status]
set over {}
dict for {net row} $results {
  lassign $row worst pct average cell points message
  if {$net in $failed} {
    puts $report [format "%-8s %10s %8s %12s %14s %8d  FAIL %s" $net - - - - $points $message]
    continue
  }
  set status PASS
  if {$pct > $limit_pct} {
    set status FAIL
    lappend over $net
  }
  puts $report [format "%-8s %10.2f %8.2f %12.2f %14.2f %8d  %s" $net $worst $pct $average $cell $points $status]
}
close $report
puts [exec cat $::env(REPORT_DIR)/ir.txt]

if {[llength $failed]} {
  error "ir: no analysis of [join $failed {, }]"
}
if {[llength $over]} {
  error "ir: drop over $limit_pct% on [join $over {, }]"
}
