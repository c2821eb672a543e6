# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the chains that each clock gets
set chains_per_clock {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  dict set chains_per_clock $clock $count
}
set band_um [expr {[info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 5.4}]
set band [expr {round($band_um * $dbu)}]
set fanout [expr {[info exists ::env(SCAN_ENABLE_FANOUT)] ? $::env(SCAN_ENABLE_FANOUT) : 24}]
set sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master -> kind]} {
      set iterm [$inst findITerm A]
      if {[string match *INV $kind]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
  }
  return {}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Find the scan flops and their clocks
# Falling-edge flops shift first in a chain, so that every flop holds its own bit.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    utl::error FLW 920 "Scan flop [$inst getName] has a clock that leads to no port"
  }
  lassign $root clock inverted
  set falling [expr {($edge eq "L") != $inverted}]
  dict lappend flops $clock [list $inst $falling]
}
dict for {clock members} $flops {
  if {![dict exists $chains_per_clock $clock]} {
    utl::error FLW 921 "[llength $members] scan flops on $clock, which SCAN_CHAINS leaves out"
  }
}

# Find synchronizer first stages
# A first stage takes its D from a flop of another clock or matches SCAN_SYNC_FIRST.
set clock_of {}
dict for {clock members} $flops {
  foreach member $members {
    dict set clock_of [lindex $member 0] $clock
  }
}
set first_stages {}
dict for {clock members} $flops {
  foreach member $members {
    set inst [lindex $member 0]
    set first 0
    foreach pattern $sync_patterns {
      if {[string match $pattern [$inst getName]]} {
        set first 1
      }
    }
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL"} {
      set driver [$d_net getFirstOutput]
      if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
          set first 1
        } elseif {[string match DFFASR* [[$source getMaster] getName]]} {
          set first 1
        }
      }
    }
    if {$first} {
      dict set first_stages $inst 1
    }
  }
}

# Bar the first stages that buffers hide from chain ends
# A buffer between a crossing's source and its first stage hides the other
# clock from the search above. Such a stage keeps its place in the order, but
# no chain may end on it.
set barred_ends $first_stages
dict for {clock members} $flops {
  foreach member $members {
    set inst [lindex $member 0]
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
        if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
          dict set barred_ends $inst 1
        }
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
}

# Order each clock's flops along bands that run back and forth
proc band_order {members band} {
  set keyed {}
  foreach member $members {
    lassign $member inst falling
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {!$falling}] $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
  }
}

# Keep each first stage followed by the stage that it feeds
proc join_stages {order first_stages} {
  set position {}
  set index 0
  foreach inst $order {
    dict set position $inst $index
    incr index
  }
  foreach inst $order {
    if {![dict exists $first_stages $inst]} {
      continue
    }
    set next {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [dict exists $position [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {}} {
      continue
    }
    set order [lsearch -all -inline -not -exact $order $next]
    set at [lsearch -exact $order $inst]
    set order [linsert $order [expr {$at + 1}] $next]
  }

  # Move a first stage that the order leaves at its end to its start
  # The last chain of a clock must end there, and a first stage whose second
  # stage lies behind logic has no partner to follow it.
  while {[llength $order] > 1 && [dict exists $first_stages [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# Find the scan ports that the RTL left open
# Synthesis drives a constant output from a tie cell, often through a buffer.
proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}
proc tied {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 1
    }
  }
  return 0
}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc remove_dead {net} {
  while {$net ne "NULL" && [loads $net] == 0} {
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*\]} $name]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend scan_ins [list [port_index $name] $bterm]
    }
  } elseif {[string match {scan_out\[*\]} $name]} {
    if {$net eq "NULL" || [tied $net]} {
      lappend scan_outs [list [port_index $name] $bterm]
    }
  }
}
set scan_ins [lmap entry [lsort -integer -index 0 $scan_ins] {lindex $entry 1}]
set scan_outs [lmap entry [lsort -integer -index 0 $scan_outs] {lindex $entry 1}]
set wanted [tcl::mathop::+ {*}[dict values $chains_per_clock]]
if {[llength $scan_ins] != $wanted || [llength $scan_outs] != $wanted} {
  utl::error FLW 922 "$wanted chains need as many open scan ports; found [llength $scan_ins] scan_in and [llength $scan_outs] scan_out"
}

# Stitch the chains
# SI takes the previous flop's QN, so the data inverts at every stage of a chain.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tclock\tposition\tinstance"
set port 0
dict for {clock count} $chains_per_clock {
  if {![dict exists $flops $clock]} {
    utl::error FLW 923 "SCAN_CHAINS names $clock, which clocks no scan flop"
  }
  set order [join_stages [band_order [dict get $flops $clock] $band] $first_stages]
  while {[llength $order] > 1 && [dict exists $barred_ends [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  set total [llength $order]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count - 1}]
    while {[dict exists $barred_ends [lindex $order $end]] && $end + 1 < $total} {
      incr end
    }
    if {[dict exists $barred_ends [lindex $order $end]]} {
      utl::error FLW 924 "Chain $port on $clock would end on a synchronizer's first stage"
    }
    set members [lrange $order $start $end]
    set start [expr {$end + 1}]

    set in_port [lindex $scan_ins $port]
    set out_port [lindex $scan_outs $port]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $in_net
    }
    set previous $in_net
    set position 0
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst]
      puts $order_file "$port\t$clock\t$position\t[$inst getName]"
      incr position
    }

    # Rewire the scan output from its tie to the last flop
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      remove_dead $tie_net
    }
    $out_port connect $previous

    puts $report [format "chain %d  clock %-6s %s -> %s  %5d flops  first %s  last %s" \
      $port $clock [$in_port getName] [$out_port getName] [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr port
  }
}
close $order_file

# Build the scan enable tree
# Sinks are split at the median of the longer side until each group fits one buffer.
proc split_groups {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]
}

set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
  set next {}
  set group_index 0
  foreach group [split_groups $sinks $fanout] {
    set name scan_en_tree_${level}_$group_index
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach sink $group {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}

# Keep the tree through later buffer removal and repair
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts $report "scan_en tree: $buffers buffers in $level levels, at most $fanout loads each"
close $report

puts "Scan stitch: $port chains, [dict size $first_stages] synchronizer first stages and [expr {[dict size $barred_ends] - [dict size $first_stages]}] behind buffers, $buffers scan_en buffers"
