# Kloof-TL1 routing

source [file join [file dirname [info script]] config.tcl]

read_stage_corners cts
set block [ord::get_db_block]
file mkdir $build/route

# Route globally on M2 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $build/route/congestion.rpt \
  -guide_file $build/route/$design.guide -verbose

# Count the places over the adjusted capacity, and stop before detailed routing where
# the router finds that it could not route them clean
set crowded [open $build/route/congestion.rpt]
set overflow [regexp -all -line {^violation type} [read $crowded]]
close $crowded
puts "route: $overflow crowded gcells over the adjusted capacity after global routing"
set routable [expr {$overflow == 0}]
run_hook routability
if {!$routable} {
  error "route: global routing leaves places that detailed routing can't fill, see $build/route"
}

# Repair setup and hold on the global routes
estimate_parasitics -global_routing
run_hook repair
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
puts "route: [expr {[llength [$block getInsts]] - $before}] hold buffers added at global route"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
set timing [open $build/route/timing_global.txt w]
foreach corner {ss ff} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts $timing [format "worst_slack_%s_%s %.1f" $side $corner [get_property $path slack]]
  }
}
close $timing
report_tns -max -digits 1 >> $build/route/timing_global.txt

# Record each endpoint's hold slack at FF on the global routes, for the comparison with extraction
report_checks -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 -format end \
  -digits 1 > $build/route/hold_global.txt
report_checks -path_delay min -corner ff -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $build/route/hold_inputs_global.txt

# Check antennas on the global routes
set antennas [check_antennas -report_file $build/route/antenna_global.txt]
puts "route: $antennas antenna violations at global route"

# Route in detail
set_thread_count $route_threads
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Record each endpoint's hold slack at FF on the extracted routes, before their repair
set_thread_count $threads
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc
report_checks -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 -format end \
  -digits 1 > $build/route/hold_extracted.txt
report_checks -path_delay min -corner ff -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $build/route/hold_inputs_extracted.txt

# Bring each clock's mean arrival to the 1.0 layout's on the extracted wires
# The tree stage aims by estimates, which the trials of runs/033 found up to 10 ps off against
# 1.0's. Other flavours of the root buffer and of the buffers that it drives share the cells'
# footprint, so no wire moves, and every register of the clock shifts alike.
proc flavour {master vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$vt
}
proc swap_flavour {insts vt} {
  set db [ord::get_db]
  foreach inst $insts {
    set master [$db findMaster [flavour [[$inst getMaster] getName] $vt]]
    if {$master eq "NULL"} { error "route: no $vt flavour of [[$inst getMaster] getName]" }
    $inst swapMaster $master
  }
}
set aims [dict get $clock_extracted $rev]
foreach clock {clk_core clk_reg} {
  set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  set first {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} { lappend first $inst }
  }
  set originals [lmap inst [concat $root $first] { $inst getMaster }]
  set choice ""
  foreach root_vt {L SL R} {
    foreach first_vt {L SL R} {
      swap_flavour $root $root_vt
      swap_flavour $first $first_vt
      set ss [mean_clock_arrival $clock ss]
      set ff [mean_clock_arrival $clock ff]
      set gap [expr {max(abs($ss - [dict get $aims $clock ss]), abs($ff - [dict get $aims $clock ff]))}]
      if {$root_vt eq "L" && $first_vt eq "L"} { set start [list $ss $ff] }
      if {$choice eq "" || $gap < [lindex $choice 0]} { set choice [list $gap $root_vt $first_vt $ss $ff] }
    }
  }
  foreach inst [concat $root $first] master $originals { $inst swapMaster $master }
  lassign $choice gap root_vt first_vt ss ff
  swap_flavour $root $root_vt
  swap_flavour $first $first_vt
  puts [format "route: %s mean %.1f and %.1f ps at ss and ff on extracted wires, against 1.0's %.1f and %.1f" \
    $clock {*}$start [dict get $aims $clock ss] [dict get $aims $clock ff]]
  puts [format "route: %s root in %s, its %d buffers in %s: mean %.1f and %.1f ps, %.1f ps off 1.0" \
    $clock $root_vt [llength $first] $first_vt $ss $ff $gap]
}

# Repair hold and setup on the extracted routes with the tool layer's own step, because the
# tree's extracted latencies differ from the estimates by up to 30 ps
set before [llength [$block getInsts]]
run_hook routed
puts "route: [expr {[llength [$block getInsts]] - $before}] cells added on extracted wires"

# Remove the placement blockages in front of the macro pins, which would keep fill out and
# leave the wells of those rows broken
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# Fill the gaps in the rows, then let the router mend any spacing that decap cells break
# Each fill cell is given in every Vt flavour, because a gap takes the implant of its neighbours.
set fillers {}
foreach cell $fill_cells {
  foreach vt $vts { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
global_connect

set_thread_count $route_threads
file delete -force $build/route/drc.rpt
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
if {[file exists $build/route/drc.rpt]} {
  set report [open $build/route/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $violations router violations left"
set antennas [check_antennas -report_file $build/route/antenna.txt]
puts "route: $antennas antenna violations after detailed routing"

# Save
write_db $build/route/$design.odb
write_def $build/route/$design.def
