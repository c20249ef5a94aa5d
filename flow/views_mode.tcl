# Kloof-TL1 constraints view of one mode

source [file join [file dirname [info script]] config.tcl]

set mode $::env(VIEWS_MODE)
set mode_files [dict create func {func.sdc func_case.sdc} shift {shift.sdc shift_case.sdc}]
if {![dict exists $mode_files $mode]} { error "views: VIEWS_MODE must be func or shift, not '$mode'" }

# Read the routed block on its extracted wires
read_kit_corners
read_db $build/final/$design.odb
set views $build/views
read_spef $views/$design.spef

# Read the mode with the built tree, so that the port budgets take its arrivals
set ::clock_tree_built 1
foreach file [dict get $mode_files $mode] { read_sdc $::env(ROOT)/constraints/$file }
set_propagated_clock [all_clocks]

# Write the mode
write_sdc $views/${design}_$mode.sdc
puts "views: ${design}_$mode.sdc written"
