# times in ps
# The 1.15 GHz speed grade: the released constraints with a functional clock of 869 ps, and the figures that
# differ at it. The derivation of each is in the plan, section "The 1.15 GHz speed grade".
set ::grade(period) 869
# The scan ports count 70% of the top's shortest route to or from a bank's scan pins for hold, rounded down:
# in the released top 74.7 ps in and 84.9 ps out at SS, 41.8 and 47.0 ps at FF (the typical corner takes the
# fast figures). At 869 ps, with a hold budget that counted no route, the scan_out ports kept a window of 14 ps
# between setup and hold once the chains ended next to their pins, and the hold buffers behind scan_in took a
# scan_in path 4.4 ps past setup in sign-off.
set ::grade(scan_in_hold_route) {slow 52 typical 29 fast 29}
set ::grade(scan_out_hold_route) {slow 59 typical 32 fast 32}
source constraints/wgs_bank.sdc
