# Layout with every other standard cell swapped to SLVT

read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every other logic cell that has an SLVT twin
# Cells that the flow marks as untouchable, such as the scan enable tree, keep their master.
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
      || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  if {[incr seen] % 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_heavy: $swapped cells swapped to SLVT"
write_db $::env(CASE_ODB_OUT)
