module wgs_reset (
    input clk,
    input rst_n,
    input [3:0] bank_ready,
    output top_reset_n,
    output [3:0] bank_reset_n,
    output dispatch_reset_n,
    output block_ready
);

    // port register
    reg reset_input;

    always @(posedge clk) begin
        reset_input <= rst_n;
    end

    // partition and top resets
    reg top_reset;
    reg [3:0] bank_reset;

    always @(posedge clk) begin
        top_reset <= reset_input;
        bank_reset <= {4{reset_input}};
    end

    assign top_reset_n = top_reset;
    assign bank_reset_n = bank_reset;

    // bank ready input registers
    reg [3:0] bank_ready_input;

    always @(posedge clk) begin
        if (!reset_input) begin
            bank_ready_input <= 4'd0;
        end else begin
            bank_ready_input <= bank_ready;
        end
    end

    // dispatch stays in reset until every bank has cleared its SRAMs
    reg dispatch_reset;

    always @(posedge clk) begin
        dispatch_reset <= reset_input & (&bank_ready_input);
    end

    assign dispatch_reset_n = dispatch_reset;

    // The block is ready four cycles after dispatch leaves reset, so that
    // dispatch has passed its own reset register before the first update
    // credit or configuration write reaches its pins.
    reg [3:0] ready_delay;

    always @(posedge clk) begin
        if (!dispatch_reset) begin
            ready_delay <= 4'd0;
        end else begin
            ready_delay <= {ready_delay[2:0], 1'b1};
        end
    end

    assign block_ready = ready_delay[3];

endmodule
