# scan shift is off in functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# test mode is off, so the reset synchronizers and the SRAM chip enables are in use
set_case_analysis 0 [get_ports scan_mode]
