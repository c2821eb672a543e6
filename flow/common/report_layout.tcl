# Clock and timing report of a layout stage

source $::env(SCRIPTS_DIR)/util.tcl

# Load both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the stage's parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
  }
  default {
    utl::error FLW 940 "Unknown parasitics $::env(PARASITICS)"
  }
}

# Time the function mode against the built tree
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(LAYOUT_REPORT)]
set out [open $::env(LAYOUT_REPORT) w]
puts "Report: $::env(LAYOUT_REPORT) with $::env(PARASITICS) parasitics"

proc figure {name value unit {note {}}} {
  global out
  set line [format "%-28s %10.1f %s" $name $value $unit]
  if {$note ne {}} {
    append line "  ($note)"
  }
  puts $out $line
}

# Split the core clock's pins into registers, SRAMs and hardened blocks
set srams [get_cells -filter "is_memory"]
set sram_clocks [get_pins -of_objects $srams -filter "is_register_clock"]
set sram_names [lmap pin $sram_clocks {get_full_name $pin}]
set block_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $block_masters && ![string match fakeram* [$master getName]]} {
    lappend block_masters [$master getName]
  }
}
set register_clocks {}
set block_clocks {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
  if {[get_full_name $pin] in $sram_names} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
    lappend block_clocks $pin
  } else {
    lappend register_clocks $pin
  }
}

# Latency at a pin, midway between early and late
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "No rising clock arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the registers on port paths
set port_pins {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
set port_registers {}
foreach pin $port_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  if {$clock_pin ne {} && [get_full_name $clock_pin] ni $sram_names} {
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}

# Clock tree figures at each corner
# Skew is the spread of register arrivals, and with the SRAMs also the early
# branch. The offset is the register mean less the SRAM mean.
foreach corner {slow fast} {
  set registers [lmap pin $register_clocks {latency $pin $corner}]
  set memories [lmap pin $sram_clocks {latency $pin $corner}]
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set middle [mean $registers]
  figure "latency_min_$corner" $low ps "[llength $registers] registers"
  figure "latency_mean_$corner" $middle ps
  figure "latency_max_$corner" $high ps
  figure "skew_registers_$corner" [expr {$high - $low}] ps
  set gaps [lmap pin [dict values $port_registers] {expr {abs([latency $pin $corner] - $middle)}}]
  figure "port_register_gap_$corner" [tcl::mathfunc::max {*}$gaps] ps "[llength $gaps] registers on port paths, from the mean"
  if {[llength $memories]} {
    set sram_low [tcl::mathfunc::min {*}$memories]
    set sram_high [tcl::mathfunc::max {*}$memories]
    figure "sram_latency_min_$corner" $sram_low ps "[llength $memories] SRAMs"
    figure "sram_latency_max_$corner" $sram_high ps
    figure "sram_offset_$corner" [expr {[mean $registers] - [mean $memories]}] ps "register mean less SRAM mean"
    figure "skew_with_srams_$corner" [expr {max($high, $sram_high) - min($low, $sram_low)}] ps
  }
  foreach pin $block_clocks {
    figure "block_pin_latency_$corner" [latency $pin $corner] ps [get_full_name $pin]
  }
}

# Clock slew at registers and SRAMs
set slew 0.0
foreach pin [concat $register_clocks $sram_clocks] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
figure clock_pin_slew_max $slew ps "worst corner"

# Setup at the slow corner and hold at both
proc failing {delay corner} {
  llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
}
figure setup_wns_slow [worst_slack -max -corner slow] ps
figure setup_tns_slow [total_negative_slack -max -corner slow] ps "[failing max slow] endpoints"
figure setup_wns_fast [worst_slack -max -corner fast] ps
figure hold_wns_fast [worst_slack -min -corner fast] ps
figure hold_tns_fast [total_negative_slack -min -corner fast] ps "[failing min fast] endpoints"
figure hold_wns_slow [worst_slack -min -corner slow] ps
figure hold_tns_slow [total_negative_slack -min -corner slow] ps "[failing min slow] endpoints"

# SRAM paths
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && !is_register_clock"]
proc path_slack {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    utl::error FLW 942 "No $delay path at $corner for the SRAM figure"
  }
  get_property [lindex $paths 0] slack
}
figure sram_input_hold_fast [path_slack fast min -to $sram_inputs] ps
figure sram_input_setup_slow [path_slack slow max -to $sram_inputs] ps
figure sram_output_setup_slow [path_slack slow max -from $srams] ps

# Cells added by the tree and repair
set counts [dict create cells 0 clock 0 hold 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    dict incr counts clock
  } elseif {[string match hold* $name]} {
    dict incr counts hold
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts SL
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
figure cells [dict get $counts cells] "" "standard cells, taps and fill left out"
figure clock_buffers [dict get $counts clock] ""
figure hold_buffers [dict get $counts hold] ""
figure slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}] %
figure utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] %

# Count signal nets without wires and supply pins without a net
if {$::env(PARASITICS) eq "extraction"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  figure unrouted_nets $unrouted ""
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  figure unconnected_supply_pins $open_supplies ""
}
close $out

# Worst paths, each endpoint once
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $::env(LAYOUT_REPORT)
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $::env(LAYOUT_REPORT)
report_checks -path_delay max -corner slow -group_path_count 200 -format end >> $::env(LAYOUT_REPORT)
report_checks -path_delay min -corner fast -group_path_count 200 -format end >> $::env(LAYOUT_REPORT)
report_clock_skew -corner slow >> $::env(LAYOUT_REPORT)
report_clock_skew -corner fast >> $::env(LAYOUT_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(LAYOUT_REPORT)
