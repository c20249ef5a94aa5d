# Kloof-TL1 scan shift constraints

source /opt/signoff/sdc.tcl

# Clocks: both at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

source [file join [file dirname [info script]] electrical.sdc]

# clk_core: scan chains 0 to 15 and the functional ports
set core [at_mean_arrival clk_core]
set core_in [get_ports -filter "direction == input" {tex_* l2_* ldret_in* scan_en scan_mode}]
set core_out [get_ports -filter "direction == output" {tex_* l2_* ldret_out*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

for {set chain 0} {$chain < 16} {incr chain} {
  set_input_delay {*}$core -max 4000 [get_ports scan_in[$chain]]
  set_input_delay {*}$core -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$core -max 4000 [get_ports scan_out[$chain]]
  set_output_delay {*}$core -min 0 [get_ports scan_out[$chain]]
}

# clk_reg: scan chain 16 and the register port
set reg [at_mean_arrival clk_reg]
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg -max 4000 [concat $reg_in [get_ports scan_in[16]]]
set_input_delay {*}$reg -min 0 [concat $reg_in [get_ports scan_in[16]]]
set_output_delay {*}$reg -max 4000 [concat $reg_out [get_ports scan_out[16]]]
set_output_delay {*}$reg -min 0 [concat $reg_out [get_ports scan_out[16]]]

source [file join [file dirname [info script]] crossings.sdc]
