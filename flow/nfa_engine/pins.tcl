# Engine pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine and the north channel from the placed slices
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nfa_slice"} {
    if {[$inst getOrient] eq "R0"} {
      lappend north [$inst getBBox]
    } else {
      lappend south [$inst getBBox]
    }
  }
}
if {[llength $north] != 2 || [llength $south] != 2} {
  utl::error FLW 949 "Expected two slices north and two south of the spine"
}
set spine_bottom [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
set spine_top [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
set channel_left [tcl::mathfunc::min {*}[lmap box $north {$box xMax}]]
set channel_right [tcl::mathfunc::max {*}[lmap box $north {$box xMin}]]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set channel_centre [expr {($channel_left + $channel_right) / 2}]

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# Keep the spine pins 1 um clear of the slice edges
set margin [expr {$dbu * 1}]
set spine_span "[microns [expr {$spine_bottom + $margin}]]-[microns [expr {$spine_top - $margin}]]"
set channel_span "[microns [expr {$channel_left + $margin}]]-[microns [expr {$channel_right - $margin}]]"
utl::report "Spine pins at y $spine_span, north channel pins at x $channel_span"

# Place the core clock at the centre of the west spine edge and the fabric clock at the centre of the channel
set half [expr {$dbu / 2}]
set_io_pin_constraint -pin_names clk -region left:[microns [expr {$spine_centre - $half}]]-[microns [expr {$spine_centre + $half}]]
set_io_pin_constraint -pin_names hclk -region top:[microns [expr {$channel_centre - $half}]]-[microns [expr {$channel_centre + $half}]]

# Place ingress and the core reset on the west edge of the spine
set_io_pin_constraint -pin_names [concat [port_names s_axis_*] rst_n] -region left:$spine_span

# Place the match stream on the east edge of the spine
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$spine_span

# Place the AHB-Lite slave, the fabric reset and scan in the north channel
set_io_pin_constraint -pin_names [concat [port_names {ahb_* scan_*}] hresetn] -region top:$channel_span
