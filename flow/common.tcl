set project $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Reads the cell libraries of one process corner (SS or FF), into a named analysis corner when one is given. The two
# macros come with a typical view only, which both corners take (the SDC derates them by 10%).
proc read_corner_libraries {process {corner ""}} {
  global platform
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {L R SL} {
    foreach group {AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
                   OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib
                   SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz} {
      read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty {*}$where $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty {*}$where $platform/lib/NLDM/fakeregfile_128x64.lib
}

# The slow corner alone: synthesis, placement and the tree are judged there.
proc read_libraries {} {
  global platform
  source $platform/liberty_suppressions.tcl
  read_corner_libraries SS
}

# Slow and fast corners together, for setup and hold repair after the tree. Figures that depend on one corner's clock
# latency (port budgets, the macro clock lead) are taken in sessions with one corner loaded.
proc read_libraries_both {} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  read_corner_libraries SS slow
  read_corner_libraries FF fast
}

proc read_stage {name {corners slow}} {
  global build
  read_db $build/$name.odb
  switch $corners {
    slow { read_libraries }
    fast { source $::platform/liberty_suppressions.tcl; read_corner_libraries FF }
    both { read_libraries_both }
    default { error "read_stage: corners are slow, fast or both, not $corners" }
  }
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

# Bars the platform's and the project's excluded cells in every library loaded, so that a second corner's copies are
# barred too.
proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# PORT BUFFERS
# Sign-off's electrical check wants a buffer (or pad) between each port that switches and the logic. Returns the
# ports whose net reaches a cell other than a buffer; clock ports are left to the tree, and ports whose net reaches
# no cell (a tied scan output before stitching) are not counted.
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![info exists buffer($master)]} {
        set cell [get_lib_cells -quiet */$master]
        set buffer($master) [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
      }
      if {!$buffer($master)} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
