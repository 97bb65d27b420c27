module wgs_completion_engine (
    input clk,
    input rst_n,
    input [3:0] update_credit,
    input [3:0] available,
    input [7:0] entry_kind,
    input [63:0] entry_count,
    input [51:0] entry_node,
    output [3:0] take,
    input launch,
    input [7:0] launch_tag,
    output [255:0] tags_in_flight,
    output table_read,
    output table_busy,
    output [7:0] table_tag,
    input table_parked,
    input [1:0] table_cluster,
    input [12:0] table_node,
    output reg park,
    output [7:0] park_tag,
    output parked_any,
    input return_waiting,
    input [7:0] waiting_tag,
    input resend,
    input resend_stalled,
    output returned,
    output reg return_checked,
    output reg [3:0] cluster_done,
    output reg update_valid,
    output reg update_kind,
    output reg [12:0] update_node,
    output reg [15:0] update_count
);

    localparam BUFFER_DEPTH = 4;

    // stage occupancy
    reg read_valid;
    reg [1:0] read_kind;
    reg read_fetch;
    reg read_park;
    reg check_valid;
    reg check_fetch;
    reg return_first;
    reg [2:0] buffered;

    wire read_done = read_kind == 2'd2;
    wire read_return = read_kind == 2'd3;
    wire read_update = read_valid & ~read_return;

    // a return needs no room in the update buffer
    wire room = ({2'd0, read_update} + {2'd0, check_valid} + buffered) < BUFFER_DEPTH;

    // One return or search read is in the table stages at a time. Table reads wait in the two
    // cycles before a returned launch can first go, the second for the case that only the
    // returning cluster's freed count lets it go, and whenever a read alone holds it back, so
    // that a stream of dones never delays it.
    wire return_busy = (read_valid & read_return) | return_checked | park | check_fetch;
    wire reads_held = return_checked | check_fetch | return_first | resend_stalled | (read_valid & read_park);

    // A return taken while a returned launch waits is parked in the table, one cycle after its
    // read, so no table read follows it directly. One of the waiting tag is dropped with its
    // credit returned, so that it never stands behind the launch that it names.
    wire return_idle = return_waiting & ~return_busy;
    reg [3:0] eligible;
    reg [3:0] waiting_hit;
    integer queue;

    always @(*) begin
        for (queue = 0; queue < 4; queue = queue + 1) begin
            waiting_hit[queue] = return_idle & (entry_node[queue*13 +: 8] == waiting_tag);
            if (entry_kind[queue*2 +: 2] == 2'd3) begin
                eligible[queue] = available[queue] & ~return_busy;
            end else begin
                eligible[queue] = available[queue] & room & ~(entry_kind[queue*2 + 1] & reads_held);
            end
        end
    end

    // round-robin pick over the queues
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
            if (!queue_found && eligible[candidate]) begin
                queue_found = 1'b1;
                chosen_queue = candidate;
            end
        end
    end

    // Parked launches are found by reading the table in tag order, one tag a read, while no
    // returned launch waits. A search read goes ahead of the queues.
    reg [8:0] parked;
    reg [7:0] search_tag;

    assign parked_any = parked != 9'd0;

    wire search = parked_any & ~return_waiting & ~return_busy;
    wire pick = queue_found & ~search;

    assign take = {4{pick}} & (4'd1 << chosen_queue);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_queue <= 2'd3;
        end else if (pick) begin
            last_queue <= chosen_queue;
        end
    end

    // read stage
    reg [15:0] read_count;
    reg [12:0] read_node;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= pick | search;
        end
    end

    // A done or return taken as a waiting_hit is dropped even if the launch goes out before its
    // table read. A return taken in the cycle in which the waiting launch goes is not parked, and
    // waits next.
    reg read_drop;

    always @(posedge clk) begin
        if (search) begin
            read_drop <= 1'b0;
            read_fetch <= 1'b1;
            read_park <= 1'b0;
            read_kind <= 2'd3;
            read_node <= {5'd0, search_tag};
        end else if (pick) begin
            read_drop <= waiting_hit[chosen_queue];
            read_fetch <= 1'b0;
            read_park <= return_waiting & ~resend & (entry_kind[chosen_queue*2 +: 2] == 2'd3) & ~waiting_hit[chosen_queue];
            read_kind <= entry_kind[chosen_queue*2 +: 2];
            read_count <= entry_count[chosen_queue*16 +: 16];
            read_node <= entry_node[chosen_queue*13 +: 13];
        end
    end

    // the table is read for every done and return, the tag vector decides whether it counts
    assign table_read = read_valid & read_kind[1];
    assign table_tag = read_node[7:0];

    reg [255:0] in_flight;
    reg [12:0] check_node;
    reg check_done;

    // A done or return for the launch that is being returned is dropped, and so is one for a tag
    // whose done is in the check stage, which frees the tag only at the end of that stage.
    wire read_in_flight = in_flight[read_node[7:0]];
    wire waiting_match = (return_waiting && waiting_tag == read_node[7:0]) || (return_checked && check_node[7:0] == read_node[7:0])
        || (check_valid && check_done && check_node[7:0] == read_node[7:0]);
    wire tag_known = read_in_flight & ~waiting_match & ~read_drop;

    // a done frees its tag once the table shows that the launch is not parked
    wire release_tag = check_valid & check_done & ~table_parked;

    // the tag that a launch takes is never the one being freed
    integer tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 256'd0;
        end else begin
            for (tag = 0; tag < 256; tag = tag + 1) begin
                if (launch && launch_tag == tag[7:0]) begin
                    in_flight[tag] <= 1'b1;
                end else if (release_tag && check_node[7:0] == tag[7:0]) begin
                    in_flight[tag] <= 1'b0;
                end
            end
        end
    end

    assign tags_in_flight = in_flight;

    // check stage, table data arrives
    reg [15:0] check_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            return_checked <= 1'b0;
            park <= 1'b0;
            check_fetch <= 1'b0;
            return_first <= 1'b0;
        end else begin
            check_valid <= read_update & (~read_done | tag_known);
            return_checked <= read_valid & read_return & ~read_fetch & ~read_park & tag_known;
            park <= read_valid & read_park & tag_known;
            check_fetch <= read_valid & read_fetch & read_in_flight;
            return_first <= returned;
        end
    end

    // A launch in the table is parked while its top bit is set. A repeated return of a parked tag
    // writes the same entry again and changes nothing else.
    wire park_new = park & ~table_parked;
    wire fetched = check_fetch & table_parked;

    assign returned = (return_checked & ~table_parked) | fetched;
    assign park_tag = check_node[7:0];
    assign table_busy = table_read | park;

    always @(posedge clk) begin
        if (!rst_n) begin
            parked <= 9'd0;
        end else if (park_new) begin
            parked <= parked + 9'd1;
        end else if (fetched) begin
            parked <= parked - 9'd1;
        end
    end

    // the search starts at the launch parked last
    always @(posedge clk) begin
        if (!rst_n) begin
            search_tag <= 8'd0;
        end else if (search) begin
            search_tag <= search_tag + 8'd1;
        end else if (park_new) begin
            search_tag <= park_tag;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            check_done <= read_done;
            check_count <= read_done ? 16'd0 : read_count;
            check_node <= read_node;
        end
    end

    wire [29:0] update_entry = {check_done, check_done ? table_node : check_node, check_count};
    wire check_write = check_valid & ~(check_done & table_parked);

    // a return frees its count in the cluster that the table names, as a done does
    wire freed = (check_valid & check_done & ~table_parked) | (return_checked & ~table_parked) | park_new;

    always @(posedge clk) begin
        if (!rst_n) begin
            cluster_done <= 4'd0;
        end else begin
            cluster_done <= {4{freed}} & (4'd1 << table_cluster);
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
        if (check_write) begin
            entries[write_pointer] <= update_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffered <= 3'd0;
        end else begin
            if (check_write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffered <= buffered + {2'd0, check_write} - {2'd0, send};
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
            assert (!(check_write && !send && buffered == BUFFER_DEPTH));
            assert (!(pick && entry_kind[chosen_queue*2 +: 2] == 2'd3 && return_busy));
            assert (!(returned && return_waiting));
            assert (!(return_waiting && !in_flight[waiting_tag]));
            assert (!(park_new && parked == 9'd256));
            assert (!(fetched && !parked_any));
        end
    end

endmodule
