module wgs_completion_port (
    input clk,
    input rst_n,
    input scan_en,
    input completion_valid,
    // verilator lint_off UNUSEDSIGNAL
    // bits outside the completion format are ignored
    input [63:0] completion_data,
    // verilator lint_on UNUSEDSIGNAL
    input take,
    output available,
    output [1:0] entry_kind,
    output [15:0] entry_count,
    output [12:0] entry_node,
    output reg completion_credit
);

    localparam WIDTH = 31;
    localparam DEPTH = 8;

    // port registers
    reg incoming_valid;
    reg [1:0] incoming_kind;
    reg [15:0] incoming_count;
    reg [12:0] incoming_node;

    always @(posedge clk) begin
        if (!rst_n) begin
            incoming_valid <= 1'b0;
        end else begin
            incoming_valid <= completion_valid;
        end
    end

    always @(posedge clk) begin
        incoming_kind <= completion_data[63:62];
        incoming_count <= completion_data[31:16];
        incoming_node <= completion_data[12:0];
    end

    // kind 0 is dropped here and only returns its credit
    wire kept = incoming_kind != 2'd0;
    wire arriving = incoming_valid & kept;
    wire dropping = incoming_valid & ~kept;
    wire [WIDTH-1:0] incoming = {incoming_kind, incoming_count, incoming_node};

    // queue
    wire [WIDTH-1:0] entries [0:DEPTH-1];
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] occupancy;

    wire queued = occupancy != 4'd0;
    wire pop = take & queued;
    wire push = arriving & ~(take & ~queued);

    // The kind at the head is kept in a register of its own, because the engine's choice of a
    // queue depends on it and a read of the queue memory would come too late for that choice.
    reg [1:0] head_kind;

    wire [2:0] next_read = read_pointer + 3'd1;

    always @(posedge clk) begin
        if (pop && occupancy != 4'd1) begin
            head_kind <= entries[next_read][WIDTH-1:WIDTH-2];
        end else if (pop || !queued) begin
            head_kind <= incoming_kind;
        end
    end

    // an empty queue passes the arriving completion straight on
    assign available = queued | arriving;
    assign entry_kind = queued ? head_kind : incoming_kind;
    assign {entry_count, entry_node} = queued ? entries[read_pointer][WIDTH-3:0] : incoming[WIDTH-3:0];

    // Each entry is a register with a clock gate of its own, opened by a push to it, in place of a hold
    // multiplexer on every bit. Scan opens every gate.
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_entry
            wire write;
            wire gated_clk;
            reg [WIDTH-1:0] entry;

            assign write = push & (write_pointer == slot);

            wgs_clock_gate u_clock_gate (
                .clk(clk),
                .enable(write),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                entry <= incoming;
            end

            assign entries[slot] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            occupancy <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            occupancy <= occupancy + {3'd0, push} - {3'd0, pop};
        end
    end

    // completion credits
    reg [3:0] credits_owed;

    wire returning = credits_owed != 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 4'd8;
            completion_credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + {3'd0, take} + {3'd0, dropping} - {3'd0, returning};
            completion_credit <= returning;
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

    // the cluster sends a completion only with a credit
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(push && !pop && occupancy == DEPTH));
        end
    end

endmodule
