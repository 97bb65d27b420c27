module wgs_key_builder (
    input clk,
    input [15:0] fill,
    input [7:0] producers,
    input [7:0] depth,
    input [3:0] depth_shift,
    input [15:0] fill_cap,
    input [7:0] producer_limit,
    input [15:0] pressure_level_1,
    input [15:0] pressure_level_2,
    input [15:0] pressure_level_3,
    input [15:0] pressure,
    output reg [15:0] key,
    output refresh_needed
);

    // pressure level
    wire [1:0] level_now;
    reg [1:0] pressure_level;

    assign level_now = {1'b0, pressure >= pressure_level_1} + {1'b0, pressure >= pressure_level_2} + {1'b0, pressure >= pressure_level_3};

    always @(posedge clk) begin
        pressure_level <= level_now;
    end

    assign refresh_needed = level_now != pressure_level;

    // key
    wire eligible;
    wire [4:0] shift;
    wire [26:0] weighted_depth;
    wire [15:0] counted_fill;
    wire [27:0] sum;

    assign eligible = (fill != 16'd0) & (producers < producer_limit);
    assign shift = {1'b0, depth_shift} + {3'b0, pressure_level};
    assign weighted_depth = {19'd0, depth} << shift;
    assign counted_fill = (fill < fill_cap) ? fill : fill_cap;
    assign sum = 28'd1 + {1'b0, weighted_depth} + {12'd0, counted_fill};

    always @(posedge clk) begin
        if (!eligible) begin
            key <= 16'd0;
        end else if (sum[27:16] != 12'd0) begin
            key <= 16'hFFFF;
        end else begin
            key <= sum[15:0];
        end
    end

endmodule
