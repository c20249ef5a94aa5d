# Kloof-TL1 floorplan picture

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Color the standard cells by unit
# The numbers are the GUI's highlight groups, and the colors are how these groups come out
# over black, for the legend and the document palette. Cells outside the units keep the
# neutral instance color.
set units {
  u_addr     1  "#d4d42c"  "address"
  u_tags     0  "#2cd42c"  "tags"
  u_miss     3  "#d22dd2"  "miss"
  u_lfifo    8  "#ce9630"  "latency FIFO"
  u_dstore   2  "#28d4d4"  "data store"
  u_xbar    12  "#e0b0b8"  "crossbar"
  u_ldret    4  "#c42120"  "pass-through"
  u_regs     7  "#2c2ccf"  "registers, reset"
}
set group_of [dict create u_regs_core 7 u_reset 7]
foreach {prefix group color label} $units { dict set group_of $prefix $group }
set colored 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set prefix [lindex [split [$inst getName] .] 0]
  if {[dict exists $group_of $prefix]} {
    gui::highlight_inst [$inst getName] [dict get $group_of $prefix]
    incr colored
  }
}
puts "image: $colored cells colored by unit"

# Show macros and pins only
# Fill cells stay undrawn, because at this scale their outlines would grey out every channel.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M4" color "#909090"
gui::set_display_controls "Layers/M5" color "#909090"
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/Segments" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# Draw every cell outline, so the cells outside the units show in the neutral color
gui::set_display_controls "Misc/Detailed view" visible true

# Label the macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {g_(copy|slice|bank)\\?\[(\d+)} [$inst getName] -> kind index
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x [expr {$y + 2.6}]] -color black -size 8 [dict get {copy tag slice rf bank bank} $kind]
  add_label -position [list $x [expr {$y - 2.6}]] -color black -size 8 $index
}

# Label the pin groups
set pin_groups {
  west  {tex_req_*}                              {texture request}
  east  {tex_rsp_*}                              {texture response}
  north {l2_*}                                   {L2 request and fill}
  north {clk_core rst_core_n}                    {clock}
  north {ldret_in*}                              {pass-through in}
  south {ldret_out*}                             {pass-through out}
  south {reg_* scan_* clk_reg rst_reg_n}         {register port and scan}
}
foreach {edge patterns label} $pin_groups {
  set along {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {![string match $pattern [$bterm getName]]} continue
      set box [$bterm getBBox]
      lappend along [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]
      break
    }
  }
  if {![llength $along]} { error "image: no pins for $label" }
  set along [lsort -integer $along]
  puts "image: [llength $along] pins for $label on the $edge edge"
  set middle [ord::dbu_to_microns [expr {([lindex $along 0] + [lindex $along end]) / 2}]]
  switch $edge {
    west  { add_label -position [list -16 [expr {$middle + 3}]] -size 9 [lindex $label 0]
            add_label -position [list -16 [expr {$middle - 3}]] -size 9 [lrange $label 1 end] }
    east  { add_label -position [list [expr {$width + 16}] [expr {$middle + 3}]] -size 9 [lindex $label 0]
            add_label -position [list [expr {$width + 16}] [expr {$middle - 3}]] -size 9 [lrange $label 1 end] }
    north { add_label -position [list $middle [expr {$height + 11.5}]] -size 9 $label }
    south { add_label -position [list $middle -11.5] -size 9 $label }
  }
}

# Name the revision, and add the legend
set margin 32
add_label -position [list [expr {-$margin + 4}] [expr {$height + 11.5}]] -anchor "left center" -size 9 "$design $rev"
set x [expr {-$margin + 4}]
set legend {}
foreach {prefix group color label} $units { lappend legend $color $label }
lappend legend "#a0a0a4" "clock tree, repair and taps"
foreach {color label} $legend {
  add_label -position [list $x -23] -anchor "left center" -color $color -size 9 "\u25a0"
  add_label -position [list [expr {$x + 7}] -23] -anchor "left center" -size 9 $label
  set x [expr {$x + 14 + 2.8 * [string length $label]}]
}

# Save about 1000 pixels across
set area [list -$margin -30 [expr {$width + $margin}] [expr {$height + 18}]]
save_image -area $area -resolution [expr {($width + 2 * $margin) / 1000}] $::env(IMAGE_DIR)/units.png
puts "image: floorplan view in $::env(IMAGE_DIR)/units.png"

# Write the document palette: the unit colors, macros (#d8d8d8), pins (#909090) and text
set palette {#000000 #ffffff #d8d8d8 #909090 #a0a0a4 #505050 #303030 #b8b8b8}
foreach {prefix group color label} $units { lappend palette $color }
set ppm [open $::env(IMAGE_DIR)/palette.ppm w]
puts $ppm "P3 [llength $palette] 1 255"
foreach color $palette { puts $ppm [lmap offset {1 3 5} { expr 0x[string range $color $offset [expr {$offset + 1}]] }] }
close $ppm
