module wgs_record_store (
    input clk,
    input rst_n,
    input clear_active,
    input [7:0] clear_address,
    input read_valid,
    input [10:0] read_node,
    input update_valid,
    input update_store,
    input [10:0] update_node,
    input [127:0] update_record,
    output reg [127:0] record
);

    reg [10:0] lookup_node;
    reg buffer_valid;
    reg [10:0] buffer_node;
    reg [127:0] buffer_record;

    wire store_valid;
    wire store_conflict;
    wire [127:0] write_record;
    wire [8*128-1:0] read_records;
    wire [127:0] stored_record;

    assign store_valid = update_valid & update_store;
    assign store_conflict = store_valid & read_valid & (read_node[10:8] == update_node[10:8]);

    // write buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else begin
            buffer_valid <= store_conflict;
        end
        buffer_node <= update_node;
        buffer_record <= update_record;
    end

    // the buffer drains in the cycle after it fills, and events two cycles
    // apart never bring a second write-back into that cycle
    assign write_record = clear_active ? 128'd0 : (buffer_valid ? buffer_record : update_record);

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_sram
            wire read_here;
            wire store_here;
            wire buffer_here;
            wire enable;
            wire write;
            wire [7:0] address;

            assign read_here = read_valid & (read_node[10:8] == index);
            assign store_here = store_valid & (update_node[10:8] == index);
            assign buffer_here = buffer_valid & (buffer_node[10:8] == index);
            assign enable = clear_active | read_here | store_here | buffer_here;
            assign write = clear_active | (~read_here & (store_here | buffer_here));
            assign address = clear_active ? clear_address : (read_here ? read_node[7:0] : (buffer_here ? buffer_node[7:0] : update_node[7:0]));

            wgs_sram_256x128 u_sram (
                .clk(clk),
                .enable(enable),
                .write(write),
                .address(address),
                .write_data(write_record),
                .read_data(read_records[index*128 +: 128])
            );
        end
    endgenerate

    // forwarding into the record register
    always @(posedge clk) begin
        lookup_node <= read_node;
    end

    assign stored_record = read_records[lookup_node[10:8]*128 +: 128];

    always @(posedge clk) begin
        if (update_valid && update_node == lookup_node) begin
            record <= update_record;
        end else if (buffer_valid && buffer_node == lookup_node) begin
            record <= buffer_record;
        end else begin
            record <= stored_record;
        end
    end

endmodule
