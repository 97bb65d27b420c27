diff -ruN a/rtl/bank/wgs_bank_registers.v b/rtl/bank/wgs_bank_registers.v
--- a/rtl/bank/wgs_bank_registers.v
+++ b/rtl/bank/wgs_bank_registers.v
@@ -40,7 +40,7 @@
                 8'd0: batch_limit <= register_data;
                 8'd1: depth_shift <= register_data[3:0];
                 8'd2: fill_cap <= register_data;
-                8'd3: producer_limit <= register_data[7:0];
+                8'd3: producer_limit <= (register_data[7:0] == 8'd0) ? 8'd255 : register_data[7:0];
                 8'd4: pressure_level_1 <= register_data;
                 8'd5: pressure_level_2 <= register_data;
                 8'd6: pressure_level_3 <= register_data;
