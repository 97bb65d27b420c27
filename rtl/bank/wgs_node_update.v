module wgs_node_update (
    input clk,
    input rst_n,
    input apply_valid,
    input apply_pick,
    input apply_fill,
    input apply_done,
    input apply_write,
    input [10:0] apply_node,
    input [3:0] apply_field,
    input [39:0] apply_data,
    // reserved bits are always written 0
    /* verilator lint_off UNUSEDSIGNAL */
    input [127:0] record,
    /* verilator lint_on UNUSEDSIGNAL */
    input [15:0] batch_limit,
    input [7:0] producer_limit,
    output reg update_valid,
    output reg update_store,
    output reg update_release,
    output reg [10:0] update_node,
    output reg [127:0] update_record,
    output reg descriptor_valid,
    output reg descriptor_cancelled,
    output reg [10:0] descriptor_node,
    output reg [15:0] descriptor_head,
    output reg [15:0] descriptor_count,
    output reg [39:0] descriptor_base,
    output reg [15:0] descriptor_stride,
    output reg [7:0] descriptor_depth
);

    wire [15:0] head;
    wire [15:0] tail;
    wire [15:0] fill;
    wire [7:0] producers;
    wire [7:0] depth;
    wire [39:0] base;
    wire [15:0] stride;

    assign head = record[15:0];
    assign tail = record[31:16];
    assign fill = record[47:32];
    assign producers = record[55:48];
    assign depth = record[63:56];
    assign base = record[103:64];
    assign stride = record[119:104];

    // pick
    wire stalled;
    wire [15:0] batch;
    wire [16:0] room;
    wire [15:0] fill_or_batch;
    wire [15:0] count;

    assign stalled = (fill == 16'd0) | (producers >= producer_limit);
    assign batch = (batch_limit == 16'd0) ? 16'd1 : batch_limit;
    assign room = 17'h10000 - {1'b0, head};
    assign fill_or_batch = (fill < batch) ? fill : batch;
    assign count = ({1'b0, fill_or_batch} < room) ? fill_or_batch : room[15:0];

    // fill
    wire [15:0] amount;
    wire [16:0] filled;

    assign amount = apply_data[15:0];
    assign filled = {1'b0, fill} + {1'b0, amount};

    // next record
    reg [15:0] next_head;
    reg [15:0] next_tail;
    reg [15:0] next_fill;
    reg [7:0] next_producers;
    reg [7:0] next_depth;
    reg [39:0] next_base;
    reg [15:0] next_stride;

    always @(*) begin
        next_head = head;
        next_tail = tail;
        next_fill = fill;
        next_producers = producers;
        next_depth = depth;
        next_base = base;
        next_stride = stride;
        if (apply_pick) begin
            if (!stalled) begin
                next_head = head + count;
                next_fill = fill - count;
                next_producers = producers + 8'd1;
            end
        end else if (apply_fill) begin
            next_tail = tail + amount;
            next_fill = filled[16] ? 16'hFFFF : filled[15:0];
        end else if (apply_done) begin
            if (producers != 8'd0) begin
                next_producers = producers - 8'd1;
            end
        end else if (apply_write) begin
            case (apply_field)
                4'd0: next_head = apply_data[15:0];
                4'd1: next_tail = apply_data[15:0];
                4'd2: next_fill = apply_data[15:0];
                4'd3: next_producers = apply_data[7:0];
                4'd4: next_depth = apply_data[7:0];
                4'd5: next_base = apply_data;
                4'd6: next_stride = apply_data[15:0];
                default: ;
            endcase
        end
    end

    // key builder input register
    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_store <= 1'b0;
            update_release <= 1'b0;
        end else begin
            update_valid <= apply_valid;
            update_store <= apply_valid & ((apply_pick & ~stalled) | apply_fill | apply_done | apply_write);
            update_release <= apply_valid & apply_pick;
        end
        update_node <= apply_node;
        update_record <= {8'd0, next_stride, next_base, next_depth, next_producers, next_fill, next_tail, next_head};
    end

    // descriptor
    always @(posedge clk) begin
        if (!rst_n) begin
            descriptor_valid <= 1'b0;
        end else begin
            descriptor_valid <= apply_valid & apply_pick;
        end
        descriptor_cancelled <= stalled;
        descriptor_node <= apply_node;
        descriptor_head <= head;
        descriptor_count <= stalled ? 16'd0 : count;
        descriptor_base <= base;
        descriptor_stride <= stride;
        descriptor_depth <= depth;
    end

endmodule
