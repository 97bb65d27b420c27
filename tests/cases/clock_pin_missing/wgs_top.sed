# Bad input for the clock-pin edge check: the routed top's netlist with bank 0's clk pin left unconnected, which
# the check must fail at the top and flat (make clock-pin-slews-missing-fails).
s/^\( *wgs_bank u_bank0 (\.clk(\)clknet_pin_u_bank0[0-9]*)/\1)/
