source $::env(PROJECT_ROOT)/flow/common.tcl
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "10_cts_repair"}]
set router [expr {[info exists ::env(TRIAL_ROUTER)] ? $::env(TRIAL_ROUTER) : "fastroute"}]
read_stage $stage

# TRIAL GLOBAL ROUTE
# A stage's database routed globally with the flow's layers and adjustment, without repair and without writing a
# database. TRIAL_ROUTER=cugr routes with the CUGR engine in place of FastRoute, and TRIAL_ADJUSTMENT sets one share
# of tracks held back on M2 to M7 in place of the flow's shares by layer.
set adjustment [expr {[info exists ::env(TRIAL_ADJUSTMENT)] ? $::env(TRIAL_ADJUSTMENT) : ""}]
source $project/flow/route_layers.tcl
set_global_route_layers $adjustment
if {$adjustment eq ""} {
  set adjustment flow
}
set options [list -congestion_report_file $build/reports/trial_${router}_${adjustment}_congestion.rpt -verbose \
  -allow_congestion]
switch $router {
  fastroute { }
  cugr { lappend options -use_cugr }
  default { error "TRIAL_ROUTER is fastroute or cugr, not $router" }
}
global_route {*}$options
foreach layer {M2 M4 M5 M6} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -width 1000 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/reports/trial_${router}_${adjustment}_congestion_$layer.png
  gui::dump_heatmap Routing $build/reports/trial_${router}_${adjustment}_congestion_$layer.csv
}

# BAND FIGURES
# Median usage and the share of global-route cells over 100%, in each band and over the macro row, from the tables
# just written. A cell belongs to a band only if it lies wholly inside it.
set row_bottom 1e9
set row_top -1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set row_bottom [expr {min($row_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  set row_top [expr {max($row_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set figures [open $build/reports/trial_${router}_${adjustment}_bands.txt w]
foreach layer {M2 M4 M5 M6} {
  set usage [dict create north {} row {} south {}]
  set table [open $build/reports/trial_${router}_${adjustment}_congestion_$layer.csv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$y0 >= $row_top} {
      dict lappend usage north $value
    } elseif {$y1 <= $row_bottom} {
      dict lappend usage south $value
    } elseif {$y0 >= $row_bottom && $y1 <= $row_top} {
      dict lappend usage row $value
    }
  }
  close $table
  set line [format "%-3s" $layer]
  foreach band {north row south} {
    set values [lsort -real [dict get $usage $band]]
    if {![llength $values]} {
      error "no $layer congestion cells in the $band band"
    }
    set median [lindex $values [expr {[llength $values] / 2}]]
    set over 0
    foreach value $values {
      if {$value > 100.0} { incr over }
    }
    set share [expr {100.0 * $over / [llength $values]}]
    append line [format "  %s %4.0f%% median, %4.1f%% over 100%%" $band $median $share]
  }
  puts $figures $line
  puts $line
}

# PATCH ABOVE BANKS 2 AND 3
# The same figures for the north band's bottom 16.44 um (up to y = 135 um) at x 90 to 140 um, where run base_route_03's
# detailed route left 2,303 of its 2,417 markers, and for the same strip of band at x 20 to 55 and 165 to 200 um, the
# mouths of the other two channels.
foreach layer {M2 M4 M5 M6} {
  set usage [dict create patch {} mouths {}]
  set table [open $build/reports/trial_${router}_${adjustment}_congestion_$layer.csv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$y0 < $row_top || $y1 > $row_top + 16.44} continue
    if {$x0 >= 90.0 && $x1 <= 140.0} {
      dict lappend usage patch $value
    } elseif {($x0 >= 20.0 && $x1 <= 55.0) || ($x0 >= 165.0 && $x1 <= 200.0)} {
      dict lappend usage mouths $value
    }
  }
  close $table
  set line [format "%-3s" $layer]
  foreach part {patch mouths} {
    set values [lsort -real [dict get $usage $part]]
    if {![llength $values]} {
      error "no $layer congestion cells in the $part strip"
    }
    set over 0
    foreach value $values {
      if {$value > 100.0} { incr over }
    }
    append line [format "  %s %4.0f%% median, %4.1f%% over 100%%" $part [lindex $values [expr {[llength $values] / 2}]] \
      [expr {100.0 * $over / [llength $values]}]]
  }
  puts $figures $line
  puts $line
}
close $figures

# DEMAND BY CLASS
# TRIAL_TRACE=1 charges the nets' guides of this route to units and bus classes as well (a build with its units kept).
if {[info exists ::env(TRIAL_TRACE)] && $::env(TRIAL_TRACE)} {
  set ::env(TRACE_REPORT) $build/reports/trial_${router}_${adjustment}_demand.txt
  source $project/scripts/demand_trace.tcl
}
