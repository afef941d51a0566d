# ==================================================================
# eco_grid.tcl
# Grid shapes mended on the routed database, with no other change
# ==================================================================

# grid_fix.tcl removes metal, or adds it on M8, which carries no
# signal, so the routed wires stand as they are and nothing is routed
# again. This is the ECO that run r08 signed off: the timing ECO
# (eco_shift.tcl, eco.tcl, eco_route.tcl) placed and repaired cleanly,
# but its detailed routing on the routed database opened millions of
# markers in its first pass (runs/r08_eco.rst).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/grid_fix.tcl
read_db $::env(BUILD_DIR)/8_route.odb

fix_grid_stacks
fix_tall_m6_vias
fix_even_m4_pads

write_db $::env(BUILD_DIR)/8_eco_grid.odb
