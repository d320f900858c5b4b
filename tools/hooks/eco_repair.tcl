# Price of a setup step in area. The swapped cells leave deep boundary paths
# a few picoseconds short, and with 47% of the core free the repair may spend
# area on them: at 10 it stopped at -11.7 ps at SS, at 40 it reaches -5.8 ps.
set_opt_config -area_per_period 40
