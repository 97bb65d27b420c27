module wgs_group_compare (
    input clk,
    input rst_n,
    input row_valid,
    input row_release,
    input [10:0] row_node,
    input [255:0] row_keys,
    output winner_valid,
    output [6:0] winner_group,
    output [15:0] winner_key,
    output [3:0] winner_lane,
    output release_valid,
    output [10:0] release_node
);

    // candidate is {key, lane}, all six compares at once, each candidate
    // winning only over the lower lanes that it beats outright
    function [19:0] best_of_four;
        input [79:0] candidates;
        reg [15:0] key0;
        reg [15:0] key1;
        reg [15:0] key2;
        reg [15:0] key3;
        reg wins0;
        reg wins1;
        reg wins2;
        reg wins3;
        begin
            key0 = candidates[19:4];
            key1 = candidates[39:24];
            key2 = candidates[59:44];
            key3 = candidates[79:64];
            wins0 = (key0 >= key1) & (key0 >= key2) & (key0 >= key3);
            wins1 = (key1 > key0) & (key1 >= key2) & (key1 >= key3);
            wins2 = (key2 > key0) & (key2 > key1) & (key2 >= key3);
            wins3 = (key3 > key0) & (key3 > key1) & (key3 > key2);
            best_of_four = ({20{wins0}} & candidates[19:0]) | ({20{wins1}} & candidates[39:20]) | ({20{wins2}} & candidates[59:40]) | ({20{wins3}} & candidates[79:60]);
        end
    endfunction

    wire [16*20-1:0] lanes;
    wire [4*20-1:0] quarter_winners;
    reg [4*20-1:0] stage_winners;
    reg stage_valid;
    reg stage_release;
    reg [10:0] stage_node;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : gen_lane
            localparam [3:0] LANE = index;

            assign lanes[index*20 +: 20] = {row_keys[index*16 +: 16], LANE};
        end
        for (index = 0; index < 4; index = index + 1) begin : gen_quarter
            assign quarter_winners[index*20 +: 20] = best_of_four(lanes[index*80 +: 80]);
        end
    endgenerate

    // stage 1
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= row_valid;
        end
        stage_release <= row_release;
        stage_node <= row_node;
        stage_winners <= quarter_winners;
    end

    // stage 2
    assign {winner_key, winner_lane} = best_of_four(stage_winners);
    assign winner_valid = stage_valid;
    assign winner_group = stage_node[10:4];
    assign release_valid = stage_valid & stage_release;
    assign release_node = stage_node;

endmodule
