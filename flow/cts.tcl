# Kloof-TL1 clock trees

source [file join [file dirname [info script]] config.tcl]

# Read both corners, so that repair sees setup at SS and hold at FF
read_kit_corners
read_db $build/place/$design.odb
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Midway arrival of clk_core's rising edge at a pin, in ps, for one corner
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Take the SRAM clock pins off the clock net
# The tree builder would give them a tree of their own, clocked well ahead of the registers,
# so they are hung on the register tree once it stands.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "clk_core"} { error "cts: [$inst getName]/$pin is not on clk_core" }
    $iterm disconnect
    lappend detached [list [$inst getName] $pin]
  }
}
puts "cts: [llength $detached] SRAM clock pins taken off clk_core"

# Build the trees, with the tool layer's bound on skew
set tree_options {}
run_hook tree
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers' mean arrival at each corner
set ::clock_tree_built 1
foreach corner {ss ff} {
  set mean($corner) [mean_clock_arrival clk_core $corner]
  puts [format "cts: clk_core registers' mean arrival %.1f ps at %s" $mean($corner) $corner]
}
set target [expr {$mean(ss) - $macro_clock_lead}]

# Tell whether a tree buffer is fed from the clk_core port through buffers alone
proc ungated {inst} {
  global tree_buffers root_buffer
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk_core"}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni [concat $tree_buffers $root_buffer]} { return 0 }
  }
  return 0
}

# List the tree's ungated nets with the arrival at their drivers and the drivers' places
# Nets behind the clock gates are left out, because an SRAM there would lose its clock
# whenever the gate is shut.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $tree_buffers $root_buffer]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![ungated $inst]} continue
  set arrival [pin_arrival [$inst getName]/Y ss]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend taps [list [$net getName] $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "cts: [llength $taps] ungated tree nets of clk_core to hang SRAM clocks on"


# Pick the tree net driven nearest a point, of those that arrive no earlier than 110 ps
# ahead of the target (the buffer and wires from a tree net to a pin take about 75)
proc nearest_tap {x y} {
  global taps target
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival < $target - 110} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  lindex $best 1
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Hang each SRAM clock pin through a buffer of its own beside the pin on the nearest tree net
set buffer_master [$db findMaster $macro_clock_buffer]
set hung {}
foreach entry $detached {
  lassign $entry name pin
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  lassign [location $iterm] x y
  set tap [nearest_tap $x $y]
  set buffer [odb::dbInst_create $block $buffer_master clkmacro_${pin}_[llength $hung]]
  set side [expr {[$inst getOrient] eq "MY" ? 2.0 : -3.0}]
  $buffer setLocation [ord::microns_to_dbu [expr {$x + $side}]] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $tap]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend hung [list $name $pin $buffer]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Climb the tree, one level a round, until each pin is no later than the target
# Each pin keeps the net that brought it nearest the target, where being late counts three
# times as much as being early, because a late SRAM clock costs hold on every SRAM input.
foreach entry $hung {
  set best([lindex $entry 2]) [list 1e9 ""]
}
for {set round 1} {$round <= 8} {incr round} {
  set moved 0
  foreach entry $hung {
    lassign $entry name pin buffer
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set arrival [pin_arrival $name/$pin ss]
    set error [expr {$arrival > $target ? 3 * ($arrival - $target) : $target - $arrival}]
    if {$error < [lindex $best($buffer) 0]} { set best($buffer) [list $error [$tap getName]] }
    if {$arrival <= $target + 5} continue
    set parent [[[$tap getFirstOutput] getInst] findITerm A]
    set parent [$parent getNet]
    if {[llength [$parent getBTerms]]} continue
    $input disconnect
    $input connect $parent
    incr moved
  }
  estimate_parasitics -placement
  puts "cts: round $round, $moved SRAM clock buffers moved one level up the tree"
  if {!$moved} break
}
foreach entry $hung {
  lassign $entry name pin buffer
  set arrival [pin_arrival $name/$pin ss]
  lassign $best($buffer) error tap
  if {($arrival > $target ? 3 * ($arrival - $target) : $target - $arrival) <= $error} continue
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $tap]
}
estimate_parasitics -placement

# Report the SRAM clock arrivals against the registers' mean
file mkdir $build/cts
set report [open $build/cts/macro_clocks.txt w]
puts $report [format "%-44s %-4s %10s %10s %10s" macro pin "ss ps" "lead ss" "lead ff"]
foreach entry $hung {
  lassign $entry name pin
  set ss [pin_arrival $name/$pin ss]
  set ff [pin_arrival $name/$pin ff]
  puts $report [format "%-44s %-4s %10.1f %10.1f %10.1f" $name $pin $ss [expr {$mean(ss) - $ss}] [expr {$mean(ff) - $ff}]]
}
puts $report [format "registers' mean: %.1f ps at ss, %.1f ps at ff" $mean(ss) $mean(ff)]
close $report

# Source the constraints again, so that the port budgets follow the tree's mean arrival
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -clocks clk_core -corner ss > $build/cts/skew.txt
report_clock_skew -clocks clk_reg -corner ss >> $build/cts/skew.txt
report_clock_skew -hold -clocks clk_core -corner ff >> $build/cts/skew.txt

# Repair setup, then hold with a margin for the extracted wires to come
run_hook repair
repair_timing -setup -setup_margin 0
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "cts: $hold_buffers hold buffers"
detailed_placement
global_connect

# Report timing at each corner
estimate_parasitics -placement
set timing [open $build/cts/timing.txt w]
puts $timing "hold_buffers $hold_buffers"
foreach corner {ss ff} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts $timing [format "worst_slack_%s_%s %.1f" $side $corner [get_property $path slack]]
  }
}
close $timing
report_tns -max -digits 1 >> $build/cts/timing.txt
report_tns -min -digits 1 >> $build/cts/timing.txt
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $build/cts/paths_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -digits 1 > $build/cts/paths_ff.txt
report_cts -out_file $build/cts/cts.txt
report_design_area > $build/cts/area.txt
check_placement -verbose -report_file_name $build/cts/check_placement.txt

# Save
write_db $build/cts/$design.odb
write_def $build/cts/$design.def
