module wgs_pressure (
    input clk,
    input [15:0] pressure,
    output [63:0] bank_pressure
);

    // west port register
    reg [15:0] pressure_input;

    always @(posedge clk) begin
        pressure_input <= pressure;
    end

    // one broadcast register per bank, placed toward its bank
    reg [63:0] pressure_output;

    always @(posedge clk) begin
        pressure_output <= {4{pressure_input}};
    end

    assign bank_pressure = pressure_output;

endmodule
