# rtl/bank/wgs_group_winners.v:27
# Mutant 93 of the top's sign-off run, in u_bank3: the reset no longer opens group 33's clock gate, so its
# winner is not cleared.
27s/assign enable = ~rst_n |/assign enable = (group == 33 ? 1'b0 : ~rst_n) |/
