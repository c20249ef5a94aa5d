# Kloof-TL1 functional constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

source [file join [file dirname [info script]] electrical.sdc]

# clk_core: west edge, quad request
set core [at_mean_arrival clk_core]
set west_in [get_ports -filter "direction == input" tex_req_*]
set west_out [get_ports -filter "direction == output" tex_req_*]
set_input_delay {*}$core -max 380 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 380 $west_out
set_output_delay {*}$core -min 0 $west_out

# clk_core: east edge, texel return
set east_in [get_ports -filter "direction == input" tex_rsp_*]
set east_out [get_ports -filter "direction == output" tex_rsp_*]
set_input_delay {*}$core -max 420 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 420 $east_out
set_output_delay {*}$core -min 0 $east_out

# clk_core: north edge, L2 port and pass-through entry
set north_in [get_ports -filter "direction == input" {l2_* ldret_in*}]
set north_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 470 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 470 $north_out
set_output_delay {*}$core -min 0 $north_out

# clk_core: south edge, pass-through exit
set_output_delay {*}$core -max 380 [get_ports ldret_out*]
set_output_delay {*}$core -min 0 [get_ports ldret_out*]

# clk_reg: south edge, register port at 40% of the period
set reg [at_mean_arrival clk_reg]
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg -max 2000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 2000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# Scan pins at 20% of clk_core, so that scan_en gets a tree that settles within a core clock.
# They are not held by case analysis here: the tool would then see no clock edge through the
# clock gates, whose test pin scan_en drives, and leave their registers untimed.
set_input_delay {*}$core -max 190 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# Chains 0 to 15 run on clk_core and chain 16 on clk_reg.
for {set chain 0} {$chain < 17} {incr chain} {
  if {$chain < 16} {
    set clock $core
    set budget 190
  } else {
    set clock $reg
    set budget 2000
  }
  set_input_delay {*}$clock -max $budget [get_ports scan_in[$chain]]
  set_input_delay {*}$clock -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$clock -max $budget [get_ports scan_out[$chain]]
  set_output_delay {*}$clock -min 0 [get_ports scan_out[$chain]]
}

source [file join [file dirname [info script]] crossings.sdc]
