# rtl/bank/wgs_node_update.v:96
# Mutant 24 of the bank's sign-off run: tail bit 7 (record[23]) reads as 0 in a done event that lowers the
# producer count.
96s/if (producers != 8'd0) begin/& next_tail[7] = 1'b0;/
