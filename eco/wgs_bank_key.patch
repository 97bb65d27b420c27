diff -ruN a/rtl/bank/wgs_bank.v b/rtl/bank/wgs_bank.v
--- a/rtl/bank/wgs_bank.v
+++ b/rtl/bank/wgs_bank.v
@@ -90,6 +90,7 @@
     wire [15:0] pressure_level_1;
     wire [15:0] pressure_level_2;
     wire [15:0] pressure_level_3;
+    wire threshold_write;
     wire refresh_needed;
 
     wgs_bank_registers u_bank_registers (
@@ -107,6 +108,7 @@
         .pressure_level_1(pressure_level_1),
         .pressure_level_2(pressure_level_2),
         .pressure_level_3(pressure_level_3),
+        .threshold_write(threshold_write),
         .refresh_request(refresh_request)
     );
 
@@ -164,6 +166,7 @@
 
     wgs_key_builder u_key_builder (
         .clk(clk),
+        .rst_n(bank_rst_n),
         .fill(update_record[47:32]),
         .producers(update_record[55:48]),
         .depth(update_record[63:56]),
@@ -173,6 +176,8 @@
         .pressure_level_1(pressure_level_1),
         .pressure_level_2(pressure_level_2),
         .pressure_level_3(pressure_level_3),
+        .threshold_write(threshold_write),
+        .threshold_data(register_data),
         .pressure(bank_pressure),
         .key(key),
         .refresh_needed(refresh_needed)
diff -ruN a/rtl/bank/wgs_bank_registers.v b/rtl/bank/wgs_bank_registers.v
--- a/rtl/bank/wgs_bank_registers.v
+++ b/rtl/bank/wgs_bank_registers.v
@@ -13,12 +13,18 @@
     output reg [15:0] pressure_level_1,
     output reg [15:0] pressure_level_2,
     output reg [15:0] pressure_level_3,
+    output threshold_write,
     output reg refresh_request
 );
 
     wire key_register_write;
 
-    assign key_register_write = register_write & (register_address >= 8'd1) & (register_address <= 8'd6);
+    assign key_register_write = register_write & (register_address >= 8'd1) & (register_address <= 8'd7);
+
+    // The threshold (address 7) is held in the key builder. Sixteen more reset registers here would make
+    // synthesis map the resets of this module and the event block in another form, which renames the
+    // released registers.
+    assign threshold_write = register_write & (register_address == 8'd7);
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -45,7 +51,7 @@
 
     // no request during the clear, when every key is 0 anyway
     // a cause in the cycle after a request joins that request, because the sweep
-    // it starts begins after both (a level write moves the level one cycle later)
+    // it starts begins after both (a level or threshold write moves its compare one cycle later)
     always @(posedge clk) begin
         if (!rst_n) begin
             refresh_request <= 1'b0;
diff -ruN a/rtl/bank/wgs_key_builder.v b/rtl/bank/wgs_key_builder.v
--- a/rtl/bank/wgs_key_builder.v
+++ b/rtl/bank/wgs_key_builder.v
@@ -1,5 +1,6 @@
 module wgs_key_builder (
     input clk,
+    input rst_n,
     input [15:0] fill,
     input [7:0] producers,
     input [7:0] depth,
@@ -9,40 +10,63 @@
     input [15:0] pressure_level_1,
     input [15:0] pressure_level_2,
     input [15:0] pressure_level_3,
+    input threshold_write,
+    input [15:0] threshold_data,
     input [15:0] pressure,
     output reg [15:0] key,
     output refresh_needed
 );
 
-    // pressure level
+    // pressure threshold
+    reg [15:0] pressure_threshold;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            pressure_threshold <= 16'd0;
+        end else if (threshold_write) begin
+            pressure_threshold <= threshold_data;
+        end
+    end
+
+    // pressure level and regime
     wire [1:0] level_now;
+    wire depth_dominant_now;
     reg [1:0] pressure_level;
+    reg depth_dominant;
 
     assign level_now = {1'b0, pressure >= pressure_level_1} + {1'b0, pressure >= pressure_level_2} + {1'b0, pressure >= pressure_level_3};
+    assign depth_dominant_now = pressure >= pressure_threshold;
 
     always @(posedge clk) begin
         pressure_level <= level_now;
+        depth_dominant <= depth_dominant_now;
     end
 
-    assign refresh_needed = level_now != pressure_level;
+    assign refresh_needed = (level_now != pressure_level) | (depth_dominant_now != depth_dominant);
 
     // key
     wire eligible;
     wire [4:0] shift;
-    wire [26:0] weighted_depth;
     wire [15:0] counted_fill;
-    wire [27:0] sum;
+    wire [15:0] shifted_term;
+    wire [15:0] added_term;
+    wire [33:0] weighted_term;
+    wire [34:0] sum;
 
     assign eligible = (fill != 16'd0) & (producers < producer_limit);
     assign shift = {1'b0, depth_shift} + {3'b0, pressure_level};
-    assign weighted_depth = {19'd0, depth} << shift;
     assign counted_fill = (fill < fill_cap) ? fill : fill_cap;
-    assign sum = 28'd1 + {1'b0, weighted_depth} + {12'd0, counted_fill};
+
+    // depth is shifted at or above the threshold, the capped fill below it
+    assign shifted_term = depth_dominant ? {8'd0, depth} : counted_fill;
+    assign added_term = depth_dominant ? counted_fill : {8'd0, depth};
+    assign weighted_term = {18'd0, shifted_term} << shift;
+    assign sum = 35'd1 + {1'b0, weighted_term} + {19'd0, added_term};
 
     always @(posedge clk) begin
         if (!eligible) begin
             key <= 16'd0;
-        end else if (sum[27:16] != 12'd0) begin
+        end else if (sum[34:16] != 19'd0) begin
             key <= 16'hFFFF;
         end else begin
             key <= sum[15:0];
