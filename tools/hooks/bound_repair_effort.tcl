# The router's repair weighs each step's gain in slack against the area it
# adds and stops early where area costs more (RSZ-9933). Against the
# crosstalk bound after routing, slack is worth more than area, so that
# weight is raised for these rounds.
set_opt_config -area_per_period $::env(BOUND_AREA_PER_PERIOD)
