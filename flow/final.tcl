# Kloof-TL1 fill and final files

source [file join [file dirname [info script]] config.tcl]

# Read the routed design without constraints, which are read once the wires are extracted
read_kit_corners
read_db $build/route/$design.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build/final
global_connect
check_placement -verbose -report_file_name $build/final/check_placement.txt

# Check that the cells cover every row
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { incr fill_count }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "final: %d fill cells, rows %.1f um2, cells with fill %.1f um2, %.1f um2 left open" \
  $fill_count $row_area $cell_area [expr {$row_area - $cell_area}]]

# Sort the hold buffers by the pins that their chains end on
proc hold_kind {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    set kind ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match hold* [$sink getName]]} { set next $sink; continue }
      if {[[$sink getMaster] isBlock]} { return sram }
      if {[[$iterm getMTerm] getName] eq "SI"} { set kind scan } elseif {$kind eq ""} { set kind data }
    }
    if {$kind ne ""} { return $kind }
    if {$next eq ""} { return other }
    set inst $next
  }
  return other
}
set hold_counts [dict create sram 0 scan 0 data 0 other 0]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { dict incr hold_counts [hold_kind $inst] }
}
puts "final: hold buffers by the pins they serve: $hold_counts"

# Write the final files ahead of any extraction, which would drop the router's patches
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the constraints on extracted wires, so that the port budgets follow the routed tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $build/final/$design.sdc

# Report timing on extracted wires at each corner
set timing [open $build/final/timing.txt w]
foreach corner {ss ff} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts $timing [format "worst_slack_%s_%s %.1f" $side $corner [get_property $path slack]]
    puts [format "final: worst %s slack at %s %.1f ps" $side $corner [get_property $path slack]]
  }
}
close $timing
report_tns -max -digits 1 >> $build/final/timing.txt
report_tns -min -digits 1 >> $build/final/timing.txt
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $build/final/paths_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -digits 1 > $build/final/paths_ff.txt
report_clock_skew -clocks clk_core -corner ss > $build/final/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final/limits.txt
report_design_area > $build/final/area.txt
puts "final: [string trim [exec cat $build/final/area.txt]]"
