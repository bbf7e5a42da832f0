# Stitches the placed scan flops into 16 chains: chains 0 to 14 on core_clk, chain 15 on ring_clk.
set block [ord::get_db_block]

# Clock port behind a flop's CLK, through clock gates and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# FLOPS BY CLOCK
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# Orders flops in a serpentine, down the west half of a slice and up its east half, so each chain starts and ends on
# the north edge where its scan ports are.
proc serpentine {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $flops $half end]]
  return [concat $down $up]
}

# Scan port indices ordered west to east by their pins.
proc ports_by_x {indices} {
  set block [ord::get_db_block]
  set placed {}
  foreach index $indices {
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    lappend placed [list [$box xMin] $index]
  }
  return [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
}

proc connect_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  # The scan output leaves its tie cell and joins the last flop's QN (SDFH has QN only, so chains invert).
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "chain $index: [llength $flops] flops"
}

# CORE CHAINS
set core_flops [lsort -integer -index 0 [dict get $domains core_clk]]
set chain_count 15
set per_chain [expr {int(ceil([llength $core_flops] / double($chain_count)))}]
foreach index [ports_by_x {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}] slice_start [lmap k [lsearch -all [lrepeat $chain_count x] x] {expr {$k * $per_chain}}] {
  set slice [lrange $core_flops $slice_start [expr {$slice_start + $per_chain - 1}]]
  connect_chain $index [serpentine $slice]
}

# RING CHAIN
connect_chain 15 [serpentine [dict get $domains ring_clk]]
