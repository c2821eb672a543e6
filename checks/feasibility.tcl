# Failing endpoints by class

set check_name feasibility
source [file join [file dirname [info script]] load_design.tcl]

set view $::env(CHECK_VIEW)
set check $::env(CHECK_CHECK)
set delay [dict get {setup max hold min} $check]
set worst_count 3
set period [get_property [get_clocks clk] period]
puts [format "feasibility: %s view, %s at the %s corner, clk at %.1f ps" $view $check $::env(CHECK_CORNER) $period]

# Collect the SRAMs and hardened slices by instance name
set srams [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  dict set srams [get_full_name $cell] 1
}
set blocks [dict create]
if {$view eq "top"} {
  foreach cell [get_cells -filter "ref_name == nfa_slice"] {
    dict set blocks [get_full_name $cell] 1
  }
}
puts "feasibility: [dict size $srams] SRAMs and [dict size $blocks] slice views"

proc instance_of {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

proc slice_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return ""
}

proc pin_named {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  get_pins $name
}

proc clock_name {path key} {
  set clock [get_property $path $key]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  get_name $clock
}

# Sort one path into its class, in the order of the table
# A port has no instance, so its name has no slash.
proc path_class {path} {
  global view srams blocks
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set launch [clock_name $path startpoint_clock]
  set capture [clock_name $path endpoint_clock]
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return crossing
  }
  foreach name [list $from $to] {
    if {[dict exists $srams [instance_of $name]]} {
      return sram
    }
  }
  set port [expr {[string first / $from] < 0 || [string first / $to] < 0}]
  switch $view {
    slice {
      return [expr {$port ? "slice_port" : "slice"}]
    }
    top {
      if {$port} {
        return top_port
      }
      foreach name [list $from $to] {
        if {[dict exists $blocks [instance_of $name]]} {
          return slice_port
        }
      }
      return spine
    }
    flat {
      if {$port} {
        return top_port
      }
      set ends [list [slice_of $from] [slice_of $to]]
      if {[lindex $ends 0] ne [lindex $ends 1]} {
        return slice_port
      }
      return [expr {[lindex $ends 0] eq "" ? "spine" : "slice"}]
    }
  }
}

# Find the worst path of every failing endpoint
set failing [find_timing_paths -path_delay $delay -slack_max 0 -sort_by_slack \
  -group_path_count 10000000 -endpoint_path_count 1]
set endpoints [dict create]
foreach path $failing {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set to [get_full_name [get_property $path endpoint]]
  if {[dict exists $endpoints $to] && [lindex [dict get $endpoints $to] 0] <= $slack} {
    continue
  }
  set from [get_full_name [get_property $path startpoint]]
  dict set endpoints $to [list $slack $from [path_class $path]]
}
puts "feasibility: [dict size $endpoints] failing endpoints"

# Add up each class
set classes {crossing sram top_port slice_port slice spine}
set totals [dict create]
foreach class $classes {
  dict set totals $class [list 0.0 0.0 0]
}
set worst [dict create]
foreach {to entry} $endpoints {
  lassign $entry slack from class
  lassign [dict get $totals $class] wns tns count
  dict set totals $class [list [expr {min($wns, $slack)}] [expr {$tns + $slack}] [incr count]]
  dict lappend worst $class [list $slack $from $to]
}

set out [open $::env(CHECK_REPORT) w]
puts $out [format "view %s check %s corner %s period_ps %.1f" $view $check $::env(CHECK_CORNER) $period]
puts $out [format "total wns_ps %.1f tns_ps %.1f endpoints %d" \
  [expr {[dict size $endpoints] ? [worst_slack -$delay] : 0.0}] [total_negative_slack -$delay] [dict size $endpoints]]
foreach class $classes {
  lassign [dict get $totals $class] wns tns count
  set label [expr {$check eq "hold" ? "hold_$class" : $class}]
  puts $out [format "class %s wns_ps %.1f tns_ps %.1f endpoints %d" $label $wns $tns $count]
  puts [format "feasibility: %-16s WNS %7.1f ps  TNS %10.1f ps  %6d endpoints" $label $wns $tns $count]
}

# Largest drive of each cell family, for the sizing headroom of a path
set largest [dict create]
proc cell_family {name} {
  if {![regexp {^(.+)x(p?[0-9]+(p[0-9]+)?)f?_ASAP7_75t_(R|L|SL)$} $name -> family drive]} {
    return {}
  }
  set size [string map {p .} $drive]
  if {[string index $size 0] eq "."} {
    set size "0$size"
  }
  list $family $size [string range $name [string last _ $name]+1 end]
}
foreach cell [get_lib_cells */*] {
  set family [cell_family [get_name $cell]]
  if {$family ne {}} {
    lassign $family base size
    if {![dict exists $largest $base] || [dict get $largest $base] < $size} {
      dict set largest $base $size
    }
  }
}

# Split a path's delay into cells and wires, and count its logic depth
# The first arc of a path from a register is its clock to output, which is not logic depth.
proc path_evidence {path} {
  global largest
  set cell_delay 0.0
  set wire_delay 0.0
  set arcs 0
  set lowest_vt 0
  set at_largest 0
  set kinds {}
  set previous {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne {}} {
      set step [expr {$arrival - $previous}]
      if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        incr arcs
        set master [get_property [get_property $pin instance] ref_name]
        lassign [cell_family $master] base size vt
        if {$vt eq "SL"} {
          incr lowest_vt
        }
        if {$base ne {} && [dict exists $largest $base] && $size >= [dict get $largest $base]} {
          incr at_largest
        }
        lappend kinds $master
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  set start [get_full_name [get_property $path startpoint]]
  set depth [expr {[string first / $start] >= 0 ? $arcs - 1 : $arcs}]
  set launch [get_property [lindex $points 0] arrival]
  format "depth %d cells_ps %.1f wires_ps %.1f launch_ps %.1f cells %d slvt %d largest %d" \
    $depth $cell_delay $wire_delay $launch $arcs $lowest_vt $at_largest
}

# Show the worst paths of each class
set paths_file [open $::env(CHECK_PATHS) w]
proc show_path {path title} {
  global out paths_file delay
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set line [format "%s slack_ps %.1f %s from %s to %s" $title [get_property $path slack] [path_evidence $path] $from $to]
  puts $out $line
  puts $paths_file "== $line"
  with_output_to_variable text [list report_checks -path_delay $delay -from [get_property $path startpoint] \
    -to [get_property $path endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  puts $paths_file $text
}
foreach class $classes {
  if {![dict exists $worst $class]} {
    continue
  }
  foreach entry [lrange [lsort -real -index 0 [dict get $worst $class]] 0 $worst_count-1] {
    lassign $entry slack from to
    set path [lindex [find_timing_paths -path_delay $delay -from [pin_named $from] -to [pin_named $to] \
      -group_path_count 1] 0]
    show_path $path "worst $class"
  }
}

# Judge the named paths of this view
proc cells_named {prefix} {
  set found {}
  foreach cell [get_cells *] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend found $cell
    }
  }
  return $found
}
proc judge {title args} {
  global delay
  set path [lindex [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    puts "feasibility: no path for $title"
    puts $::out "judged $title none"
    return
  }
  show_path $path "judged $title"
}
switch $view {
  slice {
    judge pair_first -from [get_ports pair_first]
  }
  top {
    judge m_axis_tready -from [get_ports m_axis_tready]
    judge pair_first -to [get_pins u_slice*/pair_first]
    judge held_digit -from [cells_named u_normalizer.valid] -to [cells_named u_normalizer.held_digit]
    judge s_axis_tvalid -from [get_ports s_axis_tvalid] -to [cells_named u_ingress.]
  }
  flat {
    judge m_axis_tready -from [get_ports m_axis_tready]
    judge pair_first -through [get_pins u_slice*/pair_first]
    judge held_digit -from [cells_named u_normalizer.valid] -to [cells_named u_normalizer.held_digit]
    judge s_axis_tvalid -from [get_ports s_axis_tvalid] -to [cells_named u_ingress.]
  }
}

# Record the worst setup slack through every slice pin
# The slice's own session times the same pins against its port budget, and the
# difference of the two slacks tells how much of the period the top takes outside.
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return {}
  }
  return $slack
}
if {$check eq "setup" && $view in {slice top}} {
  if {$view eq "slice"} {
    set pins [lmap port [concat [all_inputs] [all_outputs]] {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
  } else {
    set pins {}
    foreach slice [lsort [dict keys $blocks]] {
      foreach pin [get_pins $slice/*] {
        if {[get_name $pin] ne "clk"} {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    set slack [pin_slack $pin]
    if {$slack eq {}} {
      continue
    }
    set direction [get_property $pin direction]
    set line [format "pin_slack %s %s %.1f" [get_full_name $pin] $direction $slack]
    if {$view eq "slice"} {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      with_output_to_variable text [list report_checks -path_delay max $side $pin -format full_clock_expanded -digits 1]
      if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(?:input|output) external delay} $text -> budget]} {
        check_fail "no port budget at [get_full_name $pin]"
      }
      append line [format " budget %.1f" [expr {abs($budget)}]]
    }
    puts $out $line
  }
}

puts $out "complete"
close $out
close $paths_file
