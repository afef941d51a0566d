# ==================================================================
# eco_route.tcl
# Detailed routing of the nets that the ECO changed
# ==================================================================

# Nets whose cells the ECO added, resized or moved have lost their
# wires and carry new guides; every other net keeps its wires. The
# router reads the database alone, as in route.tcl.
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/8_eco_placed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -drc_report_iter_step 8 \
  -verbose 1
check_antennas

write_db $::env(BUILD_DIR)/8_eco.odb
