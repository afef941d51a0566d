# ==================================================================
# common.tcl
# Kit views and settings shared by the stages
# ==================================================================

set_thread_count $::env(THREADS)

# The kit's output-pin timing groups warn on every read
suppress_message STA 1212

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_kit_libs {} {
  foreach lib [concat $::env(SS_CELL_LIBS) $::env(SS_MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_kit_views {} {
  read_kit_lefs
  read_kit_libs
}

# Layer and wire parasitics for estimates before extraction. M8 and M9
# carry only power, and get the extraction rules' resistance so that
# the grid can be analysed.
proc set_kit_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc load_stage {odb} {
  read_db $odb
  read_kit_libs
}

# Slow and fast corners for the stages after the clock tree. The
# memories have one view, which serves both.
proc load_stage_corners {odb} {
  read_db $odb
  define_corners slow fast
  foreach lib [concat $::env(SS_CELL_LIBS) $::env(SS_MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FF_CELL_LIBS) $::env(FF_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# The SDCs hold scan_en constant in both modes. The flow sets it free,
# so that repair buffers its net, which reaches every flop.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

  # With scan_en free the lockup latches' paths into the core's scan
  # inputs are timed for hold from apb_clk to core_clk; sign-off finds
  # no such path in the functional mode, so they take no hold buffers.
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_false_path -hold -from $lockups
  }
}

# In shift mode the SDC holds scan_en at its port, which also holds the
# clock gates' test enable at 1. OpenSTA then drops the gates' rising
# clock arc and leaves the gated registers untimed, so the flow moves
# the constant to the scan flops' select pins, where it has the same
# effect on the data paths.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

# Flow-only margins at the memories' clock pins. Run r09's misses after
# routing lay at memory inputs: setup -57 ps at SS at the TRS memories'
# write data, whose long wires read 55 ps better at global routing than
# extracted, and hold -17.9 ps at FF. A clock uncertainty set on a pin
# takes the place of the clock's for the checks at that pin, so these
# values include the SDC's own 40 ps (setup) and 10 ps (hold). Sign-off
# reads the SDC alone.
proc memory_margins {} {
  set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  if {[llength $memories] == 0} {
    error "memory_margins: no memory in the design"
  }
  set pins [get_pins -of_objects $memories -filter "is_clock"]
  if {[llength $pins] != [llength $memories]} {
    error "memory_margins: [llength $pins] clock pins on [llength $memories] memories"
  }
  set_clock_uncertainty -setup $::env(MEMORY_SETUP_UNCERTAINTY_PS) $pins
  set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY_PS) $pins
}
