# ==================================================================
# eco_route.tcl
# Detailed routing of the nets that the ECO changed
# ==================================================================

# Nets whose cells the ECO added, resized or moved have lost their
# wires and carry new guides; every other net keeps its wires. The
# router reads the database alone, as in route.tcl: in the repair
# session, with both corners' libraries and parasitics loaded, it
# reached 60 GB and stalled on swap.
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/8_eco_placed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The routed database keeps the global route's guides of every net, and
# the router routes each net that has guides again, beside its old
# wires: run r08's first attempt reached 2.4 million markers at 30% of
# the first pass. So only the nets without wires keep their guides.
set kept 0
set to_route 0
foreach net [[ord::get_db_block] getNets] {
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

detailed_route \
  -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -drc_report_iter_step 8 \
  -verbose 1
check_antennas

write_db $::env(BUILD_DIR)/8_eco.odb
