# Kloof-TL1 floorplan

source [file join [file dirname [info script]] config.tcl]

# Read the netlist
read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

# Measure cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {$cell_area + $macro_area}]

proc step_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc step_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Size the 2:1 die for the starting utilization
# (2h - 2m)(h - 2m) = used / utilization, solved for the die height h.
set core_needed [expr {$used / $utilization}]
set m $core_margin
set height [expr {(6 * $m + sqrt(36 * $m * $m - 8 * (4 * $m * $m - $core_needed))) / 4}]
set base_height [step_up $height $step_y]
set width [expr {2 * $base_height}]
proc core_area {width height} {
  global core_margin
  expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}
}

# Find the narrow revision's strip
set strip 0.0
while {$used / [core_area $width [expr {$base_height - $strip}]] < $narrow_utilization} {
  set strip [expr {$strip + $step_y}]
}
set height [expr {$rev eq "narrow" ? $base_height - $strip : $base_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: base die %.2f x %.2f um, utilization %.2f%%" $width $base_height \
  [expr {100 * $used / [core_area $width $base_height]}]]
puts [format "floorplan: narrow strip %.2f um (%d rows), utilization %.2f%%" $strip \
  [expr {round($strip / 0.27)}] [expr {100 * $used / [core_area $width [expr {$base_height - $strip}]]}]]
puts [format "floorplan: revision %s, die %.2f x %.2f um" $rev $width $height]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl

# Place a macro by its offset from the north-west corner
proc place_from_corner {name x top orientation} {
  global height step_x step_y
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "floorplan: no macro $name" }
  set master [$inst getMaster]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  set x [step_up $x $step_x]
  set y [expr {$height - [step_up [expr {$top + $macro_height}] $step_y]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + [ord::dbu_to_microns [$master getWidth]]}] [expr {$y + $macro_height}]]
}

proc macros_like {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { $inst getName } else continue
  }]
  if {![llength $found]} { error "floorplan: no macro matches $pattern" }
  lsort -dictionary $found
}

# Find the macros
set tags [macros_like *u_tags*g_copy*u_ram]
set fifos [macros_like *u_lfifo*g_slice*u_ram]
set banks [macros_like *u_dstore*g_bank*u_ram]
set tag_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $tags 0]] getMaster] getWidth]]
set tag_height [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $tags 0]] getMaster] getHeight]]
set fifo_height [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $fifos 0]] getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $banks 0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $banks 0]] getMaster] getHeight]]

# Place the tag copies as a 2x2 block, pins facing the compare channel
# Fakeram pins lie on the west edge in R0, so the west column is mirrored.
set tag_west $address_width
set tag_east [step_up [expr {$tag_west + $tag_width + $tag_channel}] $step_x]
foreach name $tags index {0 1 2 3} {
  set top [expr {$index < 2 ? $top_margin : $top_margin + $tag_height + $tag_gap}]
  if {$index % 2 == 0} {
    set box [place_from_corner $name $tag_west $top MY]
  } else {
    set box [place_from_corner $name $tag_east $top R0]
  }
}

# Place the FIFO column, pins facing east toward the data store's control
set fifo_x [expr {$tag_east + $tag_width + $fifo_gap}]
foreach name $fifos index {0 1 2 3} {
  set box [place_from_corner $name $fifo_x [expr {$top_margin + $index * ($fifo_height + $step_y)}] MY]
}
set fifo_east [lindex $box 2]

# Place the banks: two rows of four facing pairs, anchored to the east margin
set pair_pitch [step_up [expr {2 * $bank_width + $bank_channel}] $step_x]
set bank_x [step_down [expr {$width - $east_margin - 4 * $pair_pitch}] $step_x]
set miss_width [expr {$bank_x - $fifo_east}]
puts [format "floorplan: miss and control column %.2f um wide" $miss_width]
if {$miss_width < $least_miss_width} { error "floorplan: the banks leave the miss column too narrow" }
set south_top [expr {$top_margin + $bank_height + $crossbar_channel}]
foreach name $banks {
  set bank [lindex [regexp -inline {g_bank\\?\[(\d+)\\?\]} $name] 1]
  set row [expr {$bank / 8}]
  set column [expr {$bank % 8}]
  set pair_x [expr {$bank_x + ($column / 2) * $pair_pitch}]
  set top [expr {$row == 0 ? $top_margin : $south_top}]
  if {$column % 2 == 0} {
    place_from_corner $name $pair_x $top MY
  } else {
    place_from_corner $name [step_down [expr {$pair_x + $pair_pitch - $bank_width}] $step_x] $top R0
  }
}

# Check the macros clear the south strip
set lowest $width
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest [expr {min($lowest, [ord::dbu_to_microns [lindex [$inst getLocation] 1]])}]
  }
}
set narrow_south [expr {$height - ($base_height - $strip)}]
set clearance [expr {$lowest - $narrow_south - $core_margin}]
puts [format "floorplan: lowest macro %.2f um above the narrow core edge" $clearance]
if {$clearance < 0} { error "floorplan: a macro reaches into the south strip" }

# Cut rows at macros, then place taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Keep room for hold buffers in a strip in front of each macro's pin edge
# Start the strip clear of the macro, so the end caps of the cut rows stay outside it.
set keepouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lower [ord::dbu_to_microns [$box yMin]]
  set upper [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set near [expr {[ord::dbu_to_microns [$box xMax]] + $channel_inset}]
    set keepout [list $near $lower [expr {$near + $pin_strip}] $upper]
  } else {
    set near [expr {[ord::dbu_to_microns [$box xMin]] - $channel_inset}]
    set keepout [list [expr {$near - $pin_strip}] $lower $near $upper]
  }
  create_blockage -region $keepout -max_density $pin_channel_density
  lappend keepouts $keepout
}

# Remove the taps inside the strips: the legalizer takes a fixed cell under a blockage for
# a fault, and the taps beside the strips and the end caps of the cut rows serve these rows.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TAP_* [$inst getName]]} continue
  set bbox [$inst getBBox]
  foreach keepout $keepouts {
    lassign [lmap value $keepout { ord::microns_to_dbu $value }] left lower right upper
    if {[$bbox xMax] > $left && [$bbox xMin] < $right && [$bbox yMax] > $lower && [$bbox yMin] < $upper} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# Place a bus of pins along an edge
proc place_row {ports edge layer from to} {
  global width height
  set count [llength $ports]
  if {!$count} return
  set track 0.048
  set pitch [step_down [expr {($to - $from) / $count}] $track]
  if {$pitch < 2 * $track} { error "floorplan: $count pins do not fit between $from and $to on the $edge edge" }
  set position [expr {[step_up $from $track] + 0.012}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 [expr {$height - $position}]] }
      east  { set location [list $width [expr {$height - $position}]] }
      north { set location [list $position $height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $pitch
}

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits [lmap bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { $bterm getName } else continue
    }]
    lappend found {*}[lsort -dictionary $bits]
  }
  return $found
}

# Place west and east pins on M4 within the top of the base edge
set reach [expr {$pin_reach * $base_height}]
place_row [ports_like {tex_req_valid tex_req_ready tex_req_u* tex_req_v* tex_req_desc*}] west M4 $pin_top $reach
place_row [ports_like {tex_rsp_valid tex_rsp_ready tex_rsp_data*}] east M4 $pin_top $reach

# Place north pins: L2 port over the tag channel and miss column, clock at the middle, pass-through over the banks
set middle [step_down [expr {$width / 2}] $step_x]
place_row [ports_like {l2_req* l2_fill_credit l2_fill_valid l2_fill_id* l2_fill_beat l2_fill_data*}] north M5 \
  [expr {$tag_east - $tag_channel / 2}] $bank_x
place_row [ports_like {clk_core rst_core_n}] north M5 $middle [expr {$middle + 0.4}]
set ldret_from [expr {$middle + 3}]
set ldret_to [expr {$width - $east_margin - 3}]
place_row [ports_like {ldret_in*}] north M5 $ldret_from $ldret_to

# Place south pins: pass-through exit straight below its entry, then the register port and scan
place_row [ports_like {ldret_out*}] south M5 $ldret_from $ldret_to
place_row [ports_like {scan_en scan_mode scan_in* scan_out* reg_* clk_reg rst_reg_n}] south M5 \
  $south_pin_start [expr {$south_pin_start + $address_width + $tag_width}]

# Save
file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
set report [open $build/floorplan/outline.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\nbase_width_um %.2f\nbase_height_um %.2f\nstrip_um %.2f\nwidth_um %.2f\nheight_um %.2f\nutilization_pct %.2f\nnarrow_utilization_pct %.2f" \
  $cell_area $macro_area $width $base_height $strip $width $height \
  [expr {100 * $used / [core_area $width $base_height]}] \
  [expr {100 * $used / [core_area $width [expr {$base_height - $strip}]]}]]
close $report
