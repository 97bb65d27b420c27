# times in ps
# The 1.15 GHz speed grade: the released constraints with a functional clock of 869 ps, and the figures that
# differ at it. The derivation of each is in the plan, section "The 1.15 GHz speed grade".
set ::grade(period) 869
# The scan ports count half the top's shortest route to or from dispatch's scan pins for hold, rounded down
# (in, out): 103.2 and 118.2 ps at SS, 62.8 and 70.8 ps at FF in the released top (the typical corner takes
# the fast figures). Half, not the 70% of the cluster inputs, since this route moved by 40 ps from one build of
# the top to the next. At 869 ps the hold buffers behind scan_in, for a budget that counted no route, took a
# scan_in path 0.1 ps past setup.
set ::grade(north_hold_route) {slow {51 59} typical {31 35} fast {31 35}}
source constraints/wgs_dispatch.sdc
