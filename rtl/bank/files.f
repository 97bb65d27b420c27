rtl/common/wgs_sram_256x128.v
rtl/common/wgs_sram_128x64.v
rtl/common/wgs_clock_gate.v
rtl/bank/wgs_bank_event.v
rtl/bank/wgs_bank_registers.v
rtl/bank/wgs_record_store.v
rtl/bank/wgs_node_update.v
rtl/bank/wgs_key_builder.v
rtl/bank/wgs_key_store.v
rtl/bank/wgs_group_compare.v
rtl/bank/wgs_group_winners.v
rtl/bank/wgs_winner_tree.v
rtl/bank/wgs_bank.v
