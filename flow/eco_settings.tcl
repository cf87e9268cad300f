# ECO round
# Clock pins are held below sign-off's 150 ps at tt with a margin for the difference between extractions.
set clock_slew_target 0.140
set clock_far_radius 30.0
