# Kloof-TL1 functional mode for sign-off

# Hold the scan controls low in the functional mode; the flow leaves them free.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the reset path outside scan.
set_case_analysis 0 [get_ports scan_mode]
