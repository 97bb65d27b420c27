# Bad input for the flat timing's agreement of each copy with its partition alone: lines appended to a copy of
# the bank's constraints, which make the bank alone kinder than the top makes it, as constraints that leave out
# part of what the top gives would. With 10 ps of setup uncertainty in place of 30, the bank alone reads about
# 20 ps more setup slack than its copies in the flat timing, and the script must fail on each copy
# (make flat-agreement-fails).
set_clock_uncertainty -setup 10 [get_clocks clk]
