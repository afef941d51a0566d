# ==================================================================
# parasitics.tcl
# Extraction of the routed database for both corners
# ==================================================================

# The technology LEF gives the cut layers no resistance, so extraction
# leaves every via at zero ohms; the platform's setRC.tcl gives each one
# (in kilohms) for estimates only. Extraction after routing takes them
# from the cut layers, so they are set there, in ohms.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set file $::env(PLATFORM_DIR)/setRC.tcl
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      set layer [$tech findLayer $name]
      if {$layer == "NULL"} {
        error "parasitics: $file names cut layer $name, which the technology lacks"
      }
      $layer setResistance [expr {double($kohm) * 1000.0}]
      incr count
    }
  }
  close $in
  if {$count == 0} {
    error "parasitics: no via resistance found in $file"
  }
  puts "parasitics: resistance set on $count cut layers from $file"
}

# Extraction annotates the session's timing only partly when two
# corners are loaded: the ECO of run r07 and its final report read the
# routed wires without their parasitics (setup +88.5 ps, hold -79.5 ps
# at the memories, against -44.5 ps and -24.7 ps from sign-off's
# extraction of the same database, which the flow's libraries reproduce
# exactly when its SPEF is read for each corner). So the extraction is
# written to a SPEF and read back for each corner.
proc extract_routed {spef} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
