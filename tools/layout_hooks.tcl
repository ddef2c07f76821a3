# sourced by each layout stage after its database is read; laypnr's own settings only
set_effort high
# the repair prices period higher than its default, since the core has room (B0's trial route stopped at
# -66.6 ps with 22,600 um2 free, LPN RSZ-9933)
set_opt_config -area_per_period 10
