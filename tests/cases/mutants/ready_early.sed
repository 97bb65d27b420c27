# rtl/bank/wgs_bank_event.v:79
# Mutant 95 of the top's sign-off run, in u_bank0: the clear's last-address test is inverted in the logic of
# ready alone, so ready rises in the first cycle of the clear while the clear still runs to its end.
79s/^\( *\)if (clear_address == 8'hFF) begin/\1ready <= ready | (clear_address != 8'hFF); if (clear_address == 8'hFF) begin/
