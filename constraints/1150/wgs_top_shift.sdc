# times in ps
# The 1.15 GHz speed grade shifts scan at the released 10 ns.
source constraints/wgs_top_shift.sdc
