# Kloof-TL1 hand-off views

source [file join [file dirname [info script]] config.tcl]

read_kit_corners
read_db $build/final/$design.odb
set views $build/views
file mkdir $views

# Write the abstract
# Each layer that the block uses is blocked over the whole die, so the top can cross the
# block only on layers that the block leaves free.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Write the netlist without fill, decap and tap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/$design.v

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef

set pins [llength [[ord::get_db_block] getBTerms]]
puts "views: $design.lef, $design.v and $design.spef written, $pins pins"
