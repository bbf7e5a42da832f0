set project $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach vt {L R SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_libraries
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# Reads an SDC and stops on any object it names that is not in the design.
proc read_constraints {mode} {
  global project
  sta::redirect_string_begin
  set failed [catch {read_sdc $project/constraints/recanati_sfp_$mode.sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "reading the $mode constraints failed: $message"
  }
  set unmatched [regexp -all -line {^.*STA-[0-9]+.*not found.*$} $output]
  if {$unmatched} {
    error "$unmatched objects named in the $mode constraints are not in the design"
  }
}

# Stops when the timer finds an unconstrained endpoint, an unclocked register, a loop or an input without a delay.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {[string trim $output] ne ""} {
    error "check_setup reports the constraints incomplete"
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # The platform's clock estimate of 51 ohm/um is far above M5, where the tree runs.
  set_wire_rc -clock -layer M5
}
