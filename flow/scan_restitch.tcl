# Scan flops on one chain in order, from scan_in[index], following SI through any buffers that repair has added.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          lappend ::chain_buffers $inst
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] > 1} {
      error "chain $index branches after [llength $flops] flops"
    }
    if {![llength $next]} break
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Orders a chain's flops by clock leaf net: the leaves' flop groups in a serpentine down the west half of the chain's
# slice and up its east half, as at stitching, and each group's flops in the same direction. Consecutive flops then
# share a leaf, and only the hops between groups can see clock skew.
proc order_by_leaf {flops} {
  set groups {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $x $y $flop]
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  set centres [lsort -integer -index 0 $centres]
  set half [expr {[llength $centres] / 2}]
  set ordered {}
  foreach part [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] \
          direction {-decreasing -increasing} {
    foreach centre [lsort -integer $direction -index 1 $part] {
      foreach member [lsort -integer $direction -index 1 [dict get $groups [lindex $centre 2]]] {
        lappend ordered [lindex $member 2]
      }
    }
  }
  return $ordered
}

# Connects the flops in the given order, from scan_in[index] to scan_out[index] (SDFH has QN only, so chains invert),
# and removes the buffers on the old order that no longer drive anything.
proc reconnect_chain {index flops} {
  set block [ord::get_db_block]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]

  # PORT BUFFERS
  # The chain starts behind the input port's buffer and ends ahead of the output port's, so that restitching keeps a
  # buffer at both ports.
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set ::chain_buffers [lsearch -all -inline -not -exact $::chain_buffers $buffer]
    set previous [[$buffer findITerm Y] getNet]
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
  if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set ::chain_buffers [lsearch -all -inline -not -exact $::chain_buffers $buffer]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }

  # The port's old net keeps the port's name, and a repair buffer that drove the port still drives it, so the
  # written netlist would join it to the port: two drivers and a loop on the first run. The old net is renamed and
  # its buffers join the cleanup below.
  if {$old ne "NULL" && $old ne $previous} {
    if {[llength [$old getBTerms]]} {
      $old rename "scan_out_${index}_unused"
    }
    set pending [list $old]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend ::chain_buffers $inst
        lappend pending [[$inst findITerm A] getNet]
      }
    }
  }
  # A buffer between the last flop and the port is found twice, from the flop's output and from the port's old net,
  # and would be destroyed twice.
  set ::chain_buffers [lsort -unique $::chain_buffers]
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach inst $::chain_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![llength [$output getBTerms]] && [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      } else {
        lappend kept $inst
      }
    }
    set ::chain_buffers $kept
  }
}

proc restitch_chains_by_leaf {} {
  set ::chain_buffers {}
  set total 0
  set hops 0
  for {set index 0} {$index < 16} {incr index} {
    set flops [order_by_leaf [chain_flops $index]]
    reconnect_chain $index $flops
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} { incr hops }
      set previous $leaf
    }
    incr total [llength $flops]
  }
  puts "restitched $total scan flops on 16 chains by clock leaf, with $hops hops between leaves"
}
