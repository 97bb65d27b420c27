module wgs_dispatch (
    input clk,
    input rst_n,
    input scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // scan is stitched in layout
    input [1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [1:0] scan_out,
    input descriptor_valid,
    input descriptor_cancelled,
    input [12:0] descriptor_node,
    input [15:0] descriptor_head,
    input [15:0] descriptor_count,
    input [39:0] descriptor_base,
    input [15:0] descriptor_stride,
    input [7:0] descriptor_depth,
    input [3:0] update_credit,
    input config_valid,
    input [7:0] config_address,
    input [15:0] config_data,
    input launch0_credit,
    input launch1_credit,
    input launch2_credit,
    input launch3_credit,
    input completion0_valid,
    input [63:0] completion0_data,
    input completion1_valid,
    input [63:0] completion1_data,
    input completion2_valid,
    input [63:0] completion2_data,
    input completion3_valid,
    input [63:0] completion3_data,
    output pick_credit,
    output update_valid,
    output update_kind,
    output [12:0] update_node,
    output [15:0] update_count,
    output launch0_valid,
    output [127:0] launch0_data,
    output launch1_valid,
    output [127:0] launch1_data,
    output launch2_valid,
    output [127:0] launch2_data,
    output launch3_valid,
    output [127:0] launch3_data,
    output completion0_credit,
    output completion1_credit,
    output completion2_credit,
    output completion3_credit
);

    assign scan_out = 2'b00;

    // reset register at the pin
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // descriptors
    wire descriptor_available;
    wire descriptor_take;
    wire [12:0] entry_node;
    wire [15:0] entry_head;
    wire [15:0] entry_count;
    wire [39:0] entry_base;
    wire [15:0] entry_stride;
    wire [7:0] entry_depth;

    wgs_descriptor_queue u_descriptor_queue (
        .clk(clk),
        .rst_n(reset_n),
        .descriptor_valid(descriptor_valid),
        .descriptor_cancelled(descriptor_cancelled),
        .descriptor_node(descriptor_node),
        .descriptor_head(descriptor_head),
        .descriptor_count(descriptor_count),
        .descriptor_base(descriptor_base),
        .descriptor_stride(descriptor_stride),
        .descriptor_depth(descriptor_depth),
        .take(descriptor_take),
        .available(descriptor_available),
        .entry_node(entry_node),
        .entry_head(entry_head),
        .entry_count(entry_count),
        .entry_base(entry_base),
        .entry_stride(entry_stride),
        .entry_depth(entry_depth),
        .pick_credit(pick_credit)
    );

    // launches
    wire [3:0] cluster_ready;
    wire table_busy;
    wire [255:0] tags_in_flight;
    wire returned;
    wire return_checked;
    wire parked_any;
    wire [126:0] returned_entry;
    wire return_waiting;
    wire [7:0] waiting_tag;
    wire resend_stalled;
    wire launch;
    wire resend;
    wire [124:0] resend_packet;
    wire [3:0] launch_select;
    wire [1:0] launch_cluster;
    wire [7:0] launch_tag;
    wire [127:0] launch_packet;

    wgs_packet_builder u_packet_builder (
        .clk(clk),
        .rst_n(reset_n),
        .available(descriptor_available),
        .entry_node(entry_node),
        .entry_head(entry_head),
        .entry_count(entry_count),
        .entry_base(entry_base),
        .entry_stride(entry_stride),
        .entry_depth(entry_depth),
        .take(descriptor_take),
        .cluster_ready(cluster_ready),
        .table_busy(table_busy),
        .tags_in_flight(tags_in_flight),
        .returned(returned),
        .return_checked(return_checked),
        .parked_any(parked_any),
        .table_entry(returned_entry),
        .return_waiting(return_waiting),
        .waiting_tag(waiting_tag),
        .resend_stalled(resend_stalled),
        .launch(launch),
        .resend(resend),
        .resend_packet(resend_packet),
        .launch_select(launch_select),
        .launch_cluster(launch_cluster),
        .launch_tag(launch_tag),
        .launch_packet(launch_packet)
    );

    // in-flight table, the cluster and the parked mark go into the spare packet bits
    wire table_read;
    wire [7:0] table_tag;
    wire [127:0] table_entry;
    wire park;
    wire [7:0] park_tag;
    wire [127:0] write_packet = {1'b0, launch_cluster, return_waiting ? resend_packet : launch_packet[124:0]};

    wgs_inflight_table u_inflight_table (
        .clk(clk),
        .write_enable(launch | resend | park),
        .mark(park),
        .write_tag(park ? park_tag : return_waiting ? resend_packet[111:104] : launch_tag),
        .write_entry({park ? {1'b1, table_entry[126:64]} : write_packet[127:64], write_packet[63:0]}),
        .read_enable(table_read),
        .read_tag(table_tag),
        .read_entry(table_entry)
    );

    assign returned_entry = table_entry[126:0];

    // The checks start once a reset has been seen, because a register's power-up value is arbitrary and
    // this reset arrives through registers a cycle or more after the block's own.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // a write also drives the table's read data, so launches and re-sends wait for reads
    always @(posedge clk) begin
        if (reset_n && checks_armed) begin
            assert (!(launch && table_busy));
            assert (!(resend && table_busy));
            assert (!(park && (launch || resend || table_read)));
        end
    end

    // registers
    wire [3:0] cluster_enable;
    wire [35:0] cluster_limit;

    wgs_dispatch_registers u_dispatch_registers (
        .clk(clk),
        .rst_n(reset_n),
        .config_valid(config_valid),
        .config_address(config_address),
        .config_data(config_data),
        .cluster_enable(cluster_enable),
        .cluster_limit(cluster_limit)
    );

    // launch ports
    wire [3:0] cluster_done;

    wgs_launch_port u_launch_port0 (
        .clk(clk),
        .rst_n(reset_n),
        .enable(cluster_enable[0]),
        .limit(cluster_limit[8:0]),
        .launch_credit(launch0_credit),
        .launch(launch_select[0]),
        .resend(resend),
        .packet(launch_packet),
        .resend_packet(resend_packet),
        .done(cluster_done[0]),
        .ready(cluster_ready[0]),
        .launch_valid(launch0_valid),
        .launch_data(launch0_data)
    );

    wgs_launch_port u_launch_port1 (
        .clk(clk),
        .rst_n(reset_n),
        .enable(cluster_enable[1]),
        .limit(cluster_limit[17:9]),
        .launch_credit(launch1_credit),
        .launch(launch_select[1]),
        .resend(resend),
        .packet(launch_packet),
        .resend_packet(resend_packet),
        .done(cluster_done[1]),
        .ready(cluster_ready[1]),
        .launch_valid(launch1_valid),
        .launch_data(launch1_data)
    );

    wgs_launch_port u_launch_port2 (
        .clk(clk),
        .rst_n(reset_n),
        .enable(cluster_enable[2]),
        .limit(cluster_limit[26:18]),
        .launch_credit(launch2_credit),
        .launch(launch_select[2]),
        .resend(resend),
        .packet(launch_packet),
        .resend_packet(resend_packet),
        .done(cluster_done[2]),
        .ready(cluster_ready[2]),
        .launch_valid(launch2_valid),
        .launch_data(launch2_data)
    );

    wgs_launch_port u_launch_port3 (
        .clk(clk),
        .rst_n(reset_n),
        .enable(cluster_enable[3]),
        .limit(cluster_limit[35:27]),
        .launch_credit(launch3_credit),
        .launch(launch_select[3]),
        .resend(resend),
        .packet(launch_packet),
        .resend_packet(resend_packet),
        .done(cluster_done[3]),
        .ready(cluster_ready[3]),
        .launch_valid(launch3_valid),
        .launch_data(launch3_data)
    );

    // completion ports
    wire [3:0] completion_available;
    wire [3:0] completion_take;
    wire [7:0] completion_kind;
    wire [63:0] completion_count;
    wire [51:0] completion_node;

    wgs_completion_port u_completion_port0 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .completion_valid(completion0_valid),
        .completion_data(completion0_data),
        .take(completion_take[0]),
        .available(completion_available[0]),
        .entry_kind(completion_kind[1:0]),
        .entry_count(completion_count[15:0]),
        .entry_node(completion_node[12:0]),
        .completion_credit(completion0_credit)
    );

    wgs_completion_port u_completion_port1 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .completion_valid(completion1_valid),
        .completion_data(completion1_data),
        .take(completion_take[1]),
        .available(completion_available[1]),
        .entry_kind(completion_kind[3:2]),
        .entry_count(completion_count[31:16]),
        .entry_node(completion_node[25:13]),
        .completion_credit(completion1_credit)
    );

    wgs_completion_port u_completion_port2 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .completion_valid(completion2_valid),
        .completion_data(completion2_data),
        .take(completion_take[2]),
        .available(completion_available[2]),
        .entry_kind(completion_kind[5:4]),
        .entry_count(completion_count[47:32]),
        .entry_node(completion_node[38:26]),
        .completion_credit(completion2_credit)
    );

    wgs_completion_port u_completion_port3 (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .completion_valid(completion3_valid),
        .completion_data(completion3_data),
        .take(completion_take[3]),
        .available(completion_available[3]),
        .entry_kind(completion_kind[7:6]),
        .entry_count(completion_count[63:48]),
        .entry_node(completion_node[51:39]),
        .completion_credit(completion3_credit)
    );

    wgs_completion_engine u_completion_engine (
        .clk(clk),
        .rst_n(reset_n),
        .update_credit(update_credit),
        .available(completion_available),
        .entry_kind(completion_kind),
        .entry_count(completion_count),
        .entry_node(completion_node),
        .take(completion_take),
        .launch(launch),
        .launch_tag(launch_tag),
        .tags_in_flight(tags_in_flight),
        .table_read(table_read),
        .table_busy(table_busy),
        .table_tag(table_tag),
        .table_parked(table_entry[127]),
        .table_cluster(table_entry[126:125]),
        .table_node(table_entry[124:112]),
        .park(park),
        .park_tag(park_tag),
        .parked_any(parked_any),
        .return_waiting(return_waiting),
        .waiting_tag(waiting_tag),
        .resend(resend),
        .resend_stalled(resend_stalled),
        .returned(returned),
        .return_checked(return_checked),
        .cluster_done(cluster_done),
        .update_valid(update_valid),
        .update_kind(update_kind),
        .update_node(update_node),
        .update_count(update_count)
    );

endmodule
