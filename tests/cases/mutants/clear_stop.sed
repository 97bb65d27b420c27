# rtl/bank/wgs_bank_event.v:79
# Mutant 95 of the top's sign-off run, in u_bank0: the clear after reset stops after its first address, and
# ready rises at once.
79s/if (clear_address == 8'hFF) begin/if (!(clear_address == 8'hFF)) begin/
