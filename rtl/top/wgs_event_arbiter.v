module wgs_event_arbiter (
    input clk,
    input reset_n,
    input block_ready,
    input update_push,
    input update_kind,
    input [10:0] update_node,
    input [15:0] update_count,
    output update_credit,
    input config_request,
    input config_overdue,
    input config_forced,
    input [2:0] config_kind,
    input [10:0] config_node,
    input [7:0] config_field,
    input [39:0] config_data,
    output config_grant,
    input pick,
    input [10:0] pick_node,
    output pick_allowed,
    input refresh_request,
    output event_valid,
    output [2:0] event_kind,
    output [10:0] event_node,
    output [7:0] event_field,
    output [39:0] event_data
);

    localparam [2:0] KIND_PICK = 3'd0;
    localparam [2:0] KIND_FILL = 3'd1;
    localparam [2:0] KIND_DONE = 3'd2;
    localparam [2:0] KIND_REFRESH = 3'd5;

    // update queue
    wire [27:0] update_head;
    wire [3:0] update_queued;
    wire update_take;

    wgs_top_fifo #(
        .WIDTH(28),
        .ADDRESS_WIDTH(3)
    ) u_update_queue (
        .clk(clk),
        .reset_n(reset_n),
        .push(update_push),
        .push_data({update_kind, update_node, update_count}),
        .pop(update_take),
        .head_data(update_head),
        .count(update_queued)
    );

    wire update_waiting = (update_queued != 4'd0);
    wire head_done = update_head[27];
    wire [10:0] head_node = update_head[26:16];
    wire [15:0] head_count = update_head[15:0];

    // update credits, eight once the block is ready, then one per update taken
    reg ready_seen;
    reg [3:0] credits_owed;
    reg credit_output;

    wire credits_start = block_ready & ~ready_seen;
    wire credit_send = (credits_owed != 4'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            ready_seen <= 1'b0;
            credits_owed <= 4'd0;
            credit_output <= 1'b0;
        end else begin
            ready_seen <= block_ready;
            credits_owed <= credits_owed + (credits_start ? 4'd8 : 4'd0) + {3'd0, update_take} - {3'd0, credit_send};
            credit_output <= credit_send;
        end
    end

    assign update_credit = credit_output;

    // refresh request input register
    reg refresh_input;

    always @(posedge clk) begin
        if (!reset_n) begin
            refresh_input <= 1'b0;
        end else begin
            refresh_input <= refresh_request;
        end
    end

    // The pick register loads at edge p and the release reaches the top at
    // edge p+12, so a relaunch can load at p+13. Other events stay off edge
    // p+12 to keep the event spacing from delaying it.
    reg [11:0] pick_history;
    reg event_loaded;

    always @(posedge clk) begin
        if (!reset_n) begin
            pick_history <= 12'd0;
        end else begin
            pick_history <= {pick_history[10:0], pick};
        end
    end

    wire reserved = pick_history[11];

    // Slot arbitration without the pick, which comes late from the final
    // compare and only overrides the choice at the event register.
    wire slot_free = block_ready & ~event_loaded;
    wire config_held_back = config_request & config_forced;
    wire open_slot = slot_free & ~reserved & ~config_held_back;

    assign pick_allowed = ~event_loaded & ~config_held_back;

    wire config_choice = slot_free & config_request & (config_forced | (~reserved & (config_overdue | ~update_waiting)));
    wire update_choice = open_slot & update_waiting & ~(config_request & config_overdue);

    reg refresh_active;
    reg [10:0] refresh_node;
    reg [10:0] refresh_last;

    wire refresh_choice = open_slot & ~update_waiting & ~config_request & refresh_active;
    wire refresh_take = refresh_choice & ~pick;

    assign config_grant = config_choice & ~pick;
    assign update_take = update_choice & ~pick;

    // refresh sweep
    // A request moves only the sweep's end, to the node that makes 2,048 refresh events after it. Restarting
    // at node 0 instead would starve the high nodes while requests come faster than a sweep lasts.
    wire [10:0] sweep_end = refresh_take ? refresh_node : refresh_node - 11'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            refresh_active <= 1'b0;
            refresh_node <= 11'd0;
            refresh_last <= 11'd0;
        end else begin
            if (refresh_input) begin
                refresh_active <= 1'b1;
                refresh_last <= sweep_end;
            end else if (refresh_take) begin
                refresh_active <= refresh_node != refresh_last;
            end

            if (refresh_take) begin
                refresh_node <= refresh_node + 11'd1;
            end
        end
    end

    // event register, which is also the pick register of this bank
    reg [2:0] choice_kind;
    reg [10:0] choice_node;
    reg [7:0] choice_field;
    reg [39:0] choice_data;

    always @(*) begin
        choice_kind = KIND_REFRESH;
        choice_node = refresh_node;
        choice_field = 8'd0;
        choice_data = 40'd0;
        if (config_choice) begin
            choice_kind = config_kind;
            choice_node = config_node;
            choice_field = config_field;
            choice_data = config_data;
        end else if (update_choice) begin
            choice_kind = head_done ? KIND_DONE : KIND_FILL;
            choice_node = head_node;
            choice_data = {24'd0, head_count};
        end
    end

    reg [2:0] kind_output;
    reg [10:0] node_output;
    reg [7:0] field_output;
    reg [39:0] data_output;

    always @(posedge clk) begin
        if (!reset_n) begin
            event_loaded <= 1'b0;
        end else begin
            event_loaded <= pick | config_choice | update_choice | refresh_choice;
        end
    end

    always @(posedge clk) begin
        kind_output <= pick ? KIND_PICK : choice_kind;
        node_output <= pick ? pick_node : choice_node;
        field_output <= choice_field;
        data_output <= choice_data;
    end

    assign event_valid = event_loaded;
    assign event_kind = kind_output;
    assign event_node = node_output;
    assign event_field = field_output;
    assign event_data = data_output;

    // The checks start once a reset has been seen, because a register's power-up value is arbitrary and
    // this reset arrives through registers a cycle or more after the block's own.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_armed <= 1'b1;
        end
    end

    // a pick is only made into a free slot
    always @(posedge clk) begin
        if (reset_n && checks_armed) begin
            assert (!(pick && !pick_allowed));
        end
    end

endmodule
