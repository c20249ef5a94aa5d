# Kloof-TL1 ECO area view

set block [ord::get_db_block]

# Mark the ECO's cells and the read-data registers that they feed
set eco_cells 0
set box_x {}
set box_y {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regs.eco_* $name]} {
    set group 0
    incr eco_cells
  } elseif {[string match {u_regs.reg_rdata*} $name]} {
    set group 2
  } else {
    continue
  }
  gui::highlight_inst $name $group
  set box [$inst getBBox]
  lappend box_x [$box xMin] [$box xMax]
  lappend box_y [$box yMin] [$box yMax]
}
if {$eco_cells == 0} { error "image: no ECO cells in $::env(IMAGE_DEF)" }
puts "image: $eco_cells ECO cells marked"

# Mark the nets that the ECO made or reconnected
set eco_nets 0
foreach inst [$block getInsts] {
  if {![string match u_regs.eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    gui::highlight_net [$net getName] 1
    incr eco_nets
  }
}
puts "image: $eco_nets ECO pins' nets marked"

# Show the cells and the marked nets only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/Segments" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Save the area of the marked cells with 3 um around them
set margin [ord::microns_to_dbu 3.0]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$box_x] - $margin}] [expr {[tcl::mathfunc::min {*}$box_y] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$box_x] + $margin}] [expr {[tcl::mathfunc::max {*}$box_y] + $margin}]] { ord::dbu_to_microns $value }]
puts "image: ECO area $area um"
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1200}] $::env(IMAGE_DIR)/eco_area.png
