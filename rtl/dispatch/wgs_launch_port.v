module wgs_launch_port (
    input clk,
    input rst_n,
    input enable,
    input [8:0] limit,
    input launch_credit,
    input launch,
    input resend,
    input [127:0] packet,
    input [124:0] resend_packet,
    input done,
    output ready,
    output reg launch_valid,
    output reg [127:0] launch_data
);

    reg credit_pulse;
    reg [7:0] credits;
    reg [8:0] in_flight;
    reg credits_left;
    reg below_limit;

    wire [7:0] credits_kept = credits + {7'd0, credit_pulse};
    wire [8:0] in_flight_kept = in_flight - {8'd0, done};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
            credits <= 8'd0;
            in_flight <= 9'd0;
        end else begin
            credit_pulse <= launch_credit;
            credits <= credits_kept - {7'd0, launch};
            in_flight <= in_flight_kept + {8'd0, launch};
        end
    end

    // both outcomes of this cycle's launch are settled ahead, so the choice of a cluster starts from registers
    always @(posedge clk) begin
        if (!rst_n) begin
            credits_left <= 1'b0;
            below_limit <= 1'b1;
        end else if (launch) begin
            credits_left <= credits_kept > 8'd1;
            below_limit <= in_flight_kept + 9'd1 < limit;
        end else begin
            credits_left <= credits_kept != 8'd0;
            below_limit <= in_flight_kept < limit;
        end
    end

    // a credit counts from the cycle after its port register
    assign ready = enable & below_limit & (credit_pulse | credits_left);

    // output register at the pin
    always @(posedge clk) begin
        if (!rst_n) begin
            launch_valid <= 1'b0;
        end else begin
            launch_valid <= launch;
        end
    end

    always @(posedge clk) begin
        if (launch && resend) begin
            launch_data <= {3'd0, resend_packet};
        end else if (launch) begin
            launch_data <= packet;
        end
    end

    // The checks start once a reset has been seen, because a register's power-up value is arbitrary and
    // this reset arrives through registers a cycle or more after the block's own.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(credit_pulse && !launch && credits == 8'hFF));
            assert (!(launch && !ready));
        end
    end

endmodule
