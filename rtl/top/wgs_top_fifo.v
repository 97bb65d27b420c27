module wgs_top_fifo #(
    parameter WIDTH = 8,
    parameter ADDRESS_WIDTH = 3
) (
    input clk,
    input reset_n,
    input push,
    input [WIDTH-1:0] push_data,
    input pop,
    output [WIDTH-1:0] head_data,
    output [ADDRESS_WIDTH:0] count
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;
    localparam [ADDRESS_WIDTH-1:0] POINTER_STEP = 1;
    localparam [ADDRESS_WIDTH:0] COUNT_STEP = 1;
    localparam [ADDRESS_WIDTH:0] COUNT_FULL = DEPTH;

    reg [WIDTH-1:0] entries [0:DEPTH-1];
    reg [ADDRESS_WIDTH-1:0] read_pointer;
    reg [ADDRESS_WIDTH-1:0] write_pointer;
    reg [ADDRESS_WIDTH:0] occupancy;

    wire empty = (occupancy == 0);
    wire full = (occupancy == COUNT_FULL);

    assign head_data = entries[read_pointer];
    assign count = occupancy;

    // storage
    always @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

    // pointers
    always @(posedge clk) begin
        if (!reset_n) begin
            read_pointer <= 0;
            write_pointer <= 0;
            occupancy <= 0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + POINTER_STEP;
            end
            if (pop) begin
                read_pointer <= read_pointer + POINTER_STEP;
            end
            if (push && !pop) begin
                occupancy <= occupancy + COUNT_STEP;
            end else if (pop && !push) begin
                occupancy <= occupancy - COUNT_STEP;
            end
        end
    end

    // The checks start once a reset has been seen, because a register's power-up value is arbitrary and
    // this reset arrives through registers a cycle or more after the block's own.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // overflow and underflow
    always @(posedge clk) begin
        if (reset_n && checks_armed) begin
            assert (!(push && full));
            assert (!(pop && empty));
        end
    end

endmodule
