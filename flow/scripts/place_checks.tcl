# the flow stops here on an illegal placement or a supply that misses the grid
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
