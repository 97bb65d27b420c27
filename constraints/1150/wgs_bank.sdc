# times in ps
# The 1.15 GHz speed grade: the released constraints with a functional clock of 869 ps, and the figures that
# differ at it. The derivation of each is in the plan, section "The 1.15 GHz speed grade".
set ::grade(period) 869
# The scan_out ports count 70% of the top's shortest route from a bank's scan_out pin for hold, rounded down:
# 84.9 ps at SS and 47.0 ps at FF in the released top (the typical corner takes the fast figure). At 869 ps the
# chains end next to their pins, where the hold budget without a route left a window of 14 ps between setup
# and hold on these ports.
set ::grade(scan_out_hold_route) {slow 59 typical 32 fast 32}
source constraints/wgs_bank.sdc
