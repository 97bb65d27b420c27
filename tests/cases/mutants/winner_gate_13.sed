# rtl/bank/wgs_group_winners.v:27
# Mutant 102 of the bank's sign-off run: the reset no longer opens group 13's clock gate, so its winner is not
# cleared.
27s/assign enable = ~rst_n |/assign enable = (group == 13 ? 1'b0 : ~rst_n) |/
