# Kloof-TL1 ECO area picture

source [file join [file dirname [info script]] config.tcl]

# Read the ECO layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Draw with the GUI, which the highlight groups need
gui::show [list source [file join [file dirname [info script]] image_eco_view.tcl]] false
