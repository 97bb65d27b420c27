module wgs_packet_builder (
    input clk,
    input rst_n,
    input available,
    input [12:0] entry_node,
    input [15:0] entry_head,
    input [15:0] entry_count,
    input [39:0] entry_base,
    input [15:0] entry_stride,
    input [7:0] entry_depth,
    output take,
    input [3:0] cluster_ready,
    input table_busy,
    input [255:0] tags_in_flight,
    input returned,
    input return_checked,
    input parked_any,
    input [126:0] table_entry,
    output return_waiting,
    output [7:0] waiting_tag,
    output resend_stalled,
    output launch,
    output resend,
    output [124:0] resend_packet,
    output [3:0] launch_select,
    output [1:0] launch_cluster,
    output [7:0] launch_tag,
    output [127:0] launch_packet
);

    // staged descriptor and partial products
    reg staged;
    reg [12:0] staged_node;
    reg [15:0] staged_head;
    reg [15:0] staged_count;
    reg [39:0] staged_base;
    reg [15:0] staged_stride;
    reg [7:0] staged_depth;
    reg [19:0] product0;
    reg [19:0] product1;
    reg [19:0] product2;
    reg [19:0] product3;

    assign take = available & (~staged | launch);

    always @(posedge clk) begin
        if (!rst_n) begin
            staged <= 1'b0;
        end else if (~staged | launch) begin
            staged <= available;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            staged_node <= entry_node;
            staged_head <= entry_head;
            staged_count <= entry_count;
            staged_base <= entry_base;
            staged_stride <= entry_stride;
            staged_depth <= entry_depth;
            product0 <= entry_head[3:0] * entry_stride;
            product1 <= entry_head[7:4] * entry_stride;
            product2 <= entry_head[11:8] * entry_stride;
            product3 <= entry_head[15:12] * entry_stride;
        end
    end

    // the multiply is split by head nibble so the queue's front choice leaves time for it
    wire [47:0] record_address = {8'd0, staged_base} + {28'd0, product0} + {24'd0, product1, 4'd0} + {20'd0, product2, 8'd0} + {16'd0, product3, 12'd0};

    // free tag held ready for the next launch
    reg spare_valid;
    reg [7:0] spare_tag;

    reg [255:0] tags_taken;
    integer tag;

    always @(*) begin
        for (tag = 0; tag < 256; tag = tag + 1) begin
            tags_taken[tag] = tags_in_flight[tag] | (spare_valid && spare_tag == tag[7:0]);
        end
    end

    function [3:0] lowest_zero;
        input [15:0] bits;
        integer position;
        begin
            lowest_zero = 4'd0;
            for (position = 15; position >= 0; position = position - 1) begin
                if (!bits[position]) begin
                    lowest_zero = position[3:0];
                end
            end
        end
    endfunction

    reg [15:0] group_full;
    integer group;

    always @(*) begin
        for (group = 0; group < 16; group = group + 1) begin
            group_full[group] = &tags_taken[group*16 +: 16];
        end
    end

    wire [3:0] free_group = lowest_zero(group_full);
    wire [15:0] free_group_bits = tags_taken[free_group*16 +: 16];
    wire [7:0] free_tag = {free_group, lowest_zero(free_group_bits)};
    wire free_found = ~&group_full;

    always @(posedge clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (~spare_valid | launch) begin
            spare_valid <= free_found;
        end
    end

    always @(posedge clk) begin
        if (~spare_valid | launch) begin
            spare_tag <= free_tag;
        end
    end

    // returned launch, read back from the in-flight table
    reg returned_valid;
    reg [1:0] returned_cluster;
    reg [124:0] returned_packet;

    always @(posedge clk) begin
        if (!rst_n) begin
            returned_valid <= 1'b0;
        end else if (returned) begin
            returned_valid <= 1'b1;
        end else if (resend) begin
            returned_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (returned) begin
            returned_cluster <= table_entry[126:125];
            returned_packet <= table_entry[124:0];
        end
    end

    assign return_waiting = returned_valid;
    assign waiting_tag = returned_packet[111:104];

    // round-robin cluster choice, after the returning cluster for a returned launch
    reg [1:0] last_cluster;
    reg [1:0] chosen_cluster;
    reg [1:0] candidate;
    reg chosen;
    integer step;

    wire [1:0] first_cluster = returned_valid ? returned_cluster : last_cluster;
    wire cluster_found = |cluster_ready;

    always @(*) begin
        chosen = 1'b0;
        chosen_cluster = first_cluster;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = first_cluster + step[1:0];
            if (!chosen && cluster_ready[candidate]) begin
                chosen = 1'b1;
                chosen_cluster = candidate;
            end
        end
    end

    // A table read or a park owns the in-flight table for this cycle. New launches also wait from
    // the cycle in which a return's table data arrives, and while any returned launch is parked,
    // so none goes out ahead of a returned one.
    assign resend = returned_valid & cluster_found & ~table_busy;
    assign resend_stalled = returned_valid & cluster_found & table_busy;
    assign launch = staged & spare_valid & cluster_found & ~table_busy & ~returned_valid & ~return_checked & ~parked_any;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_cluster <= 2'd3;
        end else if (launch | resend) begin
            last_cluster <= chosen_cluster;
        end
    end

    assign launch_select = {4{launch | resend}} & (4'd1 << chosen_cluster);
    assign launch_cluster = chosen_cluster;
    assign launch_tag = spare_tag;
    assign launch_packet = {3'd0, staged_node, spare_tag, staged_depth, staged_head, staged_stride, staged_count, record_address};
    assign resend_packet = returned_packet;

    // The checks start once a reset has been seen, because a register's power-up value is arbitrary and
    // this reset arrives through registers a cycle or more after the block's own.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // one returned launch at a time
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(returned && returned_valid));
            assert (!(resend && launch));
        end
    end

endmodule
