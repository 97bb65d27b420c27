# settings of the router's own, read by every stage after the design and its constraints
set_effort normal

# the reset gates before registers stay as synthesis made them, so the equivalence check can pair them
set_opt_config -keep_reset_gates 1
