# Bad input for the flat timing script: the top's functional constraints with 330 ps of setup uncertainty
# instead of 30, which no path between registers one cycle apart can meet at the slow corner. The script
# must report the setup miss and fail (make flat-timing-fails).
source constraints/wgs_top_func.sdc
set_clock_uncertainty -setup 330 [get_clocks clk]
