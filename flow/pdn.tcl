# Kloof-TL1 power grid

source [file join [file dirname [info script]] config.tcl]

read_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Lift the rails to the mesh through M7 straps, because a rail under an M8 strap of the other
# supply, which runs parallel to it, has no way up to M9.
add_pdn_stripe -grid core -layer M7 -width $riser_width -pitch $riser_pitch -offset $riser_offset

# Place M8 straps by their distance from the north edge, so both revisions share them.
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m8_offset [expr {fmod($die_top - $core_bottom - $mesh_offset, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps over each macro reach its M4 supply pins and join the M8 mesh
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} \
  -orient {R0 MY} -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.312 M7 0.312}

pdngen

# Check every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Save
file mkdir $build/pdn
write_db $build/pdn/$design.odb
write_def $build/pdn/$design.def
