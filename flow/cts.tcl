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

# Move clk_reg registers that lie far from the rest next to them
# The register port's few registers sit by its pins, but placement can leave one or two of them
# tens of um away, and the small clk_reg tree then takes a level more for them, which put its
# mean arrival 10 ps later than 1.0's. A register counts as far beyond 30 um, x plus y, from
# the median of them all.
set reg_group_radius 30
set reg_sinks {}
foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend reg_sinks [$iterm getInst] }
}
set xs [lsort -integer [lmap inst $reg_sinks { lindex [$inst getLocation] 0 }]]
set ys [lsort -integer [lmap inst $reg_sinks { lindex [$inst getLocation] 1 }]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set moved 0
foreach inst $reg_sinks {
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > $reg_group_radius * 1000} {
    $inst setLocation $middle_x $middle_y
    incr moved
  }
}
if {$moved} {
  detailed_placement
}
puts [format "cts: %d of %d clk_reg registers moved to %.1f %.1f um, beside the rest" $moved [llength $reg_sinks] \
  [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]]

# Build the trees, with the tool layer's bound on skew
# The top balances its tree to the block's insertion delay, so the registers' mean arrival of
# both clocks stays near the 1.0 layout's at every corner (drop-in rule). The builder's leaf
# clusters move the mean by tens of ps from one setting to the next, with no trend, so each
# setting of tree_choices is built in turn, and the one is kept whose means come nearest the
# aim once the root buffer, which shifts them within trim_range and about trim_ratio times as
# much at SS as at FF, has brought them as close as it can.
set tree_options {}
run_hook tree
set ::clock_tree_built 1
set targets [dict get $clock_targets $rev]
dict for {clock shifts} [dict get $clock_calibration $rev] {
  dict for {corner shift} $shifts {
    foreach stage {tree hung} {
      dict set targets $clock $stage $corner [expr {[dict get $targets $clock $stage $corner] + $shift}]
    }
  }
}

# What is left of the gaps (target less mean, in ps) at SS and FF after the best delay at the root
proc trim_residual {gap_ss gap_ff} {
  global trim_ratio trim_range
  set least 1e9
  lassign $trim_range low high
  for {set delay $low} {$delay <= $high} {set delay [expr {$delay + 0.5}]} {
    set left [expr {max(abs($gap_ss - $delay), abs($gap_ff - $delay / $trim_ratio))}]
    if {$left < $least} { set least $left }
  }
  return $least
}

# Build the trees of one setting, and give the larger residual of the two clocks and the means,
# before the SRAM clocks hang
proc build_trees {choice} {
  global root_buffer tree_buffers tree_options targets
  lassign $choice options buffers
  clock_tree_synthesis -root_buf $root_buffer -buf_list [concat $tree_buffers $buffers] {*}$tree_options {*}$options
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set worst 0.0
  set figures {}
  foreach clock {clk_core clk_reg} {
    set ss [mean_clock_arrival $clock ss]
    set ff [mean_clock_arrival $clock ff]
    set left [trim_residual [expr {[dict get $targets $clock tree ss] - $ss}] [expr {[dict get $targets $clock tree ff] - $ff}]]
    set worst [expr {max($worst, $left)}]
    lappend figures [format "%s %.1f/%.1f" $clock $ss $ff]
  }
  return [list $worst [join $figures ", "]]
}
# Each setting is tried from the placed design, since a tree built over another one comes out
# otherwise, and the one kept is built again from there.
foreach hook {tree_trial tree_undo} {
  if {![info exists ::env(FLOW_HOOKS)] || ![file exists [file join $::env(FLOW_HOOKS) $hook.tcl]]} {
    error "cts: the tool layer has no $hook hook, which the choice of tree needs"
  }
}
set tried {}
foreach choice $tree_choices {
  run_hook tree_trial
  lassign [build_trees $choice] left figures
  run_hook tree_undo
  lappend tried [list $left $choice]
  puts [format "cts: tree setting {%s}: %s ps at ss/ff, %.1f ps off the aim after the best root delay" \
    [string trim [join $choice " "]] $figures $left]
}
set kept [lindex [lsort -real -index 0 $tried] 0]
lassign [build_trees [lindex $kept 1]] left figures
puts [format "cts: kept tree setting {%s}: %s ps at ss/ff, %.1f ps off the aim after the best root delay" \
  [string trim [join [lindex $kept 1] " "]] $figures $left]

# Find the registers' mean arrival at each corner
foreach corner {ss ff} {
  set mean($corner) [mean_clock_arrival clk_core $corner]
  puts [format "cts: clk_core registers' mean arrival %.1f ps at %s" $mean($corner) $corner]
}

# Registers on clk_core's port paths: the first registers behind its data inputs and the last
# ones ahead of its data outputs. Clock, reset and register-port pins are left out, since they
# belong to no clk_core port budget, and so are the scan pins, which the functional mode holds
# or leaves unread.
proc port_registers {} {
  global scan_cells
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match clk_* $name] || [string match rst_* $name] || [string match reg_* $name] ||
        [string match scan_* $name]} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[regexp {^(.+)/[^/]+$} [get_full_name $pin] -> name]} { lappend names $name }
  }
  set block [ord::get_db_block]
  set registers {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [regsub {_ASAP7.*} [[$inst getMaster] getName] ""] ni $scan_cells} continue
    lappend registers $inst
  }
  return $registers
}

# The tree buffer that drives an instance's clock pin, or "" where a port, a clock gate or
# nothing drives it
proc tree_parent {inst} {
  global tree_buffers root_buffer
  set pin [expr {[[$inst getMaster] getName] in [concat $tree_buffers $root_buffer] ? "A" : "CLK"}]
  set input [$inst findITerm $pin]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set parent [$driver getInst]
  if {[[$parent getMaster] getName] ni [concat $tree_buffers $root_buffer]} { return "" }
  return $parent
}

# Bring the port registers within a bound of the registers' mean arrival
# Sign-off allows 5% of the period (47 ps). In runs/018 a branch of 266 north-edge input
# registers came out 63 to 77 ps late at SS; the SRAM clock wires below caused it, and this
# step guards against a tree that leaves such a branch late on its own.
# A branch climbs one level when its top buffer moves from its parent's output net to
# the parent's input net, which takes the parent's delay off every sink below it. Each round,
# each late port register has the highest buffer above it climb that can do so without taking
# any port register below it more than the bound early. The best round is kept.
set ports [port_registers]
puts "cts: [llength $ports] port registers on clk_core"
set first_net {}
set rounds {}
for {set round 0} {1} {incr round} {
  set mean(ss) [mean_clock_arrival clk_core ss]
  array unset lowest
  set worst 0.0
  set late {}
  foreach reg $ports {
    set arrival [pin_arrival [$reg getName]/CLK ss]
    if {$arrival eq ""} { error "cts: no clk_core arrival at [$reg getName]/CLK" }
    set offset [expr {$arrival - $mean(ss)}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset > $port_skew_bound} { lappend late $reg }
    for {set inst [tree_parent $reg]} {$inst ne ""} {set inst [tree_parent $inst]} {
      set key [$inst getName]
      if {![info exists lowest($key)] || $offset < $lowest($key)} { set lowest($key) $offset }
    }
  }
  set state {}
  dict for {name net} $first_net {
    dict set state $name [[[[$block findInst $name] findITerm A] getNet] getName]
  }
  lappend rounds [list $worst $state]
  puts [format "cts: round %d, port registers within %.1f ps of the mean arrival %.1f ps at ss, %d more than %.0f ps late" \
    $round $worst $mean(ss) [llength $late] $port_skew_bound]
  if {![llength $late] || $round == $port_skew_rounds} break
  array unset climbs
  foreach reg $late {
    set choice {}
    for {set inst [tree_parent $reg]} {$inst ne ""} {set inst [tree_parent $inst]} {
      set parent [tree_parent $inst]
      if {$parent eq ""} break
      set above [[$parent findITerm A] getNet]
      if {[llength [$above getBTerms]]} break
      set gain [expr {[pin_arrival [$parent getName]/Y ss] - [pin_arrival [$parent getName]/A ss]}]
      if {$lowest([$inst getName]) - $gain >= -$port_skew_bound} { set choice [list [$inst getName] $above] }
    }
    if {[llength $choice]} { set climbs([lindex $choice 0]) [lindex $choice 1] }
  }
  if {![array size climbs]} break
  foreach name [lsort [array names climbs]] {
    set input [[$block findInst $name] findITerm A]
    if {![dict exists $first_net $name]} { dict set first_net $name [[$input getNet] getName] }
    $input disconnect
    $input connect $climbs($name)
  }
  estimate_parasitics -placement
  puts "cts: [array size climbs] tree buffers climbed one level"
}
# Keep the round whose worst port register lay nearest the mean
set kept [lindex [lsort -real -index 0 $rounds] 0]
dict for {name net} $first_net {
  set want [expr {[dict exists [lindex $kept 1] $name] ? [dict get [lindex $kept 1] $name] : $net}]
  set input [[$block findInst $name] findITerm A]
  if {[[$input getNet] getName] eq $want} continue
  $input disconnect
  $input connect [$block findNet $want]
}
estimate_parasitics -placement
set mean(ss) [mean_clock_arrival clk_core ss]
set mean(ff) [mean_clock_arrival clk_core ff]
puts [format "cts: kept port registers within %.1f ps of the mean; mean arrival %.1f ps at ss, %.1f ps at ff" \
  [lindex $kept 0] $mean(ss) $mean(ff)]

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

# Hang each SRAM clock pin through a buffer of its own beside the pin, fed by a stronger buffer
# beside the driver of the nearest tree net
# The feed buffer carries the long wire to the SRAM, so that the tree net sees only a short
# stub. With the wire on the tree net itself, run 017's upper nets slowed by up to 90 ps and
# left every register below them late (runs/018: the north port registers, 63 to 77 ps).
proc place_beside_driver {inst net} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set buffer_master [$db findMaster $macro_clock_buffer]
set feed_master [$db findMaster $macro_clock_feed]

# Hang clock pins on the tree, each through a buffer beside it and a feed buffer beside a tree
# net's driver, then climb the tree, one level a round, until each pin is no later than the aim
# Each pin keeps the net that brought it nearest the aim, where being late counts late_weight
# times as much as being early. SRAM clocks take 3, because a late SRAM clock costs hold on
# every SRAM input.
proc hang_clock_pins {entries aim label late_weight} {
  global taps target buffer_master feed_master
  set target $aim
  set block [ord::get_db_block]
  set hung {}
  foreach entry $entries {
    lassign $entry name pin buffer_name feed_name
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [location $iterm] x y
    set tap [$block findNet [nearest_tap $x $y]]
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set side [expr {[$inst getOrient] eq "MY" ? 2.0 : -3.0}]
    $buffer setLocation [ord::microns_to_dbu [expr {$x + $side}]] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    set feed [odb::dbInst_create $block $feed_master $feed_name]
    place_beside_driver $feed $tap
    set feed_net [odb::dbNet_create $block [$feed getName]_net]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $tap
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend hung [list $name $pin $feed]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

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
      set error [expr {$arrival > $target ? $late_weight * ($arrival - $target) : $target - $arrival}]
      if {$error < [lindex $best($buffer) 0]} { set best($buffer) [list $error [$tap getName]] }
      if {$arrival <= $target + 5} continue
      set parent [[[$tap getFirstOutput] getInst] findITerm A]
      set parent [$parent getNet]
      if {[llength [$parent getBTerms]]} continue
      $input disconnect
      $input connect $parent
      place_beside_driver $buffer $parent
      incr moved
    }
    estimate_parasitics -placement
    puts "cts: round $round, $moved $label clock buffers moved one level up the tree"
    if {!$moved} break
  }
  foreach entry $hung {
    lassign $entry name pin buffer
    set arrival [pin_arrival $name/$pin ss]
    lassign $best($buffer) error tap
    if {($arrival > $target ? $late_weight * ($arrival - $target) : $target - $arrival) <= $error} continue
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $tap]
    place_beside_driver $buffer [$block findNet $tap]
  }
  detailed_placement
  estimate_parasitics -placement
  return $hung
}
set entries {}
foreach entry $detached {
  lassign $entry name pin
  set index [llength $entries]
  lappend entries [list $name $pin clkmacro_${pin}_$index clkfeed_${pin}_$index]
}
set hung [hang_clock_pins $entries $target SRAM 3]

# Report how far the port registers lie from the registers' mean once the SRAM clocks hang
set mean(ss) [mean_clock_arrival clk_core ss]
set mean(ff) [mean_clock_arrival clk_core ff]
set worst 0.0
foreach reg $ports {
  set worst [expr {max($worst, abs([pin_arrival [$reg getName]/CLK ss] - $mean(ss)))}]
}
puts [format "cts: with the SRAM clocks hung, port registers within %.1f ps of the mean arrival %.1f ps at ss" \
  $worst $mean(ss)]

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

# Add the spare cells and stitch the chains again in tree order
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] restitch.tcl]
detailed_placement
global_connect

# Bring each clock's mean arrival to the aim by the size and flavour of its root buffer
# The root drives every register, SRAM clock and port budget of its clock alike, so this changes
# no path within the clock, and crossings between the clocks keep bounds that ignore latency.
# An extra stage at the root adds 11 ps or more at SS, too coarse for the aim.
proc clock_gap {clock} {
  global targets
  estimate_parasitics -placement
  set ss [mean_clock_arrival $clock ss]
  set ff [mean_clock_arrival $clock ff]
  list [expr {max(abs([dict get $targets $clock hung ss] - $ss), abs([dict get $targets $clock hung ff] - $ff))}] $ss $ff
}
foreach clock {clk_core clk_reg} {
  set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  lassign [clock_gap $clock] gap ss ff
  puts [format "cts: %s registers' mean %.1f ps at ss, %.1f ps at ff against the aim of %.1f and %.1f" $clock $ss $ff \
    [dict get $targets $clock hung ss] [dict get $targets $clock hung ff]]
  set choice [list [[$root getMaster] getName] $gap $ss $ff]
  foreach cell $root_trims {
    $root swapMaster [$db findMaster $cell]
    set figures [clock_gap $clock]
    if {[lindex $figures 0] < [lindex $choice 1]} { set choice [concat $cell $figures] }
  }
  $root swapMaster [$db findMaster [lindex $choice 0]]
  puts [format "cts: %s root buffer %s %s: mean %.1f ps at ss, %.1f ps at ff, %.1f ps off the aim" $clock \
    [$root getName] [lindex $choice 0] [lindex $choice 2] [lindex $choice 3] [lindex $choice 1]]
}
detailed_placement
global_connect

# Source the constraints again, so that the port budgets follow the tree's mean arrival
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -clocks clk_core -corner ss > $build/cts/skew.txt
report_clock_skew -clocks clk_reg -corner ss >> $build/cts/skew.txt
report_clock_skew -hold -clocks clk_core -corner ff >> $build/cts/skew.txt

# Repair setup, then hold with a margin for the extracted wires to come
# Hold repair may use the kit's hold cells, and keeps a setup margin so that these slow
# cells stay off paths near the setup floor.
run_hook repair
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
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
