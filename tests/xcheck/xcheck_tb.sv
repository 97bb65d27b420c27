`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 1000;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int CLUSTERS = 4;
  localparam int BANKS = 4;
  localparam int NODES_PER_BANK = 2048;
  localparam int LAUNCH_BUFFER = 4;
  localparam int DONE_DELAY = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic command_valid = 1'b0;
  logic [63:0] command_data = '0;
  wire command_ready;
  wire [CLUSTERS-1:0] launch_valid;
  wire [127:0] launch_data [CLUSTERS];
  logic [CLUSTERS-1:0] launch_credit = '0;
  logic [CLUSTERS-1:0] completion_valid = '0;
  logic [63:0] completion_data [CLUSTERS] = '{default: '0};
  wire [CLUSTERS-1:0] completion_credit;
  logic [15:0] pressure = '0;

  wgs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_ready(command_ready),
    .launch0_valid(launch_valid[0]),
    .launch0_data(launch_data[0]),
    .launch0_credit(launch_credit[0]),
    .launch1_valid(launch_valid[1]),
    .launch1_data(launch_data[1]),
    .launch1_credit(launch_credit[1]),
    .launch2_valid(launch_valid[2]),
    .launch2_data(launch_data[2]),
    .launch2_credit(launch_credit[2]),
    .launch3_valid(launch_valid[3]),
    .launch3_data(launch_data[3]),
    .launch3_credit(launch_credit[3]),
    .completion0_valid(completion_valid[0]),
    .completion0_data(completion_data[0]),
    .completion0_credit(completion_credit[0]),
    .completion1_valid(completion_valid[1]),
    .completion1_data(completion_data[1]),
    .completion1_credit(completion_credit[1]),
    .completion2_valid(completion_valid[2]),
    .completion2_data(completion_data[2]),
    .completion2_credit(completion_credit[2]),
    .completion3_valid(completion_valid[3]),
    .completion3_data(completion_data[3]),
    .completion3_credit(completion_credit[3]),
    .pressure(pressure)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // control outputs
  // The top's ports and the valid, credit and ready signals at the partition ports are checked in every cycle
  // from the release of rst_n. Qualifiers (descriptor_cancelled, update_kind) count only while valid is 1.
  typedef struct {
    string name;
    logic value;
  } control_t;

  control_t controls [$];

  function automatic void add(string name, logic value);
    control_t control;
    control.name = name;
    control.value = value;
    controls.push_back(control);
  endfunction

  function automatic void gather();
    controls.delete();
    add("command_ready", command_ready);
    for (int c = 0; c < CLUSTERS; c++) begin
      add($sformatf("launch%0d_valid", c), launch_valid[c]);
      add($sformatf("completion%0d_credit", c), completion_credit[c]);
    end
    add("u_bank0.winner_valid", dut.u_bank0.winner_valid);
    add("u_bank0.release_valid", dut.u_bank0.release_valid);
    add("u_bank0.descriptor_valid", dut.u_bank0.descriptor_valid);
    add("u_bank0.descriptor_cancelled", dut.u_bank0.descriptor_cancelled & dut.u_bank0.descriptor_valid);
    add("u_bank0.refresh_request", dut.u_bank0.refresh_request);
    add("u_bank0.ready", dut.u_bank0.ready);
    add("u_bank0.event_valid", dut.u_bank0.event_valid);
    add("u_bank1.winner_valid", dut.u_bank1.winner_valid);
    add("u_bank1.release_valid", dut.u_bank1.release_valid);
    add("u_bank1.descriptor_valid", dut.u_bank1.descriptor_valid);
    add("u_bank1.descriptor_cancelled", dut.u_bank1.descriptor_cancelled & dut.u_bank1.descriptor_valid);
    add("u_bank1.refresh_request", dut.u_bank1.refresh_request);
    add("u_bank1.ready", dut.u_bank1.ready);
    add("u_bank1.event_valid", dut.u_bank1.event_valid);
    add("u_bank2.winner_valid", dut.u_bank2.winner_valid);
    add("u_bank2.release_valid", dut.u_bank2.release_valid);
    add("u_bank2.descriptor_valid", dut.u_bank2.descriptor_valid);
    add("u_bank2.descriptor_cancelled", dut.u_bank2.descriptor_cancelled & dut.u_bank2.descriptor_valid);
    add("u_bank2.refresh_request", dut.u_bank2.refresh_request);
    add("u_bank2.ready", dut.u_bank2.ready);
    add("u_bank2.event_valid", dut.u_bank2.event_valid);
    add("u_bank3.winner_valid", dut.u_bank3.winner_valid);
    add("u_bank3.release_valid", dut.u_bank3.release_valid);
    add("u_bank3.descriptor_valid", dut.u_bank3.descriptor_valid);
    add("u_bank3.descriptor_cancelled", dut.u_bank3.descriptor_cancelled & dut.u_bank3.descriptor_valid);
    add("u_bank3.refresh_request", dut.u_bank3.refresh_request);
    add("u_bank3.ready", dut.u_bank3.ready);
    add("u_bank3.event_valid", dut.u_bank3.event_valid);
    add("u_dispatch.pick_credit", dut.u_dispatch.pick_credit);
    add("u_dispatch.update_valid", dut.u_dispatch.update_valid);
    add("u_dispatch.update_kind", dut.u_dispatch.update_kind & dut.u_dispatch.update_valid);
    add("u_dispatch.descriptor_valid", dut.u_dispatch.descriptor_valid);
    add("u_dispatch.config_valid", dut.u_dispatch.config_valid);
    for (int bank = 0; bank < BANKS; bank++) begin
      add($sformatf("u_dispatch.update_credit[%0d]", bank), dut.u_dispatch.update_credit[bank]);
    end
  endfunction

  // commands
  function automatic logic [63:0] node_write(int node, int field, longint value);
    return {4'd2, 40'(value), 4'(field), 3'd0, 13'(node)};
  endfunction

  function automatic logic [63:0] enqueue(int node, int count);
    return {4'd1, 28'd0, 16'(count), 3'd0, 13'(node)};
  endfunction

  function automatic logic [63:0] register_write(int target, int address, int data);
    return {4'd3, 1'b0, 3'(target), 8'(address), 32'd0, 16'(data)};
  endfunction

  logic [63:0] commands [$];

  initial begin
    commands.push_back(register_write(4, 0, 4));
    commands.push_back(register_write(5, 0, 'hF));
    commands.push_back(register_write(6, 0, 'hF));
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 3; index++) begin
        automatic int node = bank * NODES_PER_BANK + index * 97;
        commands.push_back(node_write(node, 5, 64'h10_0000 * (node + 1)));
        commands.push_back(node_write(node, 6, 64));
        commands.push_back(node_write(node, 4, index));
        commands.push_back(enqueue(node, 6 + index));
      end
    end
    commands.push_back(register_write(0, 1, 3));
  end

  // clusters
  int completion_credits [CLUSTERS];
  int launch_credits_owed [CLUSTERS];
  bit started [CLUSTERS];
  int credit_delay [CLUSTERS][$];
  logic [63:0] completions [CLUSTERS][$];
  int completion_due [CLUSTERS][$];
  int launches;
  int completions_sent;
  int taken;

  // checks
  int cycle;
  int checks;
  int unknown;
  int errors;

  function automatic void check_controls(string phase);
    gather();
    foreach (controls[index]) begin
      checks++;
      if ($isunknown(controls[index].value)) begin
        unknown++;
        if (unknown <= 20) $display("cycle %0d (%s): %s is %b", cycle, phase, controls[index].name,
                                    controls[index].value);
      end
    end
  endfunction

  task automatic finish_run();
    $display("traffic: %0d controls over %0d cycles, %0d commands taken, %0d launches, %0d completions", controls.size(),
             cycle + 1, taken, launches, completions_sent);
    if (unknown == 0 && errors == 0) begin
      $display("XCHECK PASS: %0d checks", checks);
    end else begin
      $error("XCHECK FAIL: %0d unknown controls, %0d other faults", unknown, errors);
    end
    $finish;
  endtask

  initial begin
    int ready_cycle;
    int next_command;
    bit command_taken;

    // unknown start
    // Netlists are run with +define+XCHECK_NETLIST, where the SRAM's instance path holds an escaped name.
    #(PERIOD_NS / 4);
    if (!$isunknown(command_ready)) begin
      $error("command_ready starts at %b, not unknown", command_ready);
      errors++;
    end
`ifdef XCHECK_NETLIST
    if (!$isunknown(dut.u_bank0.\u_record_store.gen_sram[0].u_sram.u_macro .memory[0])) begin
`else
    if (!$isunknown(dut.u_bank0.u_record_store.gen_sram[0].u_sram.u_macro.memory[0])) begin
`endif
      $error("record SRAM words start known");
      errors++;
    end

    // reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // SRAM clear
    ready_cycle = -1;
    for (cycle = 0; cycle < READY_LIMIT; cycle++) begin
      @(negedge clk);
      check_controls("clear");
      if (command_ready === 1'b1) begin
        ready_cycle = cycle;
        break;
      end
    end
    if (ready_cycle < 0) begin
      $error("command_ready did not rise within %0d cycles of reset", READY_LIMIT);
      errors++;
      finish_run();
    end
    $display("ready %0d cycles after reset", ready_cycle);

    // traffic
    next_command = 0;
    command_taken = 1'b0;
    for (int step = 0; step < TRAFFIC_CYCLES; step++) begin
      @(negedge clk);
      cycle++;
      check_controls("traffic");

      // the command presented at the last edge was taken if command_ready was 1 there
      if (command_taken) begin
        next_command++;
        taken++;
      end
      command_valid = next_command < commands.size();
      command_data = command_valid ? commands[next_command] : '0;
      command_taken = command_valid && command_ready === 1'b1;
      if (step == TRAFFIC_CYCLES / 2) pressure = 16'h9000;

      for (int c = 0; c < CLUSTERS; c++) begin
        launch_credit[c] = 1'b0;
        completion_valid[c] = 1'b0;
        completion_data[c] = '0;

        if (completion_credit[c] === 1'b1) begin
          completion_credits[c]++;
          if (!started[c]) begin
            started[c] = 1'b1;
            launch_credits_owed[c] = LAUNCH_BUFFER;
          end
        end

        // a launch frees its buffer entry a few cycles later, and its done completion follows
        if (launch_valid[c] === 1'b1) begin
          launches++;
          if ($isunknown(launch_data[c])) begin
            $display("cycle %0d: launch%0d_data is %h", cycle, c, launch_data[c]);
            errors++;
          end
          credit_delay[c].push_back(step + 3);
          completions[c].push_back({2'd2, 54'd0, launch_data[c][111:104]});
          completion_due[c].push_back(step + DONE_DELAY);
          if (launches % 3 == 1) begin
            completions[c].push_back({2'd1, 30'd0, 16'd2, 3'd0, 13'(c * 97 + 1)});
            completion_due[c].push_back(step + DONE_DELAY / 2);
          end
        end
        if (credit_delay[c].size() != 0 && credit_delay[c][0] <= step) begin
          void'(credit_delay[c].pop_front());
          launch_credits_owed[c]++;
        end
        if (launch_credits_owed[c] != 0) begin
          launch_credit[c] = 1'b1;
          launch_credits_owed[c]--;
        end

        if (completion_credits[c] != 0 && completion_due[c].size() != 0 && completion_due[c][0] <= step) begin
          void'(completion_due[c].pop_front());
          completion_valid[c] = 1'b1;
          completion_data[c] = completions[c].pop_front();
          completion_credits[c]--;
          completions_sent++;
        end
      end
    end

    if (taken != commands.size()) begin
      $error("%0d of %0d commands taken", taken, commands.size());
      errors++;
    end
    if (launches == 0 || completions_sent == 0) begin
      $error("the traffic made %0d launches and %0d completions", launches, completions_sent);
      errors++;
    end
    finish_run();
  end

endmodule
