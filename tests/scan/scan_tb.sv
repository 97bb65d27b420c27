`timescale 1ns / 1ps

module scan_tb;

  // chain lengths and inversion, as traced in the netlist
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARK_LENGTH = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int STREAM_LENGTH = LONGEST + MARK_LENGTH;
  localparam int CYCLES = LONGEST + STREAM_LENGTH;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  // the level comes from +define+SCAN_TOP, and its functional inputs are left open
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // streams
  // Each stream starts with a walking one and a walking zero, so that an error of one in the length shows as
  // a shifted mark, and goes on at random. The marks sit at a different place in each chain, so that crossed
  // chains differ from the first bits on.
  logic stream [CHAIN_COUNT][STREAM_LENGTH];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int mark = chain % (MARK_LENGTH / 2);
      for (int bit_index = 0; bit_index < STREAM_LENGTH; bit_index++) begin
        if (bit_index < MARK_LENGTH / 2) begin
          stream[chain][bit_index] = bit_index == mark;
        end else if (bit_index < MARK_LENGTH) begin
          stream[chain][bit_index] = bit_index != MARK_LENGTH / 2 + mark;
        end else begin
          stream[chain][bit_index] = $urandom_range(1);
        end
      end
    end
  end

  // shift and compare
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];

  initial begin
    int failures;
    int reported;

    $display("scan shift: %0d chains, longest %0d, %0d cycles", CHAIN_COUNT, LONGEST, CYCLES);
    if ($bits(dut.scan_in) != CHAIN_COUNT || $bits(dut.scan_out) != CHAIN_COUNT) begin
      $error("the netlist has %0d scan inputs and %0d outputs, the trace %0d chains", $bits(dut.scan_in),
             $bits(dut.scan_out), CHAIN_COUNT);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $error("chain %0d has no flops", chain);
      end
    end

    // Outputs are read and inputs changed at the falling edge. The stream starts after the first rising edge,
    // so at the falling edge of cycle k a chain of length L shows stream bit k - L.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int position = cycle - CHAIN_LENGTH[chain];
        if (position >= 0 && position < STREAM_LENGTH) begin
          automatic logic expected = stream[chain][position] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) unknown[chain]++;
            else mismatches[chain]++;
            if (reported < 20) begin
              $display("scan_out[%0d] at shift %0d: %b, expected %b (stream bit %0d)", chain, cycle,
                       scan_out[chain], expected, position);
              reported++;
            end
          end
        end
        scan_in[chain] = cycle < STREAM_LENGTH ? stream[chain][cycle] : 1'b0;
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %sinverting, %0d bits checked, %0d wrong, %0d unknown", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "" : "not ", checked[chain], mismatches[chain],
               unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] != STREAM_LENGTH) failures++;
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
