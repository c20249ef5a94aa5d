# Kloof-TL1 placement

source [file join [file dirname [info script]] config.tcl]

# Read the constraints only after the scan swap, because exceptions that name registers would
# otherwise keep pointing at the flops that the swap removes.
read_stage pdn 0
set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "place: no cell $name" }
  return $master
}

# Swap flops for scan flops
# The kit's scan flops, like the plain ones, give only QN, so the functional path keeps its polarity.
set scan_en [port_net scan_en]
set swapped 0
foreach inst [lmap inst [$block getInsts] { set inst }] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} $name -> kind vt]} continue
  set scan_master [find_master [dict get $scan_cells $kind]_ASAP7_75t_$vt]

  # Rebuild the instance, because the scan cell has pins that the plain one lacks.
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${flop_name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"
global_connect
read_sdc $sdc

# Place globally for the chains
global_placement -density $place_density

# Sort the scan flops by clock
set flops(clk_core) {}
set flops(clk_reg) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} { error "place: [$inst getName] is clocked by '$clock'" }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# Split into vertical bands, each run north on its west half and back south on its east half
proc order_chains {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
  }
  return $chains
}

# Stitch the chains: chains 0 to 15 on clk_core, chain 16 on clk_reg
file mkdir $build/place
set chains [concat [order_chains $flops(clk_core) $core_chains] [order_chains $flops(clk_reg) $reg_chains]]
set report [open $build/place/scan_chains.txt w]
puts $report "chain clock flops first last"
set number 0
foreach chain $chains {
  set chain [settle_end $chain]
  set previous [port_net scan_in\[$number\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # Hand scan_out over from the RTL's tie-off to the chain's last flop
  set out [$block findBTerm scan_out\[$number\]]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied
  }
  puts $report [format "%d %s %d %s %s" $number [expr {$number < $core_chains ? "clk_core" : "clk_reg"}] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr number
}
close $report
puts "place: [llength $chains] chains stitched"

# Place again, driven by timing
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $place_density

# Buffer ports and repair slew, load and fanout (scan_en gets its tree here)
buffer_ports

# Keep the reset ports' buffers through later repair, which in run 008 took out
# the one on rst_reg_n and left the port on its synchronizer's reset pins
foreach port {rst_core_n rst_reg_n} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "place: $port has no buffer of its own after buffer_ports"
  }
  $buffer setDoNotTouch 1
  puts "place: [$buffer getName] on $port kept from repair"
}

estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# Repair setup on the placed netlist
run_hook repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $build/place
report_worst_slack -max -digits 1 > $build/place/timing.txt
report_worst_slack -min -digits 1 >> $build/place/timing.txt
report_tns -digits 1 >> $build/place/timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $build/place/timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $build/place/paths.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $build/place/check_setup.txt
report_design_area > $build/place/area.txt
check_placement -verbose -report_file_name $build/place/check_placement.txt

# Count supply pins left off the grid
set supplies [open $build/place/supplies.txt w]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $supplies "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
close $supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "place: $open_pins supply pins unconnected"

# Save
write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v
