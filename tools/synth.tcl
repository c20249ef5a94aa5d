# Kloof-TL1 synthesis
#
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (tools/tools.mk exports them).

set top      $::env(KLOOF_TOP)
set netlist  $::env(KLOOF_NETLIST)
set reports  $::env(KLOOF_REPORTS)
set stages   $::env(KLOOF_STAGES)

set_thread_count $::env(KLOOF_THREADS)

# Read slow libraries
foreach lib $::env(KLOOF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(KLOOF_LEFS) {
  read_lef $lef
}

# Bar cells without a scan twin or not for synthesis
set_dont_use $::env(KLOOF_DONT_USE)

# Keep registers by name and polarity for equivalence and the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}

# Keep units apart for counting; optimise across them
set_keep_hierarchy -all -across

# Read the design, with any top parameter overrides
set overrides {}
foreach setting [expr {[info exists ::env(KLOOF_PARAMS)] ? $::env(KLOOF_PARAMS) : ""}] {
  lappend overrides -parameter $setting
}
read_rtl -top $top {*}$overrides $::env(KLOOF_RTL)

# Read constraints
read_sdc -read_dir [file dirname $::env(KLOOF_SDC_HELPER)] $::env(KLOOF_SDC)

# Build
synthesize -effort $::env(KLOOF_EFFORT) -stages $stages

# Write netlist and reports
write_netlist -flat -paths $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_units.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
