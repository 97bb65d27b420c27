# settings of the router's own, read by every stage after the design and its constraints
set_effort normal

# the reset gates before registers stay as synthesis made them, so the equivalence check can pair them
set_opt_config -keep_reset_gates 1

# A level's settings may ask setup repair to go on, once the worst end stays missed, closing the ends within its
# reach (close_reachable).
if {[info exists ::close_reachable] && $::close_reachable} { set_opt_config -close_reachable 1 }
