module wgs_bank_registers (
    input clk,
    input rst_n,
    input ready,
    input register_write,
    input [7:0] register_address,
    input [15:0] register_data,
    input refresh_needed,
    output reg [15:0] batch_limit,
    output reg [3:0] depth_shift,
    output reg [15:0] fill_cap,
    output reg [7:0] producer_limit,
    output reg [15:0] pressure_level_1,
    output reg [15:0] pressure_level_2,
    output reg [15:0] pressure_level_3,
    output reg refresh_request
);

    wire key_register_write;

    assign key_register_write = register_write & (register_address >= 8'd1) & (register_address <= 8'd6);

    always @(posedge clk) begin
        if (!rst_n) begin
            batch_limit <= 16'd16;
            depth_shift <= 4'd2;
            fill_cap <= 16'd255;
            producer_limit <= 8'd4;
            pressure_level_1 <= 16'h4000;
            pressure_level_2 <= 16'h8000;
            pressure_level_3 <= 16'hC000;
        end else if (register_write) begin
            case (register_address)
                8'd0: batch_limit <= register_data;
                8'd1: depth_shift <= register_data[3:0];
                8'd2: fill_cap <= register_data;
                8'd3: producer_limit <= register_data[7:0];
                8'd4: pressure_level_1 <= register_data;
                8'd5: pressure_level_2 <= register_data;
                8'd6: pressure_level_3 <= register_data;
                default: ;
            endcase
        end
    end

    // no request during the clear, when every key is 0 anyway
    // a cause in the cycle after a request joins that request, because the sweep
    // it starts begins after both (a level write moves the level one cycle later)
    always @(posedge clk) begin
        if (!rst_n) begin
            refresh_request <= 1'b0;
        end else begin
            refresh_request <= ready & ~refresh_request & (key_register_write | refresh_needed);
        end
    end

endmodule
