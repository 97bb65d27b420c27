module wgs_bank_event (
    input clk,
    input rst_n,
    input event_valid,
    input [2:0] event_kind,
    input [10:0] event_node,
    input [7:0] event_field,
    input [39:0] event_data,
    input [15:0] pressure,
    output reg bank_rst_n,
    output reg [15:0] bank_pressure,
    output reg clear_active,
    output reg [7:0] clear_address,
    output reg ready,
    output read_valid,
    output [10:0] read_node,
    output reg apply_valid,
    output reg apply_pick,
    output reg apply_fill,
    output reg apply_done,
    output reg apply_write,
    output reg [10:0] apply_node,
    output reg [3:0] apply_field,
    output reg [39:0] apply_data,
    output reg register_write,
    output reg [7:0] register_address,
    output [15:0] register_data
);

    localparam KIND_PICK = 3'd0;
    localparam KIND_FILL = 3'd1;
    localparam KIND_DONE = 3'd2;
    localparam KIND_WRITE = 3'd3;
    localparam KIND_REGISTER = 3'd4;
    localparam KIND_REFRESH = 3'd5;

    reg input_valid;
    reg [2:0] input_kind;
    reg [10:0] input_node;
    reg [7:0] input_field;
    reg [39:0] input_data;

    reg decode_valid;
    reg decode_register;
    reg [2:0] decode_kind;
    reg [10:0] decode_node;
    reg [7:0] decode_field;
    reg [39:0] decode_data;

    wire input_node_event;
    wire input_register_event;

    // port registers
    always @(posedge clk) begin
        bank_rst_n <= rst_n;
        bank_pressure <= pressure;
        input_kind <= event_kind;
        input_node <= event_node;
        input_field <= event_field;
        input_data <= event_data;
    end

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= event_valid;
        end
    end

    // sram clear after reset
    always @(posedge clk) begin
        if (!bank_rst_n) begin
            clear_active <= 1'b1;
            clear_address <= 8'd0;
            ready <= 1'b0;
        end else if (clear_active) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hFF) begin
                clear_active <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

    // decode
    assign input_node_event = input_valid & ready & (input_kind <= KIND_WRITE || input_kind == KIND_REFRESH);
    assign input_register_event = input_valid & ready & (input_kind == KIND_REGISTER);

    assign read_valid = input_node_event;
    assign read_node = input_node;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            decode_valid <= 1'b0;
            decode_register <= 1'b0;
        end else begin
            decode_valid <= input_node_event;
            decode_register <= input_register_event;
        end
        decode_kind <= input_kind;
        decode_node <= input_node;
        decode_field <= input_field;
        decode_data <= input_data;
    end

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            apply_valid <= 1'b0;
            register_write <= 1'b0;
        end else begin
            apply_valid <= decode_valid;
            register_write <= decode_register;
        end
        apply_pick <= decode_kind == KIND_PICK;
        apply_fill <= decode_kind == KIND_FILL;
        apply_done <= decode_kind == KIND_DONE;
        apply_write <= decode_kind == KIND_WRITE;
        apply_node <= decode_node;
        apply_field <= decode_field[3:0];
        apply_data <= decode_data;
        register_address <= decode_field;
    end

    assign register_data = apply_data[15:0];

    // The check starts once a reset has been seen, because a register's power-up value is arbitrary.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // the record and key forwarding rely on it
    event_spacing: assert property (@(posedge clk) disable iff (!bank_rst_n || !checks_armed) input_valid |=> !input_valid);

endmodule
