# Price of a setup step in area, so that the ECO repair closes the last
# picoseconds that the swapped cells cost.
set_opt_config -area_per_period 10
