module wgs_descriptor_queue (
    input clk,
    input rst_n,
    input descriptor_valid,
    input descriptor_cancelled,
    input [12:0] descriptor_node,
    input [15:0] descriptor_head,
    input [15:0] descriptor_count,
    input [39:0] descriptor_base,
    input [15:0] descriptor_stride,
    input [7:0] descriptor_depth,
    input take,
    output available,
    output [12:0] entry_node,
    output [15:0] entry_head,
    output [15:0] entry_count,
    output [39:0] entry_base,
    output [15:0] entry_stride,
    output [7:0] entry_depth,
    output reg pick_credit
);

    localparam WIDTH = 109;
    localparam MEMORY_DEPTH = 15;
    localparam [3:0] LAST_ENTRY = 4'd14;

    // port registers
    reg incoming_valid;
    reg incoming_cancelled;
    reg [WIDTH-1:0] incoming;

    always @(posedge clk) begin
        if (!rst_n) begin
            incoming_valid <= 1'b0;
        end else begin
            incoming_valid <= descriptor_valid;
        end
    end

    always @(posedge clk) begin
        incoming_cancelled <= descriptor_cancelled;
        incoming <= {descriptor_node, descriptor_head, descriptor_count, descriptor_base, descriptor_stride, descriptor_depth};
    end

    // queue, a front register ahead of a 15-entry memory
    reg front_valid;
    reg [WIDTH-1:0] front;
    reg [WIDTH-1:0] entries [0:MEMORY_DEPTH-1];
    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [3:0] stored;

    wire arriving = incoming_valid & ~incoming_cancelled;
    wire cancelling = incoming_valid & incoming_cancelled;
    wire memory_empty = stored == 4'd0;
    wire front_free = ~front_valid | take;
    wire bypass = ~front_valid & take;
    wire pop = front_free & ~memory_empty;
    wire push = arriving & ~bypass & ~(front_free & memory_empty);
    wire load_incoming = arriving & ~bypass & front_free & memory_empty;

    // the multiplier sees only this two-way choice, never the memory read
    wire [WIDTH-1:0] entry = front_valid ? front : incoming;

    assign available = front_valid | arriving;
    assign {entry_node, entry_head, entry_count, entry_base, entry_stride, entry_depth} = entry;

    always @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= incoming;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            front <= entries[read_pointer];
        end else if (load_incoming) begin
            front <= incoming;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            stored <= 4'd0;
        end else begin
            if (front_free) begin
                front_valid <= pop | load_incoming;
            end
            if (push) begin
                write_pointer <= write_pointer == LAST_ENTRY ? 4'd0 : write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer == LAST_ENTRY ? 4'd0 : read_pointer + 4'd1;
            end
            stored <= stored + {3'd0, push} - {3'd0, pop};
        end
    end

    // pick credits
    reg [4:0] credits_owed;

    wire returning = credits_owed != 5'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 5'd16;
            pick_credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + {4'd0, take} + {4'd0, cancelling} - {4'd0, returning};
            pick_credit <= returning;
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

    // the top sends a descriptor only with a pick credit
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(push && !pop && stored == 4'd15));
        end
    end

endmodule
