module wgs_event_router (
    input clk,
    input reset_n,
    input block_ready,
    input update_valid,
    input update_kind,
    input [12:0] update_node,
    input [15:0] update_count,
    output [3:0] update_credit,
    input [3:0] config_request,
    input config_overdue,
    input config_forced,
    input [2:0] config_kind,
    input [10:0] config_node,
    input [7:0] config_field,
    input [39:0] config_data,
    output [3:0] config_grant,
    input [3:0] pick,
    input [43:0] pick_node,
    output [3:0] pick_allowed,
    input [3:0] refresh_request,
    output [3:0] event_valid,
    output [11:0] event_kind,
    output [43:0] event_node,
    output [31:0] event_field,
    output [159:0] event_data
);

    // dispatch update input register
    reg update_input_valid;
    reg update_input_kind;
    reg [12:0] update_input_node;
    reg [15:0] update_input_count;

    always @(posedge clk) begin
        if (!reset_n) begin
            update_input_valid <= 1'b0;
        end else begin
            update_input_valid <= update_valid;
        end
    end

    always @(posedge clk) begin
        update_input_kind <= update_kind;
        update_input_node <= update_node;
        update_input_count <= update_count;
    end

    // one arbiter per bank
    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wgs_event_arbiter u_arbiter (
                .clk(clk),
                .reset_n(reset_n),
                .block_ready(block_ready),
                .update_push(update_input_valid && (update_input_node[12:11] == bank)),
                .update_kind(update_input_kind),
                .update_node(update_input_node[10:0]),
                .update_count(update_input_count),
                .update_credit(update_credit[bank]),
                .config_request(config_request[bank]),
                .config_overdue(config_overdue),
                .config_forced(config_forced),
                .config_kind(config_kind),
                .config_node(config_node),
                .config_field(config_field),
                .config_data(config_data),
                .config_grant(config_grant[bank]),
                .pick(pick[bank]),
                .pick_node(pick_node[11*bank +: 11]),
                .pick_allowed(pick_allowed[bank]),
                .refresh_request(refresh_request[bank]),
                .event_valid(event_valid[bank]),
                .event_kind(event_kind[3*bank +: 3]),
                .event_node(event_node[11*bank +: 11]),
                .event_field(event_field[8*bank +: 8]),
                .event_data(event_data[40*bank +: 40])
            );
        end
    endgenerate

endmodule
