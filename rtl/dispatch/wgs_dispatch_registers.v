module wgs_dispatch_registers (
    input clk,
    input rst_n,
    input config_valid,
    input [7:0] config_address,
    // verilator lint_off UNUSEDSIGNAL
    // no register is wider than 9 bits
    input [15:0] config_data,
    // verilator lint_on UNUSEDSIGNAL
    output reg [3:0] cluster_enable,
    output [35:0] cluster_limit
);

    // port registers
    reg write_valid;
    reg [7:0] write_address;
    reg [8:0] write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= config_valid;
        end
    end

    always @(posedge clk) begin
        write_address <= config_address;
        write_data <= config_data[8:0];
    end

    // registers
    reg [8:0] limit0;
    reg [8:0] limit1;
    reg [8:0] limit2;
    reg [8:0] limit3;

    always @(posedge clk) begin
        if (!rst_n) begin
            cluster_enable <= 4'hF;
            limit0 <= 9'd256;
            limit1 <= 9'd256;
            limit2 <= 9'd256;
            limit3 <= 9'd256;
        end else if (write_valid) begin
            case (write_address)
                8'd0: cluster_enable <= write_data[3:0];
                8'd1: limit0 <= write_data;
                8'd2: limit1 <= write_data;
                8'd3: limit2 <= write_data;
                8'd4: limit3 <= write_data;
                default: ;
            endcase
        end
    end

    assign cluster_limit = {limit3, limit2, limit1, limit0};

endmodule
