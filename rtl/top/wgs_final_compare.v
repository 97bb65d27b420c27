module wgs_final_compare (
    input clk,
    input reset_n,
    input [3:0] winner_valid,
    input [63:0] winner_key,
    input [43:0] winner_node,
    input [3:0] release_valid,
    input [43:0] release_node,
    input pick_credit,
    input top_write_valid,
    input [7:0] top_write_address,
    input [3:0] top_write_data,
    input [3:0] pick_allowed,
    output [3:0] pick,
    output [43:0] pick_node
);

    integer bank;
    integer other;
    integer entry;

    // bank winner and release input registers
    reg [3:0] winner_input_valid;
    reg [15:0] winner_input_key [0:3];
    reg [10:0] winner_input_node [0:3];
    reg [3:0] release_input_valid;
    reg [10:0] release_input_node [0:3];

    always @(posedge clk) begin
        if (!reset_n) begin
            winner_input_valid <= 4'd0;
            release_input_valid <= 4'd0;
        end else begin
            winner_input_valid <= winner_valid;
            release_input_valid <= release_valid;
        end
    end

    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            winner_input_key[bank] <= winner_key[16*bank +: 16];
            winner_input_node[bank] <= winner_node[11*bank +: 11];
            release_input_node[bank] <= release_node[11*bank +: 11];
        end
    end

    // bank enable register
    reg [3:0] bank_enable;

    always @(posedge clk) begin
        if (!reset_n) begin
            bank_enable <= 4'hF;
        end else if (top_write_valid && (top_write_address == 8'd0)) begin
            bank_enable <= top_write_data;
        end
    end

    // pick credits from dispatch
    reg credit_input;
    reg [4:0] credits;

    always @(posedge clk) begin
        if (!reset_n) begin
            credit_input <= 1'b0;
        end else begin
            credit_input <= pick_credit;
        end
    end

    // hold table
    reg [15:0] hold_valid;
    reg [1:0] hold_bank [0:15];
    reg [10:0] hold_node [0:15];

    reg [15:0] hold_released;
    reg [3:0] held;
    reg [3:0] released_winner;

    always @(*) begin
        held = 4'd0;
        for (entry = 0; entry < 16; entry = entry + 1) begin
            hold_released[entry] = hold_valid[entry] & release_input_valid[hold_bank[entry]] & (release_input_node[hold_bank[entry]] == hold_node[entry]);
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (hold_valid[entry] && (hold_bank[entry] == bank[1:0]) && (hold_node[entry] == winner_input_node[bank])) begin
                    held[bank] = 1'b1;
                end
            end
        end
        for (bank = 0; bank < 4; bank = bank + 1) begin
            released_winner[bank] = release_input_valid[bank] & (release_input_node[bank] == winner_input_node[bank]);
        end
    end

    // The release in the winner register unholds its node in the same cycle,
    // so a relaunch is not delayed. A full table takes no pick until an entry
    // is cleared at the edge.
    wire [3:0] eligible = winner_input_valid & bank_enable & pick_allowed & ~(held & ~released_winner);
    wire pick_possible = (credits != 5'd0) & ~(&hold_valid);

    // four-way compare, highest key first and the lower bank on equal keys
    reg [3:0] wins;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            wins[bank] = eligible[bank] & pick_possible;
            for (other = 0; other < 4; other = other + 1) begin
                if (other < bank) begin
                    if (eligible[other] && (winner_input_key[other] >= winner_input_key[bank])) begin
                        wins[bank] = 1'b0;
                    end
                end else if (other > bank) begin
                    if (eligible[other] && (winner_input_key[other] > winner_input_key[bank])) begin
                        wins[bank] = 1'b0;
                    end
                end
            end
        end
    end

    assign pick = wins;
    assign pick_node = {winner_input_node[3], winner_input_node[2], winner_input_node[1], winner_input_node[0]};

    wire pick_made = |wins;

    // The lowest free entry is written every cycle, since it is free, and
    // becomes valid only with a pick.
    reg [15:0] first_free;
    reg [1:0] picked_bank;
    reg [10:0] picked_node;

    always @(*) begin
        first_free = 16'd0;
        for (entry = 15; entry >= 0; entry = entry - 1) begin
            if (!hold_valid[entry]) begin
                first_free = 16'd0;
                first_free[entry] = 1'b1;
            end
        end
        picked_bank = {wins[3] | wins[2], wins[3] | wins[1]};
        picked_node = 11'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            picked_node = picked_node | ({11{wins[bank]}} & winner_input_node[bank]);
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            hold_valid <= 16'd0;
        end else begin
            hold_valid <= (hold_valid & ~hold_released) | (first_free & {16{pick_made}});
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            if (first_free[entry]) begin
                hold_bank[entry] <= picked_bank;
                hold_node[entry] <= picked_node;
            end
        end
    end

    // credit count
    always @(posedge clk) begin
        if (!reset_n) begin
            credits <= 5'd0;
        end else begin
            credits <= credits + {4'd0, credit_input} - {4'd0, pick_made};
        end
    end

endmodule
