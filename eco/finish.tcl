# ECO round legalization, routing and fill

# Put back every cell that the repair only shifted, and lock it
# Resized and new cells alone are then legalized, into the room that the fill left.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $::eco_before $name] master x y orient status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
    continue
  }
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] instances resized or added, [llength $locked] locked in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what the round touched, taps and fill left out
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $::eco_before $name]} {
    dict incr counts added
  } else {
    dict incr counts resized
  }
}
set removed_nets {}
dict for {name entry} $::eco_before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    if {![dict exists $::eco_buffer_nets $name]} {
      utl::error FLW 960 "The round removed $name, which is no buffer or inverter"
    }
    lappend removed_nets {*}[dict get $::eco_buffer_nets $name]
  }
}
puts "eco: touched $counts"

# Route again every net that reaches a changed cell
# Their old wires no longer meet the pins, so they are destroyed and the nets routed afresh.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
# Extract the round's wires and time it on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF_OUTPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_OUTPUT)
}
eco_timing "after the round, extracted"
write_db $::env(ECO_OUTPUT)
