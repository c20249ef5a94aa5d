# Kloof-TL1 spare cells

# Find the cells of a cluster
# AO22 stands in for a MUX2, which the kit lacks.
set spare_gates {nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1
                 aoi22 AOI22x1_ASAP7_75t_R 1 ao22 AO22x1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_L
set spare_masters [dict create]
foreach cell [concat $spare_tie $spare_flop [lmap {kind cell count} $spare_gates { set cell }]] {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "cts: no cell $cell for the spare clusters" }
  dict set spare_masters $cell $master
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "cts: the design already holds spare cells ([$inst getName])" }
}

# Mark the areas kept clear of spares: macros with their halos, blockages and the core edge
set spare_clearance 4.32
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {$halo + $spare_clearance}]
  lappend obstacles [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[ord::dbu_to_microns [$box xMin]] - $spare_clearance}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $spare_clearance}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $spare_clearance}] [expr {[ord::dbu_to_microns [$box yMax]] + $spare_clearance}]]
}

# Tell whether a point is clear of the obstacles and the core edge
proc site_clear {x y} {
  global obstacles spare_clearance core_left core_bottom core_right core_top
  if {$x < $core_left + $spare_clearance || $x > $core_right - $spare_clearance ||
      $y < $core_bottom + $spare_clearance || $y > $core_top - $spare_clearance} { return 0 }
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 0 }
  }
  return 1
}

# List the clear points of a fine lattice, for the grid points that fall on an obstacle
set clear_points {}
for {set y $core_bottom} {$y <= $core_top} {set y [expr {$y + $step_y}]} {
  for {set x $core_left} {$x <= $core_right} {set x [expr {$x + $step_y}]} {
    if {[site_clear $x $y]} { lappend clear_points [list $x $y] }
  }
}

# Lay a grid over the core in its proportions
if {![info exists spare_clusters]} { set spare_clusters 40 }
if {$spare_clusters < 1} { error "cts: spare_clusters is $spare_clusters, and at least one cluster is needed" }
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set grid_rows [expr {max(1, round(sqrt($spare_clusters * $core_height / $core_width)))}]
set grid_columns [expr {max(1, round(double($spare_clusters) / $grid_rows))}]
set pitch_x [expr {$core_width / $grid_columns}]
set pitch_y [expr {$core_height / $grid_rows}]
set least_gap [expr {min($pitch_x, $pitch_y) / 2}]

# Tell whether a point keeps the least gap from every site taken
proc apart {x y} {
  global sites least_gap
  foreach site $sites {
    if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) < $least_gap} { return 0 }
  }
  return 1
}

# Keep each clear grid point, and move the others to the nearest clear lattice point that
# keeps half a grid pitch from the sites taken so far
set sites {}
set moved 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
    if {[site_clear $x $y] && [apart $x $y]} {
      lappend sites [list $x $y]
      continue
    }
    set closest ""
    foreach point $clear_points {
      lassign $point point_x point_y
      set distance [expr {hypot($point_x - $x, $point_y - $y)}]
      if {$closest ne "" && $distance >= [lindex $closest 0]} continue
      if {[apart $point_x $point_y]} { set closest [list $distance $point_x $point_y] }
    }
    if {$closest eq ""} { error [format "cts: no clear place for a spare cluster near (%.1f, %.1f)" $x $y] }
    lappend sites [lrange $closest 1 2]
    incr moved
  }
}

# List the leaf nets of clk_core's ungated tree with the places of their pins and drivers
set leaves {}
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $tree_buffers $root_buffer]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $inst]} continue
  set registers 0
  set places {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[regsub {_ASAP7.*} [[$load getMaster] getName] ""] in $scan_cells} { incr registers }
    lappend places [$load getLocation]
  }
  if {$registers} {
    lappend leaves [list $net $places]
    lappend leaf_drivers [list $net [list [$inst getLocation]]]
  }
}
if {![llength $leaves]} { error "cts: clk_core's tree has no ungated net that drives registers" }

# List the scan flops' enable nets by place
set enables {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  lappend enables [list $net [list [$inst getLocation]]]
}
if {![llength $enables]} { error "cts: no scan flop has its enable connected" }

# Find the net with a pin nearest a point, and the distance
proc nearest {entries x y} {
  set best ""
  foreach entry $entries {
    lassign $entry net places
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
  }
  return $best
}

# Follow an enable net back through its buffers and inverters to a port, and return the
# port and the number of inverters passed
proc enable_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverters] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match INV* $cell]} {
      incr inverters
    } elseif {![string match BUF* $cell] && ![string match HB* $cell]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return {}
}

# Build the clusters
# Each cluster holds its own tie cell, whose net ties every gate input and the flop's D.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set spare_clock_reach [ord::microns_to_dbu 10.0]
set remote {}
set spare_cells {}
set guarded {}
set spare_nets {}
set clusters {}
set number 0
foreach site $sites {
  incr number
  set prefix [format spare_%02d $number]
  lassign $site site_x site_y
  set x [ord::microns_to_dbu $site_x]
  set y [ord::microns_to_dbu $site_y]

  set tie [odb::dbInst_create $block [dict get $spare_masters $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind cell count} $spare_gates {
    for {set index 1} {$index <= $count} {incr index} {
      set gate [odb::dbInst_create $block [dict get $spare_masters $cell] ${prefix}_${kind}_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend cells $gate
    }
  }

  # Enable the flop as its neighbours are
  set enable [lindex [nearest $enables $x $y] 0]
  lassign [enable_source $enable] port inverters
  if {$port ne "scan_en" || $inverters % 2} {
    error "cts: [$enable getName], the scan enable nearest $prefix, is not a true copy of scan_en"
  }
  set flop [odb::dbInst_create $block [dict get $spare_masters $spare_flop] ${prefix}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $enable
  lappend cells $flop

  # Clock the flop from the nearest leaf net, or hang it on the tree as the SRAM clocks are
  # where no leaf net comes within reach
  # A long wire on a leaf net is late to every register on it.
  lassign [nearest $leaves $x $y] tap reach
  if {$reach <= $spare_clock_reach} {
    [$flop findITerm CLK] connect $tap
  } else {
    lappend remote [list ${prefix}_flop CLK ${prefix}_clock ${prefix}_feed]
  }

  # Set the cells in two rows at the site, for the legalizer to settle among their neighbours
  set total 0
  foreach cell $cells { incr total [[$cell getMaster] getWidth] }
  set row [expr {($y - $row_y) / $row_height}]
  set filled 0
  set second 0
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if {!$second && 2 * $filled + $width > $total} {
      set second 1
      incr row
      set filled 0
    }
    set cell_x [expr {$row_x + (($x - $total / 4 + $filled - $row_x) / $site_width) * $site_width}]
    $cell setLocation $cell_x [expr {$row_y + $row * $row_height}]
    $cell setPlacementStatus PLACED
    incr filled $width
  }
  lappend spare_cells {*}$cells
  lappend guarded {*}[lsearch -all -inline -not -exact $cells $flop]
  lappend spare_nets $low
  lappend clusters [list $prefix $site_x $site_y [ord::dbu_to_microns $reach] [$enable getName] $cells]
}

# Legalize, connect the supplies, and hang the remote flops' clocks at the registers' mean
# Early and late count alike here, so that no spare flop lies outside the registers' spread.
# A buffer beside the leaf's driver, with the wire to the flop behind it, left one flop with
# 78 ps of clock slew at TT, over sign-off's 60 ps.
detailed_placement
global_connect
foreach entry [hang_clock_pins $remote $mean(ss) spare 1] {
  set feed [lindex $entry 2]
  set buffer [$block findInst [regsub {_feed$} [$feed getName] _clock]]
  lappend spare_cells $feed $buffer
}
set buffered [llength $remote]

# Protect the gates, the tie cells and their nets
# Repair may otherwise remove gates that drive nothing, merge the tie cells, or give each
# input a tie cell of its own. The supplies go on first, because global connection may skip
# protected cells and odb refuses to connect their pins. The flops and their clock buffers
# stay free, so that the tree tools and the chain stitcher can work on them. An ECO that takes
# a spare gate must clear its flag and the tie net's first.
foreach cell $guarded { $cell setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }

# Check the supplies and the placement
foreach cell $spare_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "cts: [$cell getName]/[[$iterm getMTerm] getName] is not on the supply grid"
    }
  }
}
file mkdir $build/cts
check_placement -verbose -report_file_name $build/cts/spares_placement.txt
estimate_parasitics -placement

# Report the sites, the flops' clocks and how far the legalizer took each cluster
set report [open $build/cts/spares.txt w]
puts $report [format "%-7s %9s %9s %-24s %-24s %9s %8s %s" cluster "x um" "y um" clock "tree net" "wire um" "ss ps" scan_enable]
set drift 0.0
set arrivals {}
set direct {}
foreach cluster $clusters {
  lassign $cluster prefix site_x site_y reach enable cells
  set flop [$block findInst ${prefix}_flop]
  set clock [[$flop findITerm CLK] getNet]
  set tap $clock
  set feed [$block findInst ${prefix}_feed]
  if {$feed ne "NULL"} {
    set tap [[$feed findITerm A] getNet]
    lassign [$feed getLocation] feed_x feed_y
    lassign [$flop getLocation] flop_x flop_y
    set reach [ord::dbu_to_microns [expr {abs($feed_x - $flop_x) + abs($feed_y - $flop_y)}]]
  } else {
    lappend direct [$clock getName]
  }
  set arrival [pin_arrival ${prefix}_flop/CLK ss]
  lappend arrivals $arrival
  puts $report [format "%-7s %9.2f %9.2f %-24s %-24s %9.1f %8.1f %s" [string range $prefix 6 end] $site_x $site_y \
    [$clock getName] [$tap getName] $reach $arrival $enable]
  foreach cell $cells {
    set box [$cell getBBox]
    set cell_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cell_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set drift [expr {max($drift, abs($cell_x - $site_x) + abs($cell_y - $site_y))}]
  }
}
close $report
set arrivals [lsort -real $arrivals]
set spacings {}
foreach site $sites {
  set closest ""
  foreach other $sites {
    if {$other eq $site} continue
    set distance [expr {hypot([lindex $other 0] - [lindex $site 0], [lindex $other 1] - [lindex $site 1])}]
    if {$closest eq "" || $distance < $closest} { set closest $distance }
  }
  if {$closest ne ""} { lappend spacings $closest }
}
set spacings [expr {[llength $spacings] ? [lsort -real $spacings] : {0.0}}]
puts [format "cts: %d spare clusters on a %d x %d grid, %d moved clear of macros and blockages, %.1f to %.1f um to the nearest, sites in %s" \
  [llength $sites] $grid_columns $grid_rows $moved [lindex $spacings 0] [lindex $spacings end] $build/cts/spares.txt]
puts [format "cts: %d spare flops on %d ungated leaf nets, %d hung on the tree, clocked %.1f to %.1f ps at ss against the registers' mean %.1f" \
  [llength $direct] [llength [lsort -unique $direct]] $buffered [lindex $arrivals 0] [lindex $arrivals end] $mean(ss)]

# Report the cells and their area
set area 0.0
set counts [dict create]
foreach cell $spare_cells {
  set master [$cell getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
dict for {name count} $counts {
  puts [format "cts: spare %-22s %4d" $name $count]
}
puts [format "cts: spare area %.2f um2 in %d cells, each cell within %.2f um of its cluster site" \
  $area [llength $spare_cells] $drift]
