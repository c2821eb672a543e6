# Trial timing repair of a routed level

set check_name eco_trial
proc check_fail {message} {
  puts "eco_trial: $message"
  exit 1
}

# Read both corners and the copied database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(CHECK_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Keep each instance's cell and place, taps and fill left out
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$master isBlock]]
  }
  return $cells
}
set before [placed_cells $block]
set own [llength [lmap {name entry} $before {expr {[lindex $entry 3] ? [continue] : $name}}]]
puts "eco_trial: $own placed cells of the level's own, taps, fill and blocks left out"

# Time the ECO period on the extracted wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc timing {when} {
  set setup [worst_slack -max -corner slow]
  set setup_total [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set hold_total [total_negative_slack -min -corner fast]
  set failing [llength [find_timing_paths -path_delay max -corner slow -slack_max -1e-3 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "eco_trial: %s setup WNS %.1f ps TNS %.1f ps on %d endpoints at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
    $when $setup $setup_total $failing $hold $hold_total]
  format "%s setup_wns_ps %.1f setup_tns_ps %.1f setup_endpoints %d hold_wns_ps %.1f hold_tns_ps %.1f" \
    $when $setup $setup_total $failing $hold $hold_total
}
set out [open $::env(CHECK_REPORT) w]
puts $out "repair_timing -setup $::env(CHECK_SETUP_ARGS), then -hold $::env(CHECK_HOLD_ARGS)"
puts $out [timing before]

# Repair setup, then hold
repair_timing -setup {*}$::env(CHECK_SETUP_ARGS)
repair_timing -hold {*}$::env(CHECK_HOLD_ARGS)
puts $out [timing after]

# Count the instances that the repair touched
set after [placed_cells $block]
set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
set changes [open $::env(CHECK_CHANGES) w]
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    dict incr counts added
    puts $changes "added $name [lindex $entry 0]"
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
    puts $changes "removed $name [lindex $entry 0]"
    continue
  }
  lassign $entry master x y
  lassign [dict get $after $name] new_master new_x new_y
  if {$master ne $new_master} {
    set kind [expr {[regsub {_[A-Z]+$} $master {}] eq [regsub {_[A-Z]+$} $new_master {}] ? "swapped" : "resized"}]
    dict incr counts $kind
    puts $changes "$kind $name $master $new_master"
  } elseif {$x != $new_x || $y != $new_y} {
    dict incr counts moved
    puts $changes [format "moved %s %s %.3f um" $name $master \
      [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]]
  }
}
close $changes
set touched [tcl::mathop::+ {*}[dict values $counts]]
dict for {kind count} $counts {
  puts $out "$kind $count"
}
puts $out [format "touched %d of %d placed cells, %.2f%%" $touched $own [expr {100.0 * $touched / $own}]]
puts [format "eco_trial: touched %d of %d placed cells (%.2f%%): %s" $touched $own [expr {100.0 * $touched / $own}] $counts]
close $out
