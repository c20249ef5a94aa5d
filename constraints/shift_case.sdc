# Kloof-TL1 scan shift mode for sign-off

# Hold the chains in shift.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, as the scan patterns do.
set_case_analysis 1 [get_ports scan_mode]
