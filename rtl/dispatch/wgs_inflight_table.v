module wgs_inflight_table (
    input clk,
    input write_enable,
    input mark,
    input [7:0] write_tag,
    input [127:0] write_entry,
    input read_enable,
    input [7:0] read_tag,
    output [127:0] read_entry
);

    // a mark writes the high half alone, since only bit 127 changes
    wire write_low = write_enable & ~mark;
    wire [7:0] address = write_enable ? write_tag : read_tag;

    wgs_sram_256x64 u_low (
        .clk(clk),
        .enable(write_low | read_enable),
        .write(write_low),
        .address(address),
        .write_data(write_entry[63:0]),
        .read_data(read_entry[63:0])
    );

    wgs_sram_256x64 u_high (
        .clk(clk),
        .enable(write_enable | read_enable),
        .write(write_enable),
        .address(address),
        .write_data(write_entry[127:64]),
        .read_data(read_entry[127:64])
    );

endmodule
