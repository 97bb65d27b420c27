module wgs_key_store (
    input clk,
    input rst_n,
    input clear_active,
    input [7:0] clear_address,
    input read_valid,
    input read_release,
    input [10:0] read_node,
    input [15:0] key,
    output reg row_valid,
    output reg row_release,
    output reg [10:0] row_node,
    output reg [255:0] row_keys
);

    reg write_valid;
    reg write_release;
    reg [10:0] write_node;

    wire clear_row;
    wire [255:0] read_keys;
    wire [255:0] merged_keys;

    // key write one cycle after the row read
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= read_valid;
        end
        write_release <= read_release;
        write_node <= read_node;
    end

    assign clear_row = clear_active & ~clear_address[7];

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_sram
            wire write_enable;
            wire [6:0] write_address;
            wire [63:0] write_mask;
            wire [63:0] write_data;

            assign write_enable = clear_row | (write_valid & (write_node[3:2] == index));
            assign write_address = clear_active ? clear_address[6:0] : write_node[10:4];
            assign write_mask = clear_active ? {64{1'b1}} : ({48'd0, 16'hFFFF} << {write_node[1:0], 4'd0});
            assign write_data = clear_active ? 64'd0 : {4{key}};

            wgs_sram_128x64 u_sram (
                .clk(clk),
                .read_enable(read_valid),
                .read_address(read_node[10:4]),
                .read_data(read_keys[index*64 +: 64]),
                .write_enable(write_enable),
                .write_address(write_address),
                .write_mask(write_mask),
                .write_data(write_data)
            );
        end

        // own key into the row read before its write
        for (index = 0; index < 16; index = index + 1) begin : gen_merge
            assign merged_keys[index*16 +: 16] = (write_node[3:0] == index) ? key : read_keys[index*16 +: 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= write_valid;
        end
        row_release <= write_release;
        row_node <= write_node;
        row_keys <= merged_keys;
    end

endmodule
