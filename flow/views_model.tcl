# Kloof-TL1 timing model of one corner

source [file join [file dirname [info script]] config.tcl]

set corner $::env(VIEWS_CORNER)
if {$corner ni {ss tt ff}} { error "views: VIEWS_CORNER must be ss, tt or ff, not '$corner'" }

# Read the kit at this corner alone
# With both corners loaded, the fast model can take the slow clock-to-output, which hides hold
# misses at the top.
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs [string toupper $corner]] { read_liberty $lib }
read_db $build/final/$design.odb
set views $build/views
read_spef $views/$design.spef

# Read the functional mode without its drivers
# The model can count the clock port's driving cell into its arcs, so a copy of the written
# constraints without the set_driving_cell lines is read.
set written [open $views/${design}_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $written] \n] {^set_driving_cell }]
close $written
set copy [file tempfile copy_path ${design}_$corner.sdc]
puts $copy [join $lines \n]
close $copy
read_sdc $copy_path
file delete $copy_path

# Write the model
set library ${design}_$corner
write_timing_model -library_name $library -cell_name $design $views/$library.lib
puts "views: $library.lib written with only the $corner libraries loaded"
