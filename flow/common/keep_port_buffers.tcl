# Port buffers kept through repair

# Mark the one cell on each port's net, which is the port's buffer
set kept 0
set bare {}
set buffer_cell {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] ne "NULL"} {
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      set buffer_cell [[$inst getMaster] getName]
      incr kept
      continue
    }
  }
  lappend bare $bterm
}

# Buffer again the data inputs whose buffers timing-driven placement took out
# Its repair removes a port buffer now and then (ahb_addr in the derivative top),
# and the sign-off wants one on every port that meets logic. The new buffer
# stands among its loads, where placement would have put it. At the port it
# left 86 um of wire after the buffer, and the input met hold at global route
# but missed it at FF by 1.3 ps once routed. Clock inputs,
# unconnected ports and ports whose net or loads must not be touched (scan_en,
# whose buffer tree the stitcher keeps) stay bare.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm $bare {
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 0 || [$net isDoNotTouch] || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[llength [lsearch -all -inline [lmap iterm [$net getITerms] {[$iterm getInst] isDoNotTouch}] 1]] > 0} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT" || $buffer_cell eq {}} {
    utl::error FLW 960 "Port [$bterm getName] meets logic with no buffer of its own"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [$net getITerms]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  set inst [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer -location $location]
  [[ord::get_db_block] findInst [get_full_name $inst]] setDoNotTouch 1
  incr added
}
utl::report "Port buffers: $kept kept through repair, $added added again, [expr {[llength $bare] - $added}] ports without one of their own"
