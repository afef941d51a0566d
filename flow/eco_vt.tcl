# ==================================================================
# eco_vt.tcl
# Threshold-voltage swaps chosen on the routed and extracted ECO database
# ==================================================================

# Routing the whole block again after the timing ECO moves wires, and run
# r11's final report then read setup -2.5 ps at SS on five paths, the
# worst to the TRS memories' write data (long buffered wires). A cell swapped to its
# SLVT twin keeps its footprint and pins, so no wire changes and no new
# routing is needed. Only combinational cells on the failing paths are
# swapped: flops, hold buffers and delay cells keep their threshold, so
# that no hold or scan path loses delay it was given on purpose. Hold is
# read again after the swaps in the functional mode, and any swap on a
# path that then misses hold is taken back. The shift mode is not read
# here, though it also times data paths into the registers left out of
# the chains (the synchronizers) and into the ports, and a swap can only
# shorten a path's hold slack there. Its hold is reported after the
# final stage (report_final.tcl), and sign-off times both modes.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_stage_corners $::env(BUILD_DIR)/8_eco.odb
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
extract_routed $::env(BUILD_DIR)/8_eco_vt.spef

set block  [ord::get_db_block]
set margin $::env(VT_SWAP_MARGIN_PS)

proc slvt_twin {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return NULL
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base]} {
    return NULL
  }
  if {[regexp {^(HB|ICG|DLL|DHL|TIE)} [$master getName]]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}SL]
}

proc worst {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# Path ends under a slack in ps; the slack is read from each path end
# in seconds, so a unit taken wrongly by the search cannot widen it
proc ends_under {kind limit} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit] {
    if {[$path_end slack] * 1e12 < $limit} {
      lappend ends $path_end
    }
  }
  return $ends
}

# Cells driving the data path of each path end, start point excluded
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] != "output"} {
      continue
    }
    set name [get_full_name $pin]
    lappend cells [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  return [lrange $cells 1 end]
}

set swapped [dict create]
set start [worst max]
puts [format "eco_vt: setup WNS %.1f ps at the start, margin %.1f ps" $start $margin]
for {set round 1} {$round <= 10} {incr round} {
  set ends [ends_under max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach path_end $ends {
    foreach name [path_cells $path_end] {
      set inst [$block findInst $name]
      if {$inst == "NULL" || [dict exists $swapped $name] || [regexp {^(hold|test_clk)} $name]} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin == "NULL"} {
        continue
      }
      dict set swapped $name [[$inst getMaster] getName]
      replace_cell $name [$twin getName]
      incr count
    }
  }
  puts [format "eco_vt: round %d, %d endpoints under %.1f ps, %d cells swapped, setup WNS %.1f ps" \
    $round [llength $ends] $margin $count [worst max]]
  if {$count == 0} {
    break
  }
}

# A swap on a path that misses hold in either mode is taken back
proc take_back {mode} {
  global swapped
  set back 0
  foreach path_end [ends_under min 0] {
    foreach point [get_property $path_end points] {
      set pin  [get_full_name [get_property $point pin]]
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $swapped $name]} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        incr back
      }
    }
  }
  puts [format "eco_vt: %s hold WNS %.1f ps, %d swaps taken back" $mode [worst min] $back]
}
take_back func

puts [format "eco_vt: %d cells on SLVT twins; setup WNS %.1f ps (from %.1f), hold WNS %.1f ps" \
  [dict size $swapped] [worst max] $start [worst min]]

# Extraction rewrites every routed wire of this session without the
# router's patches (run r11: its database had no RECT patch left, against
# 293,663 before, and sign-off's drc found 59,564 V1 enclosure markers
# in the GDS). So this session writes only the swaps, and a fresh
# session of the routed database applies them (eco_vt_apply.tcl).
set out [open $::env(BUILD_DIR)/8_eco_vt_swaps.txt w]
dict for {name master} $swapped {
  puts $out "$name [[[$block findInst $name] getMaster] getName]"
}
close $out
