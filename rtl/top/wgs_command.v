module wgs_command (
    input clk,
    input reset_n,
    input block_ready,
    input command_valid,
    // verilator lint_off UNUSEDSIGNAL
    // bits 15:13 carry no field in any format
    input [63:0] command_data,
    // verilator lint_on UNUSEDSIGNAL
    output command_ready,
    output [3:0] config_request,
    output config_overdue,
    output config_forced,
    output [2:0] config_kind,
    output [10:0] config_node,
    output [7:0] config_field,
    output [39:0] config_data,
    input [3:0] config_grant,
    output dispatch_config_valid,
    output [7:0] dispatch_config_address,
    output [15:0] dispatch_config_data,
    output top_write_valid,
    output [7:0] top_write_address,
    output [3:0] top_write_data
);

    localparam [3:0] OPCODE_ENQUEUE = 4'd1;
    localparam [3:0] OPCODE_NODE_WRITE = 4'd2;
    localparam [3:0] OPCODE_REGISTER_WRITE = 4'd3;
    localparam [2:0] KIND_FILL = 3'd1;
    localparam [2:0] KIND_NODE_WRITE = 3'd3;
    localparam [2:0] KIND_REGISTER_WRITE = 3'd4;
    localparam [2:0] TARGET_ALL_BANKS = 3'd4;
    localparam [2:0] TARGET_DISPATCH = 3'd5;
    localparam [2:0] TARGET_TOP = 3'd6;
    localparam ENTRY_WIDTH = 68;

    // north port register
    reg ready;
    reg word_valid;
    reg [63:0] word;

    wire taken = command_valid & ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= taken;
        end
    end

    always @(posedge clk) begin
        word <= command_data;
    end

    assign command_ready = ready;

    // decode
    wire [3:0] opcode = word[63:60];
    wire [2:0] target = word[58:56];
    wire [1:0] node_bank = word[12:11];
    wire is_enqueue = (opcode == OPCODE_ENQUEUE);
    wire is_node_write = (opcode == OPCODE_NODE_WRITE);
    wire is_register_write = (opcode == OPCODE_REGISTER_WRITE);

    reg [3:0] decoded_banks;
    reg decoded_dispatch;
    reg decoded_top;
    reg [2:0] decoded_kind;
    reg [7:0] decoded_field;
    reg [39:0] decoded_data;

    always @(*) begin
        decoded_banks = 4'd0;
        decoded_dispatch = 1'b0;
        decoded_top = 1'b0;
        decoded_kind = KIND_FILL;
        decoded_field = 8'd0;
        decoded_data = {24'd0, word[31:16]};
        if (is_enqueue || is_node_write) begin
            decoded_banks[node_bank] = 1'b1;
        end
        if (is_node_write) begin
            decoded_kind = KIND_NODE_WRITE;
            decoded_field = {4'd0, word[19:16]};
            decoded_data = word[59:20];
        end
        if (is_register_write) begin
            decoded_kind = KIND_REGISTER_WRITE;
            decoded_field = word[55:48];
            decoded_data = {24'd0, word[15:0]};
            if (!target[2]) begin
                decoded_banks[target[1:0]] = 1'b1;
            end
            if (target == TARGET_ALL_BANKS) begin
                decoded_banks = 4'hF;
            end
            decoded_dispatch = (target == TARGET_DISPATCH);
            decoded_top = (target == TARGET_TOP);
        end
    end

    // other opcodes and target 7 are taken and dropped here
    wire decoded_useful = (|decoded_banks) | decoded_dispatch | decoded_top;
    wire push = word_valid & decoded_useful;

    wire [ENTRY_WIDTH-1:0] push_entry = {
        decoded_banks,
        decoded_dispatch,
        decoded_top,
        decoded_kind,
        word[10:0],
        decoded_field,
        decoded_data
    };

    // command queue
    wire [ENTRY_WIDTH-1:0] head;
    wire [3:0] queue_count;
    wire pop;

    wgs_top_fifo #(
        .WIDTH(ENTRY_WIDTH),
        .ADDRESS_WIDTH(3)
    ) u_queue (
        .clk(clk),
        .reset_n(reset_n),
        .push(push),
        .push_data(push_entry),
        .pop(pop),
        .head_data(head),
        .count(queue_count)
    );

    wire head_valid = (queue_count != 4'd0);
    wire [3:0] head_banks = head[67:64];
    wire head_dispatch = head[63];
    wire head_top = head[62];

    assign config_kind = head[61:59];
    assign config_node = head[58:48];
    assign config_field = head[47:40];
    assign config_data = head[39:0];

    // banks still to serve for the head entry
    reg [3:0] banks_done;
    wire [3:0] banks_pending = head_banks & ~banks_done;

    assign config_request = {4{head_valid}} & banks_pending;
    assign pop = head_valid & ~(|(banks_pending & ~config_grant));

    always @(posedge clk) begin
        if (!reset_n || pop) begin
            banks_done <= 4'd0;
        end else begin
            banks_done <= banks_done | config_grant;
        end
    end

    // head waiting time in cycles, saturating at 16
    reg [4:0] wait_cycles;

    always @(posedge clk) begin
        if (!reset_n || pop || !head_valid) begin
            wait_cycles <= 5'd0;
        end else if (!wait_cycles[4]) begin
            wait_cycles <= wait_cycles + 5'd1;
        end
    end

    // Four event slots are eight cycles. After sixteen the entry also holds
    // off picks of its banks, which keeps it within the configuration bound.
    assign config_overdue = wait_cycles[4] | wait_cycles[3];
    assign config_forced = wait_cycles[4];

    // dispatch register write
    reg dispatch_valid;
    reg [7:0] dispatch_address;
    reg [15:0] dispatch_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            dispatch_valid <= 1'b0;
        end else begin
            dispatch_valid <= head_valid & head_dispatch;
        end
    end

    always @(posedge clk) begin
        dispatch_address <= config_field;
        dispatch_data <= config_data[15:0];
    end

    assign dispatch_config_valid = dispatch_valid;
    assign dispatch_config_address = dispatch_address;
    assign dispatch_config_data = dispatch_data;

    // top register write
    assign top_write_valid = head_valid & head_top;
    assign top_write_address = config_field;
    assign top_write_data = config_data[3:0];

    // ready for the next cycle, counting the word in the port register
    wire [4:0] occupancy_next = {1'b0, queue_count} + {4'd0, push} + {4'd0, taken} - {4'd0, pop};

    always @(posedge clk) begin
        if (!reset_n) begin
            ready <= 1'b0;
        end else begin
            ready <= block_ready & (occupancy_next < 5'd8);
        end
    end

endmodule
