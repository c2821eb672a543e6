# Floorplan and scan check of a placed design

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc report {name passed detail} {
  global misses
  puts [format "check %-22s %s  %s" $name [expr {$passed ? "PASS" : "MISS"}] $detail]
  if {!$passed} {
    incr misses
  }
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report setting 0 "$name is not set"
    return {}
  }
  return $::env($name)
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Outline at the target utilization of the first synthesis
# Cells count as synthesized, with the taps and macros that the layout has.
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [split [setting CHECK_UTILIZATION] :] target tolerance
if {[file exists $::env(CHECK_OUTLINE)]} {
  set handle [open $::env(CHECK_OUTLINE)]
  set outline [read $handle]
  close $handle
  regexp {"cell_area_um2": ([0-9.]+)} $outline -> synth_area
  regexp {"width_um": ([0-9.]+)} $outline -> width
  regexp {"height_um": ([0-9.]+)} $outline -> height
  set reached [expr {100.0 * ($synth_area + $tap_area + $macro_area) / $core_area}]
  report outline_utilization [expr {abs($reached - $target) <= $tolerance}] \
    [format "%.2f%% of the core for %.1f um2 of synthesized cells, %.1f um2 of taps and %.1f um2 of macros (target %s%% +- %s)" \
      $reached $synth_area $tap_area $macro_area $target $tolerance]
  set same [expr {abs([um [$core dx]] - $width) < 0.001 && abs([um [$core dy]] - $height) < 0.001}]
  report outline_size $same [format "core %.3f x %.3f um, outline %.3f x %.3f um" \
    [um [$core dx]] [um [$core dy]] $width $height]
} else {
  report outline_utilization 0 "no outline record $::env(CHECK_OUTLINE)"
}
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set ceiling [setting CHECK_PLACED_UTILIZATION_MAX]
report placed_utilization [expr {$placed <= $ceiling}] [format "%.2f%% of the core after scan and repair (at most %s%%)" $placed $ceiling]

# Die aspect against the specification
# A level with no aspect target only reports its own. A miss that the pending
# list names stays open and is not counted, and a row for a met target is a miss.
set aspect [expr {max([um [$die dx]], [um [$die dy]]) / min([um [$die dx]], [um [$die dy]])}]
set aspect_text [format "%.2f:1 (%.3f x %.3f um)" $aspect [um [$die dx]] [um [$die dy]]]
if {[info exists ::env(CHECK_ASPECT)] && $::env(CHECK_ASPECT) ne ""} {
  lassign [split $::env(CHECK_ASPECT) :] aspect_target aspect_tolerance
  set aspect_met [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}]
  set aspect_key [expr {[info exists ::env(CHECK_ASPECT_KEY)] ? $::env(CHECK_ASPECT_KEY) : "[$block getName]_aspect"}]
  set listed 0
  if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
    set handle [open $::env(CHECK_PENDING)]
    foreach row [split [read $handle] "\n"] {
      if {[lindex $row 0] eq $aspect_key} {
        set listed 1
      }
    }
    close $handle
  }
  set aspect_text "$aspect_text, target $aspect_target:1 +- $aspect_tolerance"
  if {$aspect_met && $listed} {
    report aspect 0 "$aspect_text, met but listed as $aspect_key in the pending list"
  } elseif {!$aspect_met && $listed} {
    puts [format "check %-22s %s  %s" aspect OPEN "$aspect_text, listed as $aspect_key"]
  } else {
    report aspect $aspect_met $aspect_text
  }
  if {[info exists ::env(CHECK_RESULT)]} {
    set handle [open $::env(CHECK_RESULT) w]
    puts $handle [format "%s %.3f %s" $aspect_key $aspect [expr {$aspect_met ? "PASS" : "MISS"}]]
    close $handle
  }
} else {
  puts [format "check %-22s %s  %s" aspect INFO "$aspect_text, no target at this level"]
}

# Macro orientation, legality and channels
set rules [setting CHECK_MACROS]
set orient_misses {}
set unplaced {}
foreach inst $macros {
  set wanted {}
  foreach rule $rules {
    lassign [split $rule :] pattern orient
    if {[string match $pattern [$inst getName]]} {
      set wanted $orient
      break
    }
  }
  if {$wanted eq {} || [$inst getOrient] ne $wanted} {
    lappend orient_misses "[$inst getName] is [$inst getOrient], wanted [expr {$wanted eq {} ? {no rule} : $wanted}]"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend unplaced [$inst getName]
  }
}
report macro_orientation [expr {[llength $orient_misses] == 0}] \
  [expr {[llength $orient_misses] ? [join $orient_misses "; "] : "[llength $macros] macros as $rules"}]
report macro_fixed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "not fixed: [join $unplaced]" : "every macro fixed"}]

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set overlap_misses {}
set channel_misses {}
lassign [split [setting CHECK_MACRO_CHANNEL] :] side channel_width
set channel_dbu [expr {round($channel_width * $dbu)}]
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend overlap_misses "[$inst getName] leaves the core"
  }
  if {$side eq "west"} {
    set channel [list [expr {$x0 - $channel_dbu}] $y0 $x0 $y1]
  } else {
    set channel [list $x1 $y0 [expr {$x1 + $channel_dbu}] $y1]
  }
  if {[lindex $channel 0] < [$core xMin] || [lindex $channel 2] > [$core xMax]} {
    lappend channel_misses "[$inst getName] has no $channel_width um channel on its $side side"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    if {[overlaps [list $x0 $y0 $x1 $y1] [box_of $other]]} {
      lappend overlap_misses "[$inst getName] overlaps [$other getName]"
    }
    if {[overlaps $channel [box_of $other]]} {
      lappend channel_misses "[$other getName] stands in the channel of [$inst getName]"
    }
  }
}
report macro_overlap [expr {[llength $overlap_misses] == 0}] \
  [expr {[llength $overlap_misses] ? [join [lsort -unique $overlap_misses] "; "] : "no overlap, all inside the core"}]
report macro_channels [expr {[llength $channel_misses] == 0}] \
  [expr {[llength $channel_misses] ? [join $channel_misses "; "] : "a free $channel_width um channel on the $side side of every macro"}]

# Pin sides, spans and layers
set pin_rules [setting CHECK_PINS]
set pin_layers [setting CHECK_PIN_LAYERS]
set pin_misses {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_misses "$name has no pin"
    continue
  }
  set rule {}
  foreach entry $pin_rules {
    lassign [split $entry :] pattern edge low high
    if {[string match $pattern $name]} {
      set rule [list $edge $low $high]
      break
    }
  }
  if {$rule eq {}} {
    lappend pin_misses "$name has no rule"
    continue
  }
  lassign $rule edge low high
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  switch $edge {
    bottom {set on [expr {[$shape yMin] == [$die yMin]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}]}
    top {set on [expr {[$shape yMax] == [$die yMax]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}]}
    left {set on [expr {[$shape xMin] == [$die xMin]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}]}
    right {set on [expr {[$shape xMax] == [$die xMax]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}]}
    default {set on 0; set along 0}
  }
  # An exact place, such as the centre, may lie within a micron of its mark.
  set slack [expr {$low == $high ? 1.0 / [um [expr {$edge in {bottom top} ? [$die dx] : [$die dy]}]] : 0.0}]
  if {!$on || $along < $low - $slack || $along > $high + $slack} {
    lappend pin_misses [format "%s at %.3f of the %s edge%s, wanted %s to %s" $name $along $edge \
      [expr {$on ? "" : " (off the edge)"}] $low $high]
  }
  if {$layer ni $pin_layers} {
    lappend pin_misses "$name on $layer, wanted one of $pin_layers"
  }
  incr counted
}
report pin_sides [expr {[llength $pin_misses] == 0}] \
  [expr {[llength $pin_misses] ? [join [lrange $pin_misses 0 9] "; "] : "$counted signal pins as $pin_rules on $pin_layers"}]

# Routing layers and supply pins
proc level {name} {
  global tech
  set layer [$tech findLayer $name]
  expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}
}
set top_layer [setting CHECK_TOP_LAYER]
set flow_top $::env(MAX_ROUTING_LAYER)
report routing_layers [expr {[level $flow_top] <= [level $top_layer]}] \
  "signals routed on $::env(MIN_ROUTING_LAYER) to $flow_top, limit $top_layer"
set supply_layer [setting CHECK_SUPPLY_LAYER]
set supply_misses {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      incr supply_pins
      if {[[$shape getTechLayer] getName] ne $supply_layer} {
        lappend supply_misses "[$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
report supply_pins [expr {$supply_pins > 0 && [llength $supply_misses] == 0}] \
  [expr {[llength $supply_misses] ? [join [lsort -unique $supply_misses] "; "] : "$supply_pins supply pin shapes, all on $supply_layer"}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > [level $top_layer]} {
        incr high_wires
      }
    }
  }
}
report signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_layer"

# Scan chains, traced back from each scan output through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [list inst $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {}]
}
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set found [source_of [$iterm getNet]]
    lassign $found kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "inst" || ![string match ICG* [[$object getMaster] getName]]} {
      return {}
    }
    set iterm [$object findITerm CLK]
  }
  return {}
}

set chains {}
set scan_misses {}
set stitched 0
set block_chains 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last {}
  set through {}
  while {1} {
    lassign [source_of $net] kind object pin
    if {$kind eq "port" && [string match {scan_in\[*\]} [$object getName]]} {
      break
    }

    # Pass through a hardened block's chain, which its own level checks
    if {$kind eq "inst" && [[$object getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> index]} {
      lappend through "[$object getName]/$pin"
      set net [[$object findITerm "scan_in\[$index\]"] getNet]
      if {$net eq "NULL"} {
        lappend scan_misses "[$bterm getName] ends at the open scan_in\[$index\] of [$object getName]"
        set length -1
        break
      }
      continue
    }
    if {$kind ne "inst" || ![regexp {^SDF} [[$object getMaster] getName]]} {
      set stop [expr {$kind eq "inst" ? "[$object getName] ([[$object getMaster] getName])" : $kind}]
      lappend scan_misses "[$bterm getName] traced back to $stop after $length flops"
      set length -1
      break
    }
    if {$last eq {}} {
      set last $object
    }
    lappend clocks [clock_of $object]
    incr length
    set net [[$object findITerm SI] getNet]
    if {$net eq "NULL"} {
      lappend scan_misses "[$bterm getName] ends at the open SI of [$object getName] after $length flops"
      set length -1
      break
    }
  }
  if {$length == 0 && [llength $through] > 0} {
    incr block_chains
    continue
  }
  if {$length <= 0} {
    continue
  }
  if {[llength $through] > 0} {
    lappend scan_misses "[$bterm getName] mixes the block chain $through with $length flops of this level"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend scan_misses "[$bterm getName] mixes clocks $clocks"
  }
  dict lappend chains [lindex $clocks 0] $length
  incr stitched $length

  # A chain's last flop must not be a synchronizer's first stage
  set d_net [[$last findITerm D] getNet]
  if {$d_net ne "NULL"} {
    lassign [source_of $d_net] kind object
    if {$kind eq "inst" && ([string match DFFASR* [[$object getMaster] getName]] ||
        ([regexp {^SDF} [[$object getMaster] getName]] && [clock_of $object] ne [lindex $clocks 0]))} {
      lappend scan_misses "[$bterm getName] ends on synchronizer stage [$last getName]"
    }
  }
}
set chain_text {}
dict for {clock count} [dict create {*}[join [lmap entry [setting SCAN_CHAINS] {split $entry :}]]] {
  set found [expr {[dict exists $chains $clock] ? [llength [dict get $chains $clock]] : 0}]
  if {$found != $count} {
    lappend scan_misses "$found chains on $clock, wanted $count"
  }
  lappend chain_text "$clock $found"
}
dict for {clock lengths} $chains {
  if {[lsearch -exact [lmap entry [setting SCAN_CHAINS] {lindex [split $entry :] 0}] $clock] < 0} {
    lappend scan_misses "[llength $lengths] chains on $clock, which SCAN_CHAINS leaves out"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  lappend scan_misses "$stitched of $scan_flops scan flops on chains"
}
report scan_chains [expr {[llength $scan_misses] == 0}] \
  [expr {[llength $scan_misses] ? [join $scan_misses "; "] : "chains [join $chain_text {, }], $stitched flops, one clock each, $block_chains through blocks"}]

# Scan enable reaches every scan flop and clock gate
set enable_misses 0
set enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|ICG)} $master]} {
    continue
  }
  incr enables
  set net [[$inst findITerm SE] getNet]
  lassign [expr {$net eq "NULL" ? {none {}} : [source_of $net]}] kind object
  if {$kind ne "port" || [$object getName] ne "scan_en"} {
    incr enable_misses
  }
}
report scan_enable [expr {$enable_misses == 0 && $enables > 0}] "[expr {$enables - $enable_misses}] of $enables SE pins on scan_en"

if {$misses} {
  puts "check: $misses targets missed"
  exit 1
}
puts "check: every target met"
