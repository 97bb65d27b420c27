# rtl/bank/wgs_group_winners.v:37
# Mutant 4 of the bank's sign-off run: group 88's winner loses its reset condition and takes {write_key,
# write_lane} while the reset is held, as with bank_rst_n stuck at 1 in that condition.
37s/if (!rst_n) begin/if (group == 88 ? 1'b0 : !rst_n) begin/
