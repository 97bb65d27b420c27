# times in ps
# The 1.15 GHz speed grade: the released constraints with a functional clock of 869 ps, and the figures that
# differ at it. The derivation of each is in the plan, section "The 1.15 GHz speed grade".
set ::grade(period) 869
# The scan ports count half the top's shortest route to or from dispatch's scan pins at FF for hold, rounded
# down (in, out), at every corner: 62.8 and 70.8 ps in the released top. Half, not the 70% of the cluster
# inputs, since this route moved by 40 ps from one build of the top to the next. At 869 ps the hold buffers
# behind scan_in, for a budget that counted no route, took a scan_in path 0.1 ps past setup. The layout times
# hold at FF with the slow corner's figures, so one figure serves every corner.
set ::grade(north_hold_route) {slow {31 35} typical {31 35} fast {31 35}}
source constraints/wgs_dispatch.sdc

# The cluster inputs keep their hold credit at FF (south_hold_route, 7 ps) at every corner, for the same reason:
# with the slow corner's 14 ps the layout left 2.7 ps of hold at FF on a completion input.
set_input_delay {*}$outside -min [expr {7 - $latency_late}] [get_ports {completion*_valid completion*_data* launch*_credit}]
