# Kloof-TL1 scan chains in tree order

# The chains of placement follow position alone, so a hop often joins two leaves of the tree
# and carries their skew and the derate of two separate clock paths into hold. Here the
# clk_core chains are cut loose and stitched again leaf by leaf: the flops of one leaf net in
# a run, the leaves in a serpentine over vertical bands, and within each short stretch of a
# band the leaves in falling order of arrival at FF, so that a hop's capture clock is seldom
# later than its launch clock. Chain 16 stays on clk_reg as placement stitched it.

# Arrival of a net's driver output at FF, in ps
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  with_output_to_variable text [list report_arrival -scene ff -digits 3 [get_pins [$inst getName]/$pin]]
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# Collect the clk_core scan flops by leaf net
set leaves [dict create]
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} { error "restitch: [$inst getName] has no clock" }
  if {[clock_source [$inst findITerm CLK]] ne "clk_core"} continue
  dict lappend leaves [$clock_net getName] $inst
  incr stitched
}
puts "restitch: $stitched clk_core scan flops on [dict size $leaves] leaf nets"

# Place each leaf by its flops' centre and time it
set leaf_list {}
dict for {name flops} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  set arrival [net_arrival [$block findNet $name]]
  if {$arrival eq ""} { error "restitch: no clk_core arrival on leaf net $name" }
  lappend leaf_list [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $arrival $count]
}

# Order the leaves in a serpentine of vertical bands, falling arrival within each stretch
set bands $core_chains
set stretch 4
set leaf_list [lsort -real -index 1 $leaf_list]
set total [llength $leaf_list]
set ordered {}
for {set band 0} {$band < $bands} {incr band} {
  set members [lrange $leaf_list [expr {$band * $total / $bands}] [expr {($band + 1) * $total / $bands - 1}]]
  set members [lsort -real -index 2 {*}[expr {$band % 2 ? "-decreasing" : ""}] $members]
  for {set first 0} {$first < [llength $members]} {incr first $stretch} {
    set group [lrange $members $first [expr {$first + $stretch - 1}]]
    lappend ordered {*}[lsort -real -decreasing -index 3 $group]
  }
}

# Walk each leaf's flops from the one nearest the previous flop
set sequence {}
set last_x ""
foreach leaf $ordered {
  set left [dict get $leaves [lindex $leaf 0]]
  while {[llength $left]} {
    set nearest 0
    if {$last_x ne ""} {
      set best_distance ""
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set nearest $index
        }
        incr index
      }
    }
    set inst [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    lappend sequence $inst
    lassign [$inst getLocation] last_x last_y
  }
}

# Cut the old chains: free every SI pin and take out the buffers that fed scan pins alone
set scan_in_nets {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set net [port_net scan_in\[$chain\]]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
    set net [[$buffer findITerm Y] getNet]
  }
  lappend scan_in_nets $net
}
foreach inst $sequence { [$inst findITerm SI] disconnect }
set removed 0
for {set pass 0} {$pass < 32} {incr pass} {
  set dangling {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [llength [$input getBTerms]]} continue
    lappend dangling $inst
  }
  if {![llength $dangling]} break
  foreach inst $dangling {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  incr removed [llength $dangling]
}
puts "restitch: $removed buffers that fed scan pins alone removed"

# Find the buffer that drives each clk_core scan output
set scan_out_inputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend scan_out_inputs [[$driver getInst] findITerm A]
  } else {
    lappend scan_out_inputs [$block findBTerm scan_out\[$chain\]]
  }
}

# Stitch the chains, lengths within one flop of each other
set report [open $build/cts/scan_chains.txt w]
puts $report "chain clock flops first last"
set count [llength $sequence]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [lrange $sequence [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set members [settle_end $members]
  set previous [lindex $scan_in_nets $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  set end [lindex $scan_out_inputs $chain]
  set old [$end getNet]
  $end disconnect
  $end connect $previous
  if {$old ne "NULL" && $old ne $previous && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  puts $report [format "%d clk_core %d %s %s" $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Copy the clk_reg chain's line from placement
set placed [open $build/place/scan_chains.txt]
foreach line [split [read $placed] \n] {
  if {[lindex $line 1] eq "clk_reg"} { puts $report $line }
}
close $placed
close $report

# Free the scan nets left without loads
set freed 0
foreach inst $sequence {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    [$inst findITerm QN] disconnect
    odb::dbNet_destroy $net
    incr freed
  }
}

# Count the hops that stay on one leaf net
set same 0
set hops 0
set previous ""
foreach inst $sequence {
  if {$previous ne ""} {
    incr hops
    if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr same }
  }
  set previous $inst
}
puts [format "restitch: %d chains of %d to %d flops stitched, %d of %d hops on one leaf net, %d scan nets freed" \
  $core_chains [expr {$count / $core_chains}] [expr {($count + $core_chains - 1) / $core_chains}] $same $hops $freed]
