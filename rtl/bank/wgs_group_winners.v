module wgs_group_winners #(
    parameter NODES_PER_BANK = 2048
) (
    input clk,
    input rst_n,
    input scan_en,
    input write_valid,
    input [6:0] write_group,
    input [15:0] write_key,
    input [3:0] write_lane,
    input release_in_valid,
    input [10:0] release_in_node,
    output [NODES_PER_BANK/16*20-1:0] winners,
    output reg release_valid,
    output reg [10:0] release_node
);

    localparam GROUPS = NODES_PER_BANK / 16;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            wire enable;
            wire gated_clk;
            reg [19:0] winner;

            assign enable = ~rst_n | (write_valid & (write_group == group));

            wgs_clock_gate u_clock_gate (
                .clk(clk),
                .enable(enable),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    winner <= 20'd0;
                end else begin
                    winner <= {write_key, write_lane};
                end
            end

            assign winners[group*20 +: 20] = winner;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= release_in_valid;
        end
        release_node <= release_in_node;
    end

endmodule
