# ==================================================================
# route.tcl
# Detailed routing
# ==================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/7_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The kit's technology LEF has no antenna rules and no diode cell, so
# the repair finds nothing to do; it stays so that a kit with rules
# gets its diodes before the wires are drawn.
repair_antennas

detailed_route \
  -output_drc $::env(REPORT_DIR)/8_route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -drc_report_iter_step 8 \
  -verbose 1

check_antennas
write_db $::env(BUILD_DIR)/8_route.odb
