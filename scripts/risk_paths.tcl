# Kloof-TL1 named risk paths

# The sign-off run's own parasitics and effective constraints are read, so that the slack
# here can be set against the run's endpoint slack.
set build $::env(BUILD_DIR)
set run $::env(SIGNOFF_RUN)
set report $::env(RISK_REPORT)
source [file join $::env(ROOT) flow config.tcl]

# Read the slow corner alone
set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build/final/$design.odb
read_spef $run/parasitics/SS.spef
set_cmd_units -time ns -capacitance fF
read_sdc $run/timing/func/SS/effective.sdc

# Find the end points of each path group
proc pins_of {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} { error "risk_paths: no pin matches $pattern" }
  return $pins
}
set line_registers [pins_of {u_addr.a2_line*/CLK u_addr.copy_line*/CLK}]
set set_registers [pins_of {u_addr.grp_set*/D}]
set index_registers [pins_of {u_tags.t0_set*/D}]
set tag_address [pins_of {u_tags.g_copy*.u_tag.u_ram/addr_in*}]
set bank_data [pins_of {u_dstore.g_bank*.u_bank.u_ram/rd_out*}]
set crossbar [pins_of {u_xbar.*/D}]
set sram_outputs [pins_of {*.u_ram/rd_out*}]
set sram_inputs [get_pins -of_objects [get_cells *.u_ram] -filter "direction == input"]

# Report the worst path of each segment
file delete $report
foreach {name from through to} [list \
    "line address to set register (layout select and set hash)" $line_registers {} $set_registers \
    "queue to set-index register" {} {} $index_registers \
    "set-index register to the tag copies' address pins" {} {} $tag_address \
    "bank read data into the crossbar" {} $bank_data $crossbar \
    "any SRAM read" {} $sram_outputs {} \
    "any SRAM input pin" {} {} $sram_inputs] {
  set options [list -path_delay max]
  if {[llength $from]} { lappend options -from $from }
  if {[llength $through]} { lappend options -through $through }
  if {[llength $to]} { lappend options -to $to }
  set paths [find_timing_paths {*}$options -group_path_count 1]
  if {[llength $paths] == 0} { error "risk_paths: no path for $name" }
  set slack [get_property [lindex $paths 0] slack]
  puts "risk_paths: $name: worst slack [format %.1f [expr {$slack * 1000}]] ps"
  report_checks {*}$options -format full_clock_expanded -fields {fanout} -digits 4 >> $report
}
puts "risk_paths: paths written to $report"
