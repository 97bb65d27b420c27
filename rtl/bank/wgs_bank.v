module wgs_bank #(
    parameter NODES_PER_BANK = 2048
) (
    input clk,
    input rst_n,
    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out,
    input event_valid,
    input [2:0] event_kind,
    input [10:0] event_node,
    input [7:0] event_field,
    input [39:0] event_data,
    input [15:0] pressure,
    output winner_valid,
    output [15:0] winner_key,
    output [10:0] winner_node,
    output release_valid,
    output [10:0] release_node,
    output descriptor_valid,
    output descriptor_cancelled,
    output [10:0] descriptor_node,
    output [15:0] descriptor_head,
    output [15:0] descriptor_count,
    output [39:0] descriptor_base,
    output [15:0] descriptor_stride,
    output [7:0] descriptor_depth,
    output refresh_request,
    output ready
);

    // scan chains are stitched in layout
    assign scan_out = 4'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] scan_unstitched = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    wire bank_rst_n;
    wire [15:0] bank_pressure;
    wire clear_active;
    wire [7:0] clear_address;
    wire read_valid;
    wire [10:0] read_node;
    wire apply_valid;
    wire apply_pick;
    wire apply_fill;
    wire apply_done;
    wire apply_write;
    wire [10:0] apply_node;
    wire [3:0] apply_field;
    wire [39:0] apply_data;
    wire register_write;
    wire [7:0] register_address;
    wire [15:0] register_data;

    wgs_bank_event u_bank_event (
        .clk(clk),
        .rst_n(rst_n),
        .event_valid(event_valid),
        .event_kind(event_kind),
        .event_node(event_node),
        .event_field(event_field),
        .event_data(event_data),
        .pressure(pressure),
        .bank_rst_n(bank_rst_n),
        .bank_pressure(bank_pressure),
        .clear_active(clear_active),
        .clear_address(clear_address),
        .ready(ready),
        .read_valid(read_valid),
        .read_node(read_node),
        .apply_valid(apply_valid),
        .apply_pick(apply_pick),
        .apply_fill(apply_fill),
        .apply_done(apply_done),
        .apply_write(apply_write),
        .apply_node(apply_node),
        .apply_field(apply_field),
        .apply_data(apply_data),
        .register_write(register_write),
        .register_address(register_address),
        .register_data(register_data)
    );

    wire [15:0] batch_limit;
    wire [3:0] depth_shift;
    wire [15:0] fill_cap;
    wire [7:0] producer_limit;
    wire [15:0] pressure_level_1;
    wire [15:0] pressure_level_2;
    wire [15:0] pressure_level_3;
    wire refresh_needed;

    wgs_bank_registers u_bank_registers (
        .clk(clk),
        .rst_n(bank_rst_n),
        .ready(ready),
        .register_write(register_write),
        .register_address(register_address),
        .register_data(register_data),
        .refresh_needed(refresh_needed),
        .batch_limit(batch_limit),
        .depth_shift(depth_shift),
        .fill_cap(fill_cap),
        .producer_limit(producer_limit),
        .pressure_level_1(pressure_level_1),
        .pressure_level_2(pressure_level_2),
        .pressure_level_3(pressure_level_3),
        .refresh_request(refresh_request)
    );

    wire [127:0] record;
    wire update_valid;
    wire update_store;
    wire update_release;
    wire [10:0] update_node;
    wire [127:0] update_record;

    wgs_record_store u_record_store (
        .clk(clk),
        .rst_n(bank_rst_n),
        .clear_active(clear_active),
        .clear_address(clear_address),
        .read_valid(read_valid),
        .read_node(read_node),
        .update_valid(update_valid),
        .update_store(update_store),
        .update_node(update_node),
        .update_record(update_record),
        .record(record)
    );

    wgs_node_update u_node_update (
        .clk(clk),
        .rst_n(bank_rst_n),
        .apply_valid(apply_valid),
        .apply_pick(apply_pick),
        .apply_fill(apply_fill),
        .apply_done(apply_done),
        .apply_write(apply_write),
        .apply_node(apply_node),
        .apply_field(apply_field),
        .apply_data(apply_data),
        .record(record),
        .batch_limit(batch_limit),
        .producer_limit(producer_limit),
        .update_valid(update_valid),
        .update_store(update_store),
        .update_release(update_release),
        .update_node(update_node),
        .update_record(update_record),
        .descriptor_valid(descriptor_valid),
        .descriptor_cancelled(descriptor_cancelled),
        .descriptor_node(descriptor_node),
        .descriptor_head(descriptor_head),
        .descriptor_count(descriptor_count),
        .descriptor_base(descriptor_base),
        .descriptor_stride(descriptor_stride),
        .descriptor_depth(descriptor_depth)
    );

    wire [15:0] key;

    wgs_key_builder u_key_builder (
        .clk(clk),
        .fill(update_record[47:32]),
        .producers(update_record[55:48]),
        .depth(update_record[63:56]),
        .depth_shift(depth_shift),
        .fill_cap(fill_cap),
        .producer_limit(producer_limit),
        .pressure_level_1(pressure_level_1),
        .pressure_level_2(pressure_level_2),
        .pressure_level_3(pressure_level_3),
        .pressure(bank_pressure),
        .key(key),
        .refresh_needed(refresh_needed)
    );

    wire row_valid;
    wire row_release;
    wire [10:0] row_node;
    wire [255:0] row_keys;

    wgs_key_store u_key_store (
        .clk(clk),
        .rst_n(bank_rst_n),
        .clear_active(clear_active),
        .clear_address(clear_address),
        .read_valid(update_valid),
        .read_release(update_release),
        .read_node(update_node),
        .key(key),
        .row_valid(row_valid),
        .row_release(row_release),
        .row_node(row_node),
        .row_keys(row_keys)
    );

    wire group_valid;
    wire [6:0] group_index;
    wire [15:0] group_key;
    wire [3:0] group_lane;
    wire group_release_valid;
    wire [10:0] group_release_node;

    wgs_group_compare u_group_compare (
        .clk(clk),
        .rst_n(bank_rst_n),
        .row_valid(row_valid),
        .row_release(row_release),
        .row_node(row_node),
        .row_keys(row_keys),
        .winner_valid(group_valid),
        .winner_group(group_index),
        .winner_key(group_key),
        .winner_lane(group_lane),
        .release_valid(group_release_valid),
        .release_node(group_release_node)
    );

    wire [NODES_PER_BANK/16*20-1:0] group_winners;
    wire tree_release_valid;
    wire [10:0] tree_release_node;

    wgs_group_winners #(
        .NODES_PER_BANK(NODES_PER_BANK)
    ) u_group_winners (
        .clk(clk),
        .rst_n(bank_rst_n),
        .scan_en(scan_en),
        .write_valid(group_valid),
        .write_group(group_index),
        .write_key(group_key),
        .write_lane(group_lane),
        .release_in_valid(group_release_valid),
        .release_in_node(group_release_node),
        .winners(group_winners),
        .release_valid(tree_release_valid),
        .release_node(tree_release_node)
    );

    wgs_winner_tree #(
        .NODES_PER_BANK(NODES_PER_BANK)
    ) u_winner_tree (
        .clk(clk),
        .rst_n(bank_rst_n),
        .group_winners(group_winners),
        .release_in_valid(tree_release_valid),
        .release_in_node(tree_release_node),
        .winner_valid(winner_valid),
        .winner_key(winner_key),
        .winner_node(winner_node),
        .release_valid(release_valid),
        .release_node(release_node)
    );

endmodule
