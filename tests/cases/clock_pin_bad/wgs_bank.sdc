# The bank's constraints as its timing views are written, without the port drivers, so that clk has an ideal
# edge, which no clock tree at the top can meet.
set ::env(TIMING_VIEW) 1
source constraints/wgs_bank.sdc
unset ::env(TIMING_VIEW)
