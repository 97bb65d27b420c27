module wgs_descriptor_path (
    input clk,
    input reset_n,
    input [3:0] bank_valid,
    input [3:0] bank_cancelled,
    input [43:0] bank_node,
    input [63:0] bank_head,
    input [63:0] bank_count,
    input [159:0] bank_base,
    input [63:0] bank_stride,
    input [31:0] bank_depth,
    output descriptor_valid,
    output descriptor_cancelled,
    output [12:0] descriptor_node,
    output [15:0] descriptor_head,
    output [15:0] descriptor_count,
    output [39:0] descriptor_base,
    output [15:0] descriptor_stride,
    output [7:0] descriptor_depth
);

    localparam WIDTH = 108;

    integer bank;
    genvar buffer;

    // bank descriptor input registers
    reg [3:0] input_valid;
    reg [WIDTH-1:0] input_descriptor [0:3];

    always @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 4'd0;
        end else begin
            input_valid <= bank_valid;
        end
    end

    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            input_descriptor[bank] <= {
                bank_cancelled[bank],
                bank_node[11*bank +: 11],
                bank_head[16*bank +: 16],
                bank_count[16*bank +: 16],
                bank_base[40*bank +: 40],
                bank_stride[16*bank +: 16],
                bank_depth[8*bank +: 8]
            };
        end
    end

    // four-entry buffer per bank
    wire [WIDTH-1:0] buffer_head [0:3];
    wire [2:0] buffer_count [0:3];
    wire [3:0] waiting;
    reg [3:0] grant;

    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_buffer
            wgs_top_fifo #(
                .WIDTH(WIDTH),
                .ADDRESS_WIDTH(2)
            ) u_buffer (
                .clk(clk),
                .reset_n(reset_n),
                .push(input_valid[buffer]),
                .push_data(input_descriptor[buffer]),
                .pop(grant[buffer]),
                .head_data(buffer_head[buffer]),
                .count(buffer_count[buffer])
            );

            assign waiting[buffer] = (buffer_count[buffer] != 3'd0);
        end
    endgenerate

    // round robin into dispatch, starting after the last bank served
    reg [1:0] last_served;
    reg [1:0] chosen;
    reg [1:0] candidate;
    reg found;

    always @(*) begin
        grant = 4'd0;
        chosen = 2'd0;
        found = 1'b0;
        for (bank = 1; bank <= 4; bank = bank + 1) begin
            candidate = last_served + bank[1:0];
            if (!found && waiting[candidate]) begin
                found = 1'b1;
                chosen = candidate;
            end
        end
        grant[chosen] = found;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            last_served <= 2'd3;
        end else if (found) begin
            last_served <= chosen;
        end
    end

    // dispatch output register
    reg output_valid;
    reg [1:0] output_bank;
    reg [WIDTH-1:0] output_descriptor;

    always @(posedge clk) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= found;
        end
    end

    always @(posedge clk) begin
        output_bank <= chosen;
        output_descriptor <= buffer_head[chosen];
    end

    assign descriptor_valid = output_valid;
    assign descriptor_cancelled = output_descriptor[107];
    assign descriptor_node = {output_bank, output_descriptor[106:96]};
    assign descriptor_head = output_descriptor[95:80];
    assign descriptor_count = output_descriptor[79:64];
    assign descriptor_base = output_descriptor[63:24];
    assign descriptor_stride = output_descriptor[23:8];
    assign descriptor_depth = output_descriptor[7:0];

endmodule
