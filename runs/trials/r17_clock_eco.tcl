# ==================================================================
# r17_clock_eco.tcl
# Trial: late leaf drivers of the core clock, upsized on extracted wires
# ==================================================================
# A trial of run r17 (runs/r17_trunk_rows.rst, section 6), not part of
# the flow: it made the latest register later in every round, and no
# stage sources it. runs/trials/r17_clock_eco_run.tcl ran it on a routed
# database with its SPEF at SS.
#
# The clock stage balances the tree on placement parasitics, with every
# clock wire taken as M5, and that estimate cannot rank the last few
# picoseconds: on the routed, extracted trial of commit f26dd9f the
# latest registers hung on clock gates under clk_core_0_1_3_2 (353.6 ps
# at SS), which the clock stage's estimate of the same tree did not rank
# among its twelve latest leaf drivers (runs/r17_clock_eco.rst). Here
# each leaf driver whose latest register is clocked after
# CLOCK_ECO_LIMIT_PS from CLOCK_ECO_ROOT takes the next cell of its
# chain in CLOCK_ECO_SIZES, and the arrivals are read again, for at
# most CLOCK_ECO_ROUNDS rounds. A larger gate loads its parent's net
# more, so its siblings can come later in the next round. The limit
# sits below the specification's 350 ps by the change that the ECO's
# own routing makes.

# The next cell of a master in CLOCK_ECO_SIZES (chains of names joined
# by ':'), or "" where it has none
proc clock_eco_next {master} {
  foreach chain $::env(CLOCK_ECO_SIZES) {
    set cells [split $chain :]
    set index [lsearch -exact $cells $master]
    if {$index >= 0 && $index < [llength $cells] - 1} {
      return [lindex $cells [expr {$index + 1}]]
    }
  }
  return ""
}

# Latest register clock-pin arrival below each leaf driver of a clock,
# from the root pin, as a dict of driver pin name to ps; every register
# pin without an arrival is an error
proc clock_eco_leaves {clock root} {
  set origin [get_property [get_pins $root] arrival_max_rise]
  if {![string is double -strict $origin]} {
    error "clock_eco: no arrival at $root"
  }
  set leaves [dict create]
  set pins 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_eco: no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {$arrival - $origin}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock_eco: [get_full_name $pin] has [llength $driver] drivers"
    }
    set name [get_full_name $driver]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $arrival} {
      dict set leaves $name $arrival
    }
    incr pins
  }
  if {$pins == 0} {
    error "clock_eco: no register clock pins on $clock"
  }
  return $leaves
}

proc clock_eco {} {
  set clock $::env(CLOCK_ECO_CLOCK)
  set root  $::env(CLOCK_ECO_ROOT)
  set limit $::env(CLOCK_ECO_LIMIT_PS)
  set upsized 0
  for {set round 1} {1} {incr round} {
    set leaves [clock_eco_leaves $clock $root]
    set latest [tcl::mathfunc::max {*}[dict values $leaves]]
    set late {}
    dict for {name arrival} $leaves {
      if {$arrival > $limit} {
        lappend late $name
      }
    }
    if {[llength $late] == 0 || $round > $::env(CLOCK_ECO_ROUNDS)} {
      break
    }
    set changed 0
    foreach name $late {
      set inst   [get_cells -of_objects [get_pins $name]]
      set master [get_property $inst ref_name]
      set next   [clock_eco_next $master]
      if {$next != ""} {
        replace_cell $inst $next
        incr changed
      }
    }
    puts [format "clock_eco: round %d: latest %.1f ps, %d leaf drivers over %.1f ps, %d upsized" \
      $round $latest [llength $late] $limit $changed]
    incr upsized $changed
    if {$changed == 0} {
      break
    }
  }
  puts [format "clock_eco: latest %.1f ps from %s, %d leaf drivers over %.1f ps, %d upsized in all" \
    $latest $root [llength $late] $limit $upsized]
  return $upsized
}
