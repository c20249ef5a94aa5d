# Kloof-TL1 functional ECO on the routed design

source [file join [file dirname [info script]] config.tcl]

# Read the routed 1.0 design, with one thread count for every step so that a rerun gives
# the same layout
read_kit_corners
read_db $build/final/$design.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set eco_dir $build/eco
file mkdir $eco_dir
set_thread_count $route_threads

# Route globally as the 1.0 flow did, then follow the edits incrementally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion
global_route -start_incremental

# Keep every 1.0 cell where it stands
set kept_status [dict create]
foreach inst [$block getInsts] {
  dict set kept_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
set cells_before [llength [$block getInsts]]

# Add the ECO's cells and connections
set eco_insts {}
set eco_nets {}
set eco_changed_nets {}
set eco_anchor [dict create]
source $::env(ECO_EDIT)
puts "eco: [llength $eco_insts] cells and [llength $eco_nets] nets added, [llength $eco_changed_nets] nets reconnected"

# Aim each cell at its load: a gate at the register it feeds, the others at the middle of
# the cells that they connect to
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set target [dict create]
foreach inst $eco_insts {
  if {[dict exists $eco_anchor $inst]} {
    dict set target $inst [inst_center [dict get $eco_anchor $inst]]
  }
}
foreach inst [lreverse $eco_insts] {
  if {[dict exists $target $inst]} continue
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $target $neighbour]} {
        lappend points [dict get $target $neighbour]
      } elseif {[lsearch -exact $eco_insts $neighbour] < 0} {
        lappend points [inst_center $neighbour]
      }
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set target $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Free the fill and decap cells around each aim, two rows up and down and 2.16 um either side
set free_x [ord::microns_to_dbu 2.16]
set free_y [ord::microns_to_dbu 0.54]
set freed 0
foreach inst $eco_insts {
  lassign [dict get $target $inst] x y
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$fill getMaster] getName]]} continue
    set box [$fill getBBox]
    if {[$box xMax] <= $x - $free_x || [$box xMin] >= $x + $free_x} continue
    if {[$box yMax] <= $y - $free_y || [$box yMin] >= $y + $free_y} continue
    dict unset kept_status $fill
    odb::dbInst_destroy $fill
    incr freed
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts "eco: $freed fill and decap cells removed around the new cells"

# Legalize the new cells into the freed sites, then give the 1.0 cells their status back
detailed_placement -max_displacement {10 2}
foreach inst $eco_insts {
  lassign [dict get $target $inst] x y
  lassign [inst_center $inst] placed_x placed_y
  puts [format "eco: %s %s at (%.3f, %.3f), %.2f um from its aim" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] \
    [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
dict for {inst status} $kept_status { $inst setPlacementStatus $status }
check_placement -verbose -report_file_name $eco_dir/check_placement.txt

# Refill the rest of the freed sites in every Vt flavour, as the 1.0 flow did
set fillers {}
foreach cell $fill_cells {
  foreach vt $vts { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
global_connect
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more than the 1.0 design, fill included"

# Route the new and reconnected nets again from scratch, and leave all other wires to the
# router's repair of whatever the new wires disturb
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
foreach net $eco_changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
if {[file exists $eco_dir/drc.rpt]} {
  set report [open $eco_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations router violations left"
set antennas [check_antennas -report_file $eco_dir/antenna.txt]
puts "eco: $antennas antenna violations"
if {$violations > 0} { error "eco: the router left $violations violations, see $eco_dir/drc.rpt" }

# Write the layout ahead of any extraction, which would drop the router's patches
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v

# Write the netlist again without fill, decap and tap cells, for the equivalence proof
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $eco_dir/${design}_logic.v

# Time the result on extracted wires at each corner, with the M8 and M9 resistance of the
# extraction rules, as the final stage does
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/$design.spef
read_spef $eco_dir/$design.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set timing [open $eco_dir/timing.txt w]
foreach corner {ss ff} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts $timing [format "worst_slack_%s_%s %.1f" $side $corner [get_property $path slack]]
    puts [format "eco: worst %s slack at %s %.1f ps" $side $corner [get_property $path slack]]
  }
}
close $timing

# Report the paths into the read-data registers, which the new gates feed
set data_pins {}
foreach inst $eco_insts {
  if {[dict exists $eco_anchor $inst]} { lappend data_pins [get_pins -of_objects [get_cells [[dict get $eco_anchor $inst] getName]] -filter "name == D"] }
}
report_checks -path_delay max -corner ss -to $data_pins -group_path_count 3 -digits 1 > $eco_dir/paths_rdata_ss.txt
report_checks -path_delay min -corner ff -to $data_pins -group_path_count 3 -digits 1 > $eco_dir/paths_rdata_ff.txt
foreach {corner side file} {ss max paths_rdata_ss.txt ff min paths_rdata_ff.txt} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -to $data_pins -sort_by_slack] 0]
  puts [format "eco: worst %s slack into reg_rdata at %s %.1f ps" $side $corner [get_property $path slack]]
}
