source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 7_resize
read_constraints func
set_parasitics

# READ CHAIN CELLS
# The read chain's links in the channels of B2|B3 and B4|B5 are one AND-OR cell a bit, with five or six signal pins
# in 0.54 um of row, and the placer packs them under their channel's south mouth (15.5 signal pins per um2 under the
# middle channel in run base_route_08, where the router's last markers stood). One site of padding on each side
# spreads them at this legalization. The padding is not kept in the database, so later stages may fill the gaps.
set chain_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^u_hcache_data\.channel_stage\[[02]\]\.link\[\d+\]$} [string map {\\ {}} [$net getName]]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match AO* [[$inst getMaster] getName]]} {
        error "read chain padding: [$net getName] is driven by [$inst getName], not an AND-OR cell"
      }
      lappend chain_cells [sta::find_instance [$inst getName]]
    }
  }
}
if {[llength $chain_cells] != 512} {
  error "read chain padding: [llength $chain_cells] link drivers found, 512 expected"
}
set_placement_padding -left 1 -right 1 -instances $chain_cells
puts "read chain padding: [llength $chain_cells] link drivers padded by one site on each side"

# LONG LINKS
# The links of channel_stage[2] run from the channel of B4|B5 to the middle channel, about 59 um. On the final
# database of run base_route_10, at the slow corner with extracted parasitics, their x1 drivers gave up to 0.324 ns of
# slew at the far pin, against the 0.32 ns limit, and 39 of those pins lay over 0.25 ns; the x2 drivers in the fastest
# flavour stayed under 0.2 ns. Every driver of that stage becomes AO22x2_ASAP7_75t_SL here, one site wider, before
# legalization, so that the router routes the larger pins; upsizing on the routed database left router markers
# at the east mouth (runs/base_route_10.rst).
set upsized 0
foreach cell $chain_cells {
  if {![regexp {channel_stage\[2\]} [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![string match AO22x* $master]} {
    error "long links: [get_full_name $cell] is $master, not AO22"
  }
  if {$master ne "AO22x2_ASAP7_75t_SL"} {
    replace_cell $cell AO22x2_ASAP7_75t_SL
    incr upsized
  }
}
puts "long links: $upsized drivers of channel_stage\[2\] made AO22x2_ASAP7_75t_SL"

# LEGALIZATION
# Repair buffers that land in a pin channel have to leave it. The limit is read in microns, 500 by 160 um, wider
# than the core, so it never binds.
detailed_placement -max_displacement {500 160}

# SETUP REPAIR AFTER LEGALIZATION
# Buffers pushed out of the channels lengthen a few bank input paths; a short repair and an incremental
# legalization take that back.
estimate_parasitics -placement
set_dont_use_cells
repair_timing -setup -setup_margin 0 -max_passes 3
detailed_placement -max_displacement {500 160}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# BARRED CELL CHECK
# Only scan flops and clock gates, which the netlist brings, may be of a barred cell in the placed database.
set barred {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master] && ![regexp {^(SDFH|ICG)} $master]} {
      lappend barred "[$inst getName] ($master)"
    }
  }
}
if {[llength $barred]} {
  error "[llength $barred] barred cells in the placed database:\n[join [lrange $barred 0 19] \n]"
}
puts "barred cells: none in the placed database but scan flops and clock gates"

write_stage 8_detail_place
