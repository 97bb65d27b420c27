# rtl/bank/wgs_record_store.v:57
# Mutant 92 of the bank's sign-off run: record SRAM 0 is enabled in every cycle, which adds reads.
57s/| buffer_here;/| (index == 0 ? 1'b1 : buffer_here);/
