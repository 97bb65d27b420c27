module wgs_completion_engine (
    input clk,
    input rst_n,
    input [3:0] update_credit,
    input [3:0] available,
    input [3:0] entry_done,
    input [63:0] entry_count,
    input [51:0] entry_node,
    output [3:0] take,
    input launch,
    input [7:0] launch_tag,
    output [255:0] tags_in_flight,
    output table_read,
    output [7:0] table_tag,
    // verilator lint_off UNUSEDSIGNAL
    // only the node and cluster of the stored launch are needed here
    input [127:0] table_entry,
    // verilator lint_on UNUSEDSIGNAL
    output reg [3:0] cluster_done,
    output reg update_valid,
    output reg update_kind,
    output reg [12:0] update_node,
    output reg [15:0] update_count
);

    localparam BUFFER_DEPTH = 4;

    // stage occupancy
    reg read_valid;
    reg check_valid;
    reg [2:0] buffered;

    // round-robin pick over the queues
    wire room = ({2'd0, read_valid} + {2'd0, check_valid} + buffered) < BUFFER_DEPTH;

    reg [1:0] last_queue;
    reg [1:0] chosen_queue;
    reg [1:0] candidate;
    reg queue_found;
    integer step;

    always @(*) begin
        queue_found = 1'b0;
        chosen_queue = last_queue;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last_queue + step[1:0];
            if (!queue_found && available[candidate]) begin
                queue_found = 1'b1;
                chosen_queue = candidate;
            end
        end
    end

    wire pick = room & queue_found;

    assign take = {4{pick}} & (4'd1 << chosen_queue);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_queue <= 2'd3;
        end else if (pick) begin
            last_queue <= chosen_queue;
        end
    end

    // read stage
    reg read_done;
    reg [15:0] read_count;
    reg [12:0] read_node;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= pick;
        end
    end

    always @(posedge clk) begin
        if (pick) begin
            read_done <= entry_done[chosen_queue];
            read_count <= entry_count[chosen_queue*16 +: 16];
            read_node <= entry_node[chosen_queue*13 +: 13];
        end
    end

    // the table is read for every done, the tag vector decides whether it counts
    assign table_read = read_valid & read_done;
    assign table_tag = read_node[7:0];

    reg [255:0] in_flight;

    wire tag_known = in_flight[read_node[7:0]];

    // clearing a tag that is already free is harmless, and no launch writes in a read cycle
    integer tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 256'd0;
        end else begin
            for (tag = 0; tag < 256; tag = tag + 1) begin
                if (launch && launch_tag == tag[7:0]) begin
                    in_flight[tag] <= 1'b1;
                end else if (table_read && read_node[7:0] == tag[7:0]) begin
                    in_flight[tag] <= 1'b0;
                end
            end
        end
    end

    assign tags_in_flight = in_flight;

    // check stage, table data arrives
    reg check_done;
    reg [15:0] check_count;
    reg [12:0] check_node;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= read_valid & (~read_done | tag_known);
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            check_done <= read_done;
            check_count <= read_done ? 16'd0 : read_count;
            check_node <= read_node;
        end
    end

    wire [12:0] launched_node = table_entry[124:112];
    wire [1:0] launched_cluster = table_entry[126:125];
    wire [29:0] update_entry = {check_done, check_done ? launched_node : check_node, check_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            cluster_done <= 4'd0;
        end else begin
            cluster_done <= {4{check_valid & check_done}} & (4'd1 << launched_cluster);
        end
    end

    // update buffer
    reg [29:0] entries [0:BUFFER_DEPTH-1];
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;

    wire [29:0] head = entries[read_pointer];
    wire head_valid = buffered != 3'd0;
    wire head_done = head[29];
    wire [12:0] head_node = head[28:16];
    wire [15:0] head_count = head[15:0];
    wire [1:0] head_bank = head_node[12:11];

    // update credits per bank
    reg [3:0] credit_pulse;
    reg [3:0] credits0;
    reg [3:0] credits1;
    reg [3:0] credits2;
    reg [3:0] credits3;

    wire [3:0] bank_ready = credit_pulse | {credits3 != 4'd0, credits2 != 4'd0, credits1 != 4'd0, credits0 != 4'd0};
    wire send = head_valid & bank_ready[head_bank];
    wire [3:0] sent = {4{send}} & (4'd1 << head_bank);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 4'd0;
            credits0 <= 4'd0;
            credits1 <= 4'd0;
            credits2 <= 4'd0;
            credits3 <= 4'd0;
        end else begin
            credit_pulse <= update_credit;
            credits0 <= credits0 + {3'd0, credit_pulse[0]} - {3'd0, sent[0]};
            credits1 <= credits1 + {3'd0, credit_pulse[1]} - {3'd0, sent[1]};
            credits2 <= credits2 + {3'd0, credit_pulse[2]} - {3'd0, sent[2]};
            credits3 <= credits3 + {3'd0, credit_pulse[3]} - {3'd0, sent[3]};
        end
    end

    always @(posedge clk) begin
        if (check_valid) begin
            entries[write_pointer] <= update_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffered <= 3'd0;
        end else begin
            if (check_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffered <= buffered + {2'd0, check_valid} - {2'd0, send};
        end
    end

    // output registers at the pins
    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= send;
        end
    end

    always @(posedge clk) begin
        if (send) begin
            update_kind <= head_done;
            update_node <= head_node;
            update_count <= head_count;
        end
    end

    // The checks start once a reset has been seen, because a register's power-up value is arbitrary and
    // this reset arrives through registers a cycle or more after the block's own.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(check_valid && !send && buffered == BUFFER_DEPTH));
        end
    end

endmodule
