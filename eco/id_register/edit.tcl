# ID register netlist edit

# The read-data register takes the ID value on an ID read, in the cycle that would otherwise
# hold its cleared value: reg_rdata = id_read ? ID : reg_rdata_next. The value must equal the
# patched package's ID_BLOCK, ID_MAJOR and ID_MINOR, which the equivalence check proves.
set id_value 0x4B540101
set id_address 0x14

# Find the registers that the decode reads and the 32 read-data registers
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_regs\.(?:reg_rdata|address|state)\[\d+\]|u_regs\.(?:request|write)|u_reset\.reg_rst)\$} \
         $name -> register]} {
    dict lappend registers $register $inst
  }
}
proc register_inst {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [lindex [dict get $registers $name] 0]
}

# The flops hold their true value on D and drive only QN
proc register_qn {name} {
  return [[[register_inst $name] findITerm QN] getNet]
}

# Add a cell of the edit, named under u_regs, with its inputs on the given nets
proc eco_cell {master name inputs output} {
  global block eco_insts
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_regs.eco_$name]
  foreach {pin net} $inputs { [$cell findITerm $pin] connect $net }
  [$cell findITerm Y] connect $output
  lappend eco_insts $cell
  return $cell
}
proc eco_net {name} {
  global block eco_nets
  set net [odb::dbNet_create $block u_regs.$name]
  lappend eco_nets $net
  return $net
}

# Decode an ID read from the registered request: reg_rst low, state IDLE (0), request high,
# write low and address 0x14, from the registers' complements
set address_low {}
set address_high {}
for {set bit 0} {$bit < 8} {incr bit} {
  if {($id_address >> $bit) & 1} {
    lappend address_high [register_qn "u_regs.address\[$bit\]"]
  } else {
    lappend address_low [register_qn "u_regs.address\[$bit\]"]
  }
}
if {[llength $address_high] != 2 || [llength $address_low] != 6} { error "eco: decode expects two address ones" }

set decode_a [eco_net id_decode_a]
eco_cell AND4x1_ASAP7_75t_R id_decode_a [list A [lindex $address_low 0] B [lindex $address_low 1] \
  C [lindex $address_low 2] D [lindex $address_low 3]] $decode_a
set decode_b [eco_net id_decode_b]
eco_cell AND5x1_ASAP7_75t_R id_decode_b [list A [lindex $address_low 4] B [lindex $address_low 5] \
  C [register_qn "u_regs.state\[0\]"] D [register_qn "u_regs.state\[1\]"] E [register_qn u_reset.reg_rst]] $decode_b
set decode_c [eco_net id_decode_c]
eco_cell NOR3x1_ASAP7_75t_R id_decode_c [list A [lindex $address_high 0] B [lindex $address_high 1] \
  C [register_qn u_regs.request]] $decode_c
set id_read [eco_net id_read]
eco_cell AND4x1_ASAP7_75t_R id_read [list A $decode_a B $decode_b C $decode_c D [register_qn u_regs.write]] $id_read
set id_read_n [eco_net id_read_n]
eco_cell INVx3_ASAP7_75t_R id_read_n [list A $id_read] $id_read_n

# Put a gate in front of each read-data register's D pin: OR with id_read for a one of the
# value, AND with its complement for a zero
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register_inst "u_regs.reg_rdata\[$bit\]"]
  set data_pin [$flop findITerm D]
  set next [$data_pin getNet]
  lappend eco_changed_nets $next
  $data_pin disconnect
  set gated [eco_net id_rdata_$bit]
  if {($id_value >> $bit) & 1} {
    eco_cell OR2x2_ASAP7_75t_R id_rdata_$bit [list A $next B $id_read] $gated
  } else {
    eco_cell AND2x2_ASAP7_75t_R id_rdata_$bit [list A $next B $id_read_n] $gated
  }
  $data_pin connect $gated
  dict set eco_anchor [lindex $eco_insts end] $flop
}

# The registers whose complements feed the decode now drive more pins
foreach name [dict keys $registers] {
  if {![string match u_regs.reg_rdata* $name]} { lappend eco_changed_nets [register_qn $name] }
}
