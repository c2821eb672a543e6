# Port buffers kept through repair

# Mark the one cell on each port's net, which is the port's buffer
set kept 0
set bare {}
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
      incr kept
      continue
    }
  }
  lappend bare [$bterm getName]
}
utl::report "Port buffers: $kept kept through repair, [llength $bare] ports without one of their own"
