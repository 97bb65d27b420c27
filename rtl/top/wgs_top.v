module wgs_top (
    input clk,
    input rst_n,
    input scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // bits 19:18 feed the top chains, which are stitched in layout
    input [19:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [19:0] scan_out,
    input command_valid,
    input [63:0] command_data,
    output command_ready,
    output launch0_valid,
    output [127:0] launch0_data,
    input launch0_credit,
    output launch1_valid,
    output [127:0] launch1_data,
    input launch1_credit,
    output launch2_valid,
    output [127:0] launch2_data,
    input launch2_credit,
    output launch3_valid,
    output [127:0] launch3_data,
    input launch3_credit,
    input completion0_valid,
    input [63:0] completion0_data,
    output completion0_credit,
    input completion1_valid,
    input [63:0] completion1_data,
    output completion1_credit,
    input completion2_valid,
    input [63:0] completion2_data,
    output completion2_credit,
    input completion3_valid,
    input [63:0] completion3_data,
    output completion3_credit,
    input [15:0] pressure
);

    wire top_reset_n;
    wire [3:0] bank_reset_n;
    wire dispatch_reset_n;
    wire block_ready;
    wire [3:0] bank_ready;

    wgs_reset u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .bank_ready(bank_ready),
        .top_reset_n(top_reset_n),
        .bank_reset_n(bank_reset_n),
        .dispatch_reset_n(dispatch_reset_n),
        .block_ready(block_ready)
    );

    wire [63:0] bank_pressure;

    wgs_pressure u_pressure (
        .clk(clk),
        .pressure(pressure),
        .bank_pressure(bank_pressure)
    );

    wire [3:0] config_request;
    wire config_overdue;
    wire config_forced;
    wire [2:0] config_kind;
    wire [10:0] config_node;
    wire [7:0] config_field;
    wire [39:0] config_data;
    wire [3:0] config_grant;
    wire dispatch_config_valid;
    wire [7:0] dispatch_config_address;
    wire [15:0] dispatch_config_data;
    wire top_write_valid;
    wire [7:0] top_write_address;
    wire [3:0] top_write_data;

    wgs_command u_command (
        .clk(clk),
        .reset_n(top_reset_n),
        .block_ready(block_ready),
        .command_valid(command_valid),
        .command_data(command_data),
        .command_ready(command_ready),
        .config_request(config_request),
        .config_overdue(config_overdue),
        .config_forced(config_forced),
        .config_kind(config_kind),
        .config_node(config_node),
        .config_field(config_field),
        .config_data(config_data),
        .config_grant(config_grant),
        .dispatch_config_valid(dispatch_config_valid),
        .dispatch_config_address(dispatch_config_address),
        .dispatch_config_data(dispatch_config_data),
        .top_write_valid(top_write_valid),
        .top_write_address(top_write_address),
        .top_write_data(top_write_data)
    );

    wire [3:0] winner_valid;
    wire [63:0] winner_key;
    wire [43:0] winner_node;
    wire [3:0] release_valid;
    wire [43:0] release_node;
    wire pick_credit;
    wire [3:0] pick_allowed;
    wire [3:0] pick;
    wire [43:0] pick_node;

    wgs_final_compare u_final_compare (
        .clk(clk),
        .reset_n(top_reset_n),
        .winner_valid(winner_valid),
        .winner_key(winner_key),
        .winner_node(winner_node),
        .release_valid(release_valid),
        .release_node(release_node),
        .pick_credit(pick_credit),
        .top_write_valid(top_write_valid),
        .top_write_address(top_write_address),
        .top_write_data(top_write_data),
        .pick_allowed(pick_allowed),
        .pick(pick),
        .pick_node(pick_node)
    );

    wire update_valid;
    wire update_kind;
    wire [12:0] update_node;
    wire [15:0] update_count;
    wire [3:0] update_credit;
    wire [3:0] refresh_request;
    wire [3:0] event_valid;
    wire [11:0] event_kind;
    wire [43:0] event_node;
    wire [31:0] event_field;
    wire [159:0] event_data;

    wgs_event_router u_event_router (
        .clk(clk),
        .reset_n(top_reset_n),
        .block_ready(block_ready),
        .update_valid(update_valid),
        .update_kind(update_kind),
        .update_node(update_node),
        .update_count(update_count),
        .update_credit(update_credit),
        .config_request(config_request),
        .config_overdue(config_overdue),
        .config_forced(config_forced),
        .config_kind(config_kind),
        .config_node(config_node),
        .config_field(config_field),
        .config_data(config_data),
        .config_grant(config_grant),
        .pick(pick),
        .pick_node(pick_node),
        .pick_allowed(pick_allowed),
        .refresh_request(refresh_request),
        .event_valid(event_valid),
        .event_kind(event_kind),
        .event_node(event_node),
        .event_field(event_field),
        .event_data(event_data)
    );

    wire [3:0] bank_descriptor_valid;
    wire [3:0] bank_descriptor_cancelled;
    wire [43:0] bank_descriptor_node;
    wire [63:0] bank_descriptor_head;
    wire [63:0] bank_descriptor_count;
    wire [159:0] bank_descriptor_base;
    wire [63:0] bank_descriptor_stride;
    wire [31:0] bank_descriptor_depth;
    wire descriptor_valid;
    wire descriptor_cancelled;
    wire [12:0] descriptor_node;
    wire [15:0] descriptor_head;
    wire [15:0] descriptor_count;
    wire [39:0] descriptor_base;
    wire [15:0] descriptor_stride;
    wire [7:0] descriptor_depth;

    wgs_descriptor_path u_descriptor_path (
        .clk(clk),
        .reset_n(top_reset_n),
        .bank_valid(bank_descriptor_valid),
        .bank_cancelled(bank_descriptor_cancelled),
        .bank_node(bank_descriptor_node),
        .bank_head(bank_descriptor_head),
        .bank_count(bank_descriptor_count),
        .bank_base(bank_descriptor_base),
        .bank_stride(bank_descriptor_stride),
        .bank_depth(bank_descriptor_depth),
        .descriptor_valid(descriptor_valid),
        .descriptor_cancelled(descriptor_cancelled),
        .descriptor_node(descriptor_node),
        .descriptor_head(descriptor_head),
        .descriptor_count(descriptor_count),
        .descriptor_base(descriptor_base),
        .descriptor_stride(descriptor_stride),
        .descriptor_depth(descriptor_depth)
    );

    wgs_bank u_bank0 (
        .clk(clk),
        .rst_n(bank_reset_n[0]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .event_valid(event_valid[0]),
        .event_kind(event_kind[2:0]),
        .event_node(event_node[10:0]),
        .event_field(event_field[7:0]),
        .event_data(event_data[39:0]),
        .pressure(bank_pressure[15:0]),
        .winner_valid(winner_valid[0]),
        .winner_key(winner_key[15:0]),
        .winner_node(winner_node[10:0]),
        .release_valid(release_valid[0]),
        .release_node(release_node[10:0]),
        .descriptor_valid(bank_descriptor_valid[0]),
        .descriptor_cancelled(bank_descriptor_cancelled[0]),
        .descriptor_node(bank_descriptor_node[10:0]),
        .descriptor_head(bank_descriptor_head[15:0]),
        .descriptor_count(bank_descriptor_count[15:0]),
        .descriptor_base(bank_descriptor_base[39:0]),
        .descriptor_stride(bank_descriptor_stride[15:0]),
        .descriptor_depth(bank_descriptor_depth[7:0]),
        .refresh_request(refresh_request[0]),
        .ready(bank_ready[0])
    );

    wgs_bank u_bank1 (
        .clk(clk),
        .rst_n(bank_reset_n[1]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .event_valid(event_valid[1]),
        .event_kind(event_kind[5:3]),
        .event_node(event_node[21:11]),
        .event_field(event_field[15:8]),
        .event_data(event_data[79:40]),
        .pressure(bank_pressure[31:16]),
        .winner_valid(winner_valid[1]),
        .winner_key(winner_key[31:16]),
        .winner_node(winner_node[21:11]),
        .release_valid(release_valid[1]),
        .release_node(release_node[21:11]),
        .descriptor_valid(bank_descriptor_valid[1]),
        .descriptor_cancelled(bank_descriptor_cancelled[1]),
        .descriptor_node(bank_descriptor_node[21:11]),
        .descriptor_head(bank_descriptor_head[31:16]),
        .descriptor_count(bank_descriptor_count[31:16]),
        .descriptor_base(bank_descriptor_base[79:40]),
        .descriptor_stride(bank_descriptor_stride[31:16]),
        .descriptor_depth(bank_descriptor_depth[15:8]),
        .refresh_request(refresh_request[1]),
        .ready(bank_ready[1])
    );

    wgs_bank u_bank2 (
        .clk(clk),
        .rst_n(bank_reset_n[2]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .event_valid(event_valid[2]),
        .event_kind(event_kind[8:6]),
        .event_node(event_node[32:22]),
        .event_field(event_field[23:16]),
        .event_data(event_data[119:80]),
        .pressure(bank_pressure[47:32]),
        .winner_valid(winner_valid[2]),
        .winner_key(winner_key[47:32]),
        .winner_node(winner_node[32:22]),
        .release_valid(release_valid[2]),
        .release_node(release_node[32:22]),
        .descriptor_valid(bank_descriptor_valid[2]),
        .descriptor_cancelled(bank_descriptor_cancelled[2]),
        .descriptor_node(bank_descriptor_node[32:22]),
        .descriptor_head(bank_descriptor_head[47:32]),
        .descriptor_count(bank_descriptor_count[47:32]),
        .descriptor_base(bank_descriptor_base[119:80]),
        .descriptor_stride(bank_descriptor_stride[47:32]),
        .descriptor_depth(bank_descriptor_depth[23:16]),
        .refresh_request(refresh_request[2]),
        .ready(bank_ready[2])
    );

    wgs_bank u_bank3 (
        .clk(clk),
        .rst_n(bank_reset_n[3]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .event_valid(event_valid[3]),
        .event_kind(event_kind[11:9]),
        .event_node(event_node[43:33]),
        .event_field(event_field[31:24]),
        .event_data(event_data[159:120]),
        .pressure(bank_pressure[63:48]),
        .winner_valid(winner_valid[3]),
        .winner_key(winner_key[63:48]),
        .winner_node(winner_node[43:33]),
        .release_valid(release_valid[3]),
        .release_node(release_node[43:33]),
        .descriptor_valid(bank_descriptor_valid[3]),
        .descriptor_cancelled(bank_descriptor_cancelled[3]),
        .descriptor_node(bank_descriptor_node[43:33]),
        .descriptor_head(bank_descriptor_head[63:48]),
        .descriptor_count(bank_descriptor_count[63:48]),
        .descriptor_base(bank_descriptor_base[159:120]),
        .descriptor_stride(bank_descriptor_stride[63:48]),
        .descriptor_depth(bank_descriptor_depth[31:24]),
        .refresh_request(refresh_request[3]),
        .ready(bank_ready[3])
    );

    wgs_dispatch u_dispatch (
        .clk(clk),
        .rst_n(dispatch_reset_n),
        .scan_en(scan_en),
        .scan_in(scan_in[17:16]),
        .scan_out(scan_out[17:16]),
        .descriptor_valid(descriptor_valid),
        .descriptor_cancelled(descriptor_cancelled),
        .descriptor_node(descriptor_node),
        .descriptor_head(descriptor_head),
        .descriptor_count(descriptor_count),
        .descriptor_base(descriptor_base),
        .descriptor_stride(descriptor_stride),
        .descriptor_depth(descriptor_depth),
        .update_credit(update_credit),
        .config_valid(dispatch_config_valid),
        .config_address(dispatch_config_address),
        .config_data(dispatch_config_data),
        .launch0_credit(launch0_credit),
        .launch1_credit(launch1_credit),
        .launch2_credit(launch2_credit),
        .launch3_credit(launch3_credit),
        .completion0_valid(completion0_valid),
        .completion0_data(completion0_data),
        .completion1_valid(completion1_valid),
        .completion1_data(completion1_data),
        .completion2_valid(completion2_valid),
        .completion2_data(completion2_data),
        .completion3_valid(completion3_valid),
        .completion3_data(completion3_data),
        .pick_credit(pick_credit),
        .update_valid(update_valid),
        .update_kind(update_kind),
        .update_node(update_node),
        .update_count(update_count),
        .launch0_valid(launch0_valid),
        .launch0_data(launch0_data),
        .launch1_valid(launch1_valid),
        .launch1_data(launch1_data),
        .launch2_valid(launch2_valid),
        .launch2_data(launch2_data),
        .launch3_valid(launch3_valid),
        .launch3_data(launch3_data),
        .completion0_credit(completion0_credit),
        .completion1_credit(completion1_credit),
        .completion2_credit(completion2_credit),
        .completion3_credit(completion3_credit)
    );

    // top chains are stitched in layout
    assign scan_out[19:18] = 2'b00;

endmodule
