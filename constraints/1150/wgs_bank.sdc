# times in ps
# The 1.15 GHz speed grade: the released constraints with a functional clock of 869 ps, and the figures that
# differ at it. The derivation of each is in the plan, section "The 1.15 GHz speed grade".
set ::grade(period) 869
# The scan ports count half the top's shortest route to or from a bank's scan pins at FF for hold, rounded
# down, at every corner: 41.8 ps in and 47.0 ps out in the released top. At 869 ps, with a hold budget that
# counted no route, the scan_out ports kept a window of 14 ps between setup and hold once the chains ended next
# to their pins. Half, since the speed grade's own top gave 26.2 ps where the released top gave 41.8 ps. The
# layout times hold at FF with the slow corner's figures, so one figure serves every corner.
set ::grade(scan_in_hold_route) {slow 20 typical 20 fast 20}
set ::grade(scan_out_hold_route) {slow 23 typical 23 fast 23}
source constraints/wgs_bank.sdc
