# B0 revision limits, read after a mode's own constraints

# Raise hold uncertainty and lower the transition limit for the revised aging
# guard band. The clock trees stay under 90 ps as well, so one limit serves.
set_clock_uncertainty -hold 10.0 [all_clocks]
set_max_transition 90 [current_design]
