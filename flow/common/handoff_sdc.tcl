# Stand-alone SDC of one mode

# Load every corner, so that the reference pin suits all three
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the mode's constraints against the built tree
# The layout flow's SCAN_EN_FREE would drop the function mode's case analysis.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  puts "handoff_sdc: reading $sdc"
  read_sdc $sdc
}

# Write the constraints as the timer holds them
set written $::env(HANDOFF_SDC).written
write_sdc $written
set file [open $written]
set text [read $file]
close $file
file delete $written

# Record each clock's mean arrival by corner
# The port delays count from the arrival at their reference pin, and a tool
# that takes no reference pin can add these values instead.
set arrivals {}
if {[info commands mean_clock_arrival] ne {}} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set values [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [mean_clock_arrival $name $corner]}]
    lappend arrivals "# Mean arrival of $name, in the delays' unit: [join $values {, }]"
  }
}
set head [list "# Port delays count from the clock's arrival at their reference pin."]
set text "[join [concat $head $arrivals] \n]\n$text"

# Drop the library from the port drivers
# The writer names the slow library, which a session of another corner lacks.
regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text

# Write the file, which make checks with the rest of the hand-off
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
puts "handoff_sdc: wrote $::env(HANDOFF_SDC)"
