`verilator_config

// A unit linted alone leaves most package constants unused
lint_off -rule UNUSEDPARAM -file "*rtl/kloof_pkg.sv"

// The clock-gate cell model is a latch by design
lint_off -rule LATCH -file "*rtl/models/ICGx1_ASAP7_75t_R.v"
