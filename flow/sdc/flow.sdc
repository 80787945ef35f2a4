source $::env(UOC_SDC_BASE)

# scan enable
# The flow times every mode in one constraint set and leaves scan_en free,
# so that the shift paths get hold repair. scan_en only changes while the
# clock runs at the 10 ns shift period, which sign-off times in its own mode,
# so its setup check is moved to the eighth core edge and its hold check
# kept at the launch edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
