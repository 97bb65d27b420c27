module wgs_winner_tree #(
    parameter NODES_PER_BANK = 2048
) (
    input clk,
    input rst_n,
    input [NODES_PER_BANK/16*20-1:0] group_winners,
    input release_in_valid,
    input [10:0] release_in_node,
    output reg winner_valid,
    output reg [15:0] winner_key,
    output reg [10:0] winner_node,
    output reg release_valid,
    output reg [10:0] release_node
);

    function integer ceiling_log2;
        input integer value;
        integer remaining;
        begin
            ceiling_log2 = 0;
            remaining = value - 1;
            while (remaining > 0) begin
                ceiling_log2 = ceiling_log2 + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    function integer floor_log2;
        input integer value;
        integer remaining;
        begin
            floor_log2 = 0;
            remaining = value;
            while (remaining > 1) begin
                floor_log2 = floor_log2 + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    localparam GROUPS = NODES_PER_BANK / 16;
    localparam LEVELS = ceiling_log2(GROUPS);
    localparam LEAVES = 1 << LEVELS;
    localparam ENTRY = 16 + LEVELS + 4;

    // compare levels per cycle, the root cycle ending at the output port
    localparam FIRST_LEVELS = 2;
    localparam LAST_LEVELS = (LEVELS >= 6) ? 2 : 1;
    localparam MIDDLE_LEVELS = LEVELS - FIRST_LEVELS - LAST_LEVELS;
    localparam FIRST_REGISTER = FIRST_LEVELS;
    localparam MIDDLE_REGISTER = FIRST_LEVELS + MIDDLE_LEVELS;

    function [ENTRY-1:0] better;
        input [ENTRY-1:0] left;
        input [ENTRY-1:0] right;
        begin
            better = (right[ENTRY-1 -: 16] > left[ENTRY-1 -: 16]) ? right : left;
        end
    endfunction

    // all six compares at once, each entry winning only over the lower ids
    // that it beats outright
    function [ENTRY-1:0] best_of_four;
        input [4*ENTRY-1:0] candidates;
        reg [15:0] key0;
        reg [15:0] key1;
        reg [15:0] key2;
        reg [15:0] key3;
        reg wins0;
        reg wins1;
        reg wins2;
        reg wins3;
        begin
            key0 = candidates[ENTRY-1 -: 16];
            key1 = candidates[2*ENTRY-1 -: 16];
            key2 = candidates[3*ENTRY-1 -: 16];
            key3 = candidates[4*ENTRY-1 -: 16];
            wins0 = (key0 >= key1) & (key0 >= key2) & (key0 >= key3);
            wins1 = (key1 > key0) & (key1 >= key2) & (key1 >= key3);
            wins2 = (key2 > key0) & (key2 > key1) & (key2 >= key3);
            wins3 = (key3 > key0) & (key3 > key1) & (key3 > key2);
            best_of_four = ({ENTRY{wins0}} & candidates[0 +: ENTRY]) | ({ENTRY{wins1}} & candidates[ENTRY +: ENTRY]) | ({ENTRY{wins2}} & candidates[2*ENTRY +: ENTRY]) | ({ENTRY{wins3}} & candidates[3*ENTRY +: ENTRY]);
        end
    endfunction

    // heap order, with lower entries holding lower node ids
    // two levels in one cycle are formed from the four grandchildren, so the
    // entry between them is never built
    /* verilator lint_off UNDRIVEN */
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*LEAVES*ENTRY-1:ENTRY] heap /* verilator split_var */;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on UNDRIVEN */

    genvar index;
    generate
        for (index = 0; index < LEAVES; index = index + 1) begin : gen_leaf
            if (index < GROUPS) begin : gen_group
                localparam [LEVELS-1:0] GROUP = index;

                assign heap[(LEAVES+index)*ENTRY +: ENTRY] = {group_winners[index*20+4 +: 16], GROUP, group_winners[index*20 +: 4]};
            end else begin : gen_empty
                assign heap[(LEAVES+index)*ENTRY +: ENTRY] = {ENTRY{1'b0}};
            end
        end

        for (index = 1; index < LEAVES; index = index + 1) begin : gen_entry
            localparam LEVEL = LEVELS - floor_log2(index);
            localparam STAGE_LEVEL = (LEVEL > MIDDLE_REGISTER) ? LEVEL - MIDDLE_REGISTER : ((LEVEL > FIRST_REGISTER) ? LEVEL - FIRST_REGISTER : LEVEL);
            localparam STAGE_END = (LEVEL == FIRST_REGISTER) || (LEVEL == MIDDLE_REGISTER) || (LEVEL == LEVELS);
            localparam FOUR_WAY = (STAGE_LEVEL % 2) == 0;
            localparam REGISTERED = (LEVEL == FIRST_REGISTER) || (LEVEL == MIDDLE_REGISTER);

            if (FOUR_WAY || STAGE_END) begin : gen_formed
                wire [ENTRY-1:0] best;

                if (FOUR_WAY) begin : gen_four
                    assign best = best_of_four(heap[4*index*ENTRY +: 4*ENTRY]);
                end else begin : gen_two
                    assign best = better(heap[2*index*ENTRY +: ENTRY], heap[(2*index+1)*ENTRY +: ENTRY]);
                end

                if (REGISTERED) begin : gen_register
                    reg [ENTRY-1:0] stored;

                    always @(posedge clk) begin
                        if (!rst_n) begin
                            stored <= {ENTRY{1'b0}};
                        end else begin
                            stored <= best;
                        end
                    end

                    assign heap[index*ENTRY +: ENTRY] = stored;
                end else begin : gen_wire
                    assign heap[index*ENTRY +: ENTRY] = best;
                end
            end
        end
    endgenerate

    // root
    wire [ENTRY-1:0] root;

    assign root = heap[ENTRY +: ENTRY];

    always @(posedge clk) begin
        if (!rst_n) begin
            winner_valid <= 1'b0;
            winner_key <= 16'd0;
            winner_node <= 11'd0;
        end else begin
            winner_valid <= root[ENTRY-1 -: 16] != 16'd0;
            winner_key <= root[ENTRY-1 -: 16];
            winner_node <= {{(11-LEVELS-4){1'b0}}, root[LEVELS+3:0]};
        end
    end

    // release token, in step with the tree registers
    reg [1:0] release_valid_stages;
    reg [21:0] release_node_stages;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid_stages <= 2'd0;
            release_valid <= 1'b0;
        end else begin
            release_valid_stages <= {release_valid_stages[0], release_in_valid};
            release_valid <= release_valid_stages[1];
        end
        release_node_stages <= {release_node_stages[10:0], release_in_node};
        release_node <= release_node_stages[21:11];
    end

endmodule
