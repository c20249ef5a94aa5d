# Kloof-TL1 layout pictures

source [file join [file dirname [info script]] config.tcl]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Draw the routed layout
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} $::env(IMAGE_DIR)/routed.png

# Draw the floorplan view, which needs the GUI for its highlight groups
gui::show [list source [file join [file dirname [info script]] image_units.tcl]] false
