`timescale 1ns / 1ps

module wgs_tb;

  import wgs_model_pkg::*;
  import wgs_tb_pkg::*;

  real period_ns = 0.952;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic command_valid = 1'b0;
  logic [63:0] command_data = '0;
  wire command_ready;
  wire [3:0] launch_valid;
  wire [127:0] launch_data[4];
  logic [3:0] launch_credit = '0;
  logic [3:0] completion_valid = '0;
  logic [63:0] completion_data[4] = '{default: '0};
  logic [3:0] completion_repeated = '0;
  wire [3:0] completion_credit;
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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench state
  wgs_model model;
  cluster_model clusters[4];
  command_model commands;
  report_order order;
  work_graph graph;
  random_source random;

  longint now = 0;
  longint watchdog = 1000;
  int errors = 0;
  int seed = 1;
  string test_name = "workload";
  string key_name = "depth";
  string limit_name = "zero_stops";
  string then_name = "";
  bit verbose = 1'b0;

  bit in_reset = 1'b0;
  int reset_cycles = 0;
  bit ever_reset = 1'b0;
  longint release_time = 0;
  bit ready = 1'b0;
  longint ready_time = 0;
  bit credit_noise = 1'b0;
  longint first_word_time = -1;
  int credit_run[4] = '{default: 0};
  bit credit_run_done[4] = '{default: 1'b0};

  typedef struct {
    longint time_seen;
    int cluster;
    bit [63:0] word;
  } completion_record;

  launch_record launch_log[$];
  completion_record completion_log[$];
  int resent_index[int];
  longint last_launch_time = 0;
  longint last_taken_time = -1;
  longint enqueue_taken[int];
  longint completion_sent_time[4] = '{default: -1};
  int blocked_run = 0;
  int backlog = 0;

  bit next_command_valid;
  bit [63:0] next_command_data;
  bit [3:0] next_launch_credit;
  bit [3:0] next_completion_valid;
  bit [63:0] next_completion_data[4];
  bit [3:0] next_completion_repeated;

  function automatic void error(string message);
    errors++;
    $display("error: cycle %0d: %s", now, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int node_id(int bank, int index);
    return bank * NODES_PER_BANK + index;
  endfunction

  // outputs held low in reset
  function automatic void check_quiet(string phase);
    if (command_ready !== 1'b0) error($sformatf("command_ready is %b %s", command_ready, phase));
    if (launch_valid !== 4'b0) error($sformatf("launch valid is %b %s", launch_valid, phase));
    if (completion_credit !== 4'b0) error($sformatf("completion credit is %b %s", completion_credit, phase));
  endfunction

  function automatic void step();
    bit taken;
    bit [63:0] word;
    int start_cluster;

    now++;
    next_command_valid = 1'b0;
    next_command_data = '0;
    next_launch_credit = '0;
    next_completion_valid = '0;
    next_completion_repeated = '0;
    foreach (next_completion_data[c]) next_completion_data[c] = '0;

    if (now >= watchdog) begin
      error("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end

    // reset of the block and both link ends
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_cycles = 0;
        ready = 1'b0;
        model.reset(now);
        commands.reset();
        order.clear();
        foreach (clusters[c]) clusters[c].reset();
        foreach (credit_run[c]) begin
          credit_run[c] = 0;
          credit_run_done[c] = 1'b0;
        end
        first_word_time = -1;
      end
      reset_cycles++;
      if (reset_cycles > 8) check_quiet("during reset");
      if (credit_noise) next_launch_credit = 4'(random.next());
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      ever_reset = 1'b1;
      release_time = now;
    end
    if (!ever_reset) return;

    if ($isunknown(command_ready) || $isunknown(launch_valid) || $isunknown(completion_credit)) begin
      error($sformatf("unknown control output: command_ready %b launch valid %b completion credit %b",
                      command_ready, launch_valid, completion_credit));
    end
    if (!ready) begin
      if (now - release_time < 256) check_quiet("during the SRAM clear");
      if (command_ready === 1'b1) begin
        ready = 1'b1;
        ready_time = now;
        if (now - release_time < 256) error($sformatf("ready %0d cycles after reset", now - release_time));
      end
    end
    model.set_pressure(int'(pressure));

    // launches in round-robin order
    start_cluster = model.last_cluster + 1;
    for (int step_count = 0; step_count < CLUSTER_COUNT; step_count++) begin
      int c = (start_cluster + step_count + CLUSTER_COUNT) % CLUSTER_COUNT;
      if (launch_valid[c] === 1'b1) begin
        string problem;
        if ($isunknown(launch_data[c])) error($sformatf("launch %0d carries unknown bits", c));
        problem = model.launch(c, launch_data[c], now);
        if (problem != "") error($sformatf("launch to cluster %0d: %s", c, problem));
        launch_log.push_back(model.last_launch);
        if (model.last_launch_resent) begin
          resent_index[model.last_launch.tag] = launch_log.size() - 1;
          foreach (clusters[other]) begin
            string held = (other == c) ? "" : clusters[other].hand_over(model.last_launch.tag);
            if (held != "") error(held);
          end
        end
        if (verbose) begin
          $display("%0d: launch cluster %0d node %0d tag %0d depth %0d head %0d stride %0d count %0d address 0x%0h%s",
                   now, c, model.last_launch.node, model.last_launch.tag, model.last_launch.depth,
                   model.last_launch.head, model.last_launch.stride, model.last_launch.count,
                   model.last_launch.address, model.last_launch_resent ? " again" : "");
        end
        last_launch_time = now;
        problem = clusters[c].take_launch(model.last_launch, graph, order, random, now);
        if (problem != "") error(problem);
      end
    end

    // command port
    taken = command_valid && command_ready === 1'b1;
    if (taken) begin
      model.command_taken(command_data, now);
      if (verbose) $display("%0d: command 0x%016h", now, command_data);
      if (command_data[63:60] == OP_ENQUEUE) enqueue_taken[int'(command_data[12:0])] = now;
      commands.taken(order);
      last_taken_time = now;
      if (first_word_time < 0) first_word_time = now;
    end

    // completions and credits driven
    for (int c = 0; c < CLUSTER_COUNT; c++) begin
      if (completion_valid[c]) begin
        completion_record record;
        string problem = model.completion_sent(c, completion_data[c], now, completion_repeated[c]);
        if (problem != "") error(problem);
        completion_sent_time[c] = now;
        record.time_seen = now;
        record.cluster = c;
        record.word = completion_data[c];
        completion_log.push_back(record);
        if (verbose) $display("%0d: completion cluster %0d 0x%016h", now, c, completion_data[c]);
      end
      if (launch_credit[c]) model.launch_credit(c, now);
    end
    for (int c = 0; c < CLUSTER_COUNT; c++) begin
      if (completion_credit[c] === 1'b1) begin
        string problem;
        if (now - release_time < 256) error($sformatf("completion credit %0d cycles after reset", now - release_time));
        problem = model.completion_credit(c, now);
        if (problem != "") error(problem);
        clusters[c].credit_seen(now);
      end
      // eight credits in a row
      if (!credit_run_done[c] && clusters[c].started) begin
        if (completion_credit[c] === 1'b1) credit_run[c]++;
        if (credit_run[c] == COMPLETION_QUEUE_DEPTH) begin
          credit_run_done[c] = 1'b1;
        end else if (completion_credit[c] !== 1'b1) begin
          error($sformatf("cluster %0d received %0d completion credits in a row after ready, not 8", c, credit_run[c]));
          credit_run_done[c] = 1'b1;
        end
      end
    end
    model.settle(now);

    // next inputs
    if (command_valid && !taken) begin
      next_command_valid = 1'b1;
      next_command_data = command_data;
    end else if (commands.head_ready(order)) begin
      next_command_valid = 1'b1;
      next_command_data = commands.queue[0].word;
    end
    // completion backlog
    backlog = 0;
    foreach (clusters[c]) foreach (clusters[c].waiting[i]) if (clusters[c].waiting[i].ready_time <= now) backlog++;
    if (backlog >= 16) blocked_run++;
    else blocked_run = 0;
    for (int c = 0; c < CLUSTER_COUNT; c++) begin
      if (credit_noise && !ready && now - release_time < 200) next_launch_credit[c] = random.chance(30);
      else next_launch_credit[c] = clusters[c].credit_step(now);
      next_completion_valid[c] = clusters[c].completion_step(now, order, word);
      next_completion_repeated[c] = clusters[c].last_repeated;
      next_completion_data[c] = word;
      // an idle link carries done and output words, which the block must ignore
      if (!next_completion_valid[c]) begin
        next_completion_data[c] = (64'(now) * 64'h9e37_79b9_7f4a_7c15) >> c;
        next_completion_data[c][63:62] = 2'(1 + (now + c) % 3);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (model != null) begin
      step();
      command_valid <= next_command_valid;
      command_data <= next_command_data;
      launch_credit <= next_launch_credit;
      completion_valid <= next_completion_valid;
      completion_repeated <= next_completion_repeated;
      for (int c = 0; c < CLUSTER_COUNT; c++) completion_data[c] <= next_completion_data[c];
    end
  end

  // common tasks
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run();
    cycles(2);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic give_up(string message);
    error(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // one draw per statement, so every simulator draws in the same order
  function automatic bit [63:0] random_word();
    bit [63:0] word;
    word[63:32] = random.next();
    word[31:0] = random.next();
    return word;
  endfunction

  function automatic longint random_base();
    longint base = longint'(random.next());
    base[39:32] = 8'(random.next());
    return base;
  endfunction

  function automatic bit clusters_started();
    foreach (clusters[c]) if (!clusters[c].started || !credit_run_done[c]) return 0;
    return 1;
  endfunction

  function automatic bit clusters_idle();
    foreach (clusters[c]) if (!clusters[c].idle()) return 0;
    return completion_valid == 4'b0;
  endfunction

  function automatic int find_launch(int node, int from);
    for (int i = from; i < launch_log.size(); i++) if (launch_log[i].node == node) return i;
    return -1;
  endfunction

  task automatic set_clusters(int buffer, int consume_min, int consume_max, int run_min, int run_max,
                              bit outputs, bit hold);
    foreach (clusters[c]) begin
      clusters[c].buffer_size = buffer;
      clusters[c].consume_min = consume_min;
      clusters[c].consume_max = consume_max;
      clusters[c].run_min = run_min;
      clusters[c].run_max = run_max;
      clusters[c].outputs_enabled = outputs;
      clusters[c].hold_done = hold;
      clusters[c].done_allowance = 0;
      clusters[c].hold_credit = 0;
    end
  endtask

  task automatic hold_dones(bit hold);
    foreach (clusters[c]) begin
      clusters[c].hold_done = hold;
      clusters[c].done_allowance = 0;
    end
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start = now;
    while (!ready || !clusters_started()) begin
      @(negedge clk);
      if (now - start > 3000) give_up("the block did not become ready");
    end
  endtask

  task automatic start_block();
    reset_block(16);
    wait_ready();
  endtask

  task automatic send(bit [63:0] word);
    commands.push(word);
  endtask

  task automatic configure_random(int node, int depth, int head);
    longint base = random_base();
    int stride = random.range(1, 65535);
    configure(node, depth, base, stride, head);
  endtask

  task automatic configure(int node, int depth, longint base, int stride, int head);
    send(node_write_word(node, FIELD_DEPTH, depth));
    send(node_write_word(node, FIELD_BASE, base));
    send(node_write_word(node, FIELD_STRIDE, stride));
    if (head != 0) send(node_write_word(node, FIELD_HEAD, head));
  endtask

  task automatic wait_commands(int limit);
    longint start = now;
    while (commands.queue.size() > 0 || command_valid) begin
      @(negedge clk);
      if (now - start > limit) give_up("commands were not taken");
    end
  endtask

  function automatic bit writes_pending();
    if (model.top_writes.size() != 0 || model.dispatch_writes.size() != 0) return 1;
    foreach (model.node_writes[node]) if (model.node_writes[node].size() != 0) return 1;
    for (int b = 0; b < BANK_COUNT; b++) if (model.register_writes[b].size() != 0) return 1;
    return 0;
  endfunction

  task automatic wait_writes(int limit);
    longint start = now;
    wait_commands(limit);
    while (writes_pending()) begin
      @(negedge clk);
      if (now - start > limit) give_up("configuration did not come into force");
    end
  endtask

  task automatic wait_settled(int limit);
    longint start = now;
    wait_commands(limit);
    while (!model.settled()) begin
      @(negedge clk);
      if (now - start > limit) begin
        give_up($sformatf("the model did not settle: %0d updates and %0d writes pending", model.updates.size(),
                          writes_pending()));
      end
    end
  endtask

  task automatic wait_launches(int total, int limit);
    longint start = now;
    while (launch_log.size() < total) begin
      @(negedge clk);
      if (now - start > limit) begin
        give_up($sformatf("%0d launches seen, %0d expected", launch_log.size(), total));
      end
    end
  endtask

  task automatic wait_launch_of(int node, int from, int limit, output int index);
    longint start = now;
    index = find_launch(node, from);
    while (index < 0) begin
      @(negedge clk);
      if (now - start > limit) give_up($sformatf("node %0d was not launched", node));
      index = find_launch(node, from);
    end
  endtask

  task automatic wait_quiet(int quiet, int limit);
    longint start = now;
    while (!(clusters_idle() && commands.queue.size() == 0 && !command_valid && model.settled()
             && now - last_launch_time >= quiet)) begin
      @(negedge clk);
      if (now - start > limit) give_up("traffic did not stop");
    end
  endtask

  // drain and conservation
  task automatic drain(int limit);
    string problem;
    foreach (clusters[c]) begin
      clusters[c].hold_done = 0;
      clusters[c].hold_credit = 0;
    end
    wait_quiet(200, limit);
    problem = model.drain_check();
    if (problem != "") error(problem);
    problem = model.conservation_check();
    if (problem != "") error(problem);
    foreach (clusters[c]) begin
      if (clusters[c].credits_received != COMPLETION_QUEUE_DEPTH + clusters[c].completions_sent) begin
        error($sformatf("cluster %0d sent %0d completions and received %0d credits", c,
                        clusters[c].completions_sent, clusters[c].credits_received));
      end
    end
  endtask

  // chains across the banks
  int graph_nodes[int];

  function automatic int graph_key(int bank, int chain, int depth);
    return (bank * 64 + chain) * 16 + depth;
  endfunction

  task automatic build_graph(int chains, int top_depth, ref int roots[$], ref int nodes[$]);
    roots.delete();
    nodes.delete();
    graph.clear();
    graph_nodes.delete();
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int k = 0; k < chains; k++) begin
        for (int d = 0; d <= top_depth; d++) begin
          int index = (k << 8) | 12'h080 | (d << 4) | random.range(0, 15);
          int node = node_id(b, index);
          int head = random.chance(25) ? 65536 - random.range(1, 30) : random.range(0, 65535);
          graph_nodes[graph_key(b, k, d)] = node;
          nodes.push_back(node);
          if (d == top_depth) roots.push_back(node);
          configure_random(node, d, head);
        end
      end
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int k = 0; k < chains; k++) begin
        for (int d = 1; d <= top_depth; d++) begin
          graph.connect(graph_nodes[graph_key(b, k, d)], graph_nodes[graph_key((b + 1) % BANK_COUNT, k, d - 1)], 0);
        end
      end
    end
  endtask

  function automatic int records_waiting(ref int nodes[$]);
    int total = 0;
    foreach (nodes[i]) total += model.fill[nodes[i]];
    return total;
  endfunction

  // unused addresses, most of them equal to a used one in their low bits
  function automatic int unused_address(int used);
    int high;
    if (random.chance(25)) return random.range(used, 255);
    if (random.chance(20)) return used;
    high = 1 << random.range(3, 7);
    return high | random.range(0, used - 1);
  endfunction

  // ignored words
  function automatic bit [63:0] ignored_word(ref int nodes[$]);
    bit [63:0] word = random_word();
    int target;
    int address;
    case (random.range(0, 6))
      0: word[63:60] = 4'(random.chance(20) ? 0 : random.range(4, 15));
      1: begin
        address = random.range(0, 7);
        word = register_write_word(7, address, random.range(0, 65535));
      end
      2: begin
        target = random.range(0, 4);
        address = unused_address(model.register_count());
        word = register_write_word(target, address, random.range(0, 65535));
      end
      3: begin
        address = unused_address(5);
        word = register_write_word(TARGET_DISPATCH, address, random.range(0, 65535));
      end
      4: begin
        address = random.chance(50) ? 1 : 0;
        address |= 1 << random.range(0, 7);
        word = register_write_word(TARGET_TOP, address, random.range(0, 65535));
      end
      default: begin
        target = nodes[random.range(0, nodes.size() - 1)];
        address = random.range(7, 15);
        word = node_write_word(target, address, random_word());
      end
    endcase
    if (word[63:60] == OP_REGISTER_WRITE) word[47:16] = random.next();
    return word;
  endfunction

  // root feed
  task automatic feed(ref int roots[$], ref int nodes[$], input int limit, input int junk_percent);
    if (commands.queue.size() < 3) begin
      if (records_waiting(nodes) < limit) begin
        int root = roots[random.range(0, roots.size() - 1)];
        bit [63:0] word = enqueue_word(root, random.range(1, 48));
        word[59:32] = 28'(random.next());
        word[15:13] = 3'(random.next());
        send(word);
      end
      if (random.chance(junk_percent)) send(ignored_word(nodes));
    end
  endtask

  task automatic run_traffic(ref int roots[$], ref int nodes[$], input int length, input int limit);
    repeat (length) begin
      @(negedge clk);
      feed(roots, nodes, limit, 3);
    end
  endtask

  // sustained workload
  task automatic test_workload();
    int roots[$];
    int nodes[$];
    int warmup = 1000;
    int window = 4000;
    int buffer = 6;
    int feed_limit = 400;
    int junk = 3;
    longint window_start;
    int window_launches = 0;
    void'($value$plusargs("buffer=%d", buffer));
    void'($value$plusargs("feed=%d", feed_limit));
    void'($value$plusargs("junk=%d", junk));
    watchdog = 60000;
    set_clusters(buffer, 1, 4, 30, 90, 1, 0);
    start_block();
    build_graph(8, 3, roots, nodes);
    wait_settled(5000);
    window_start = now + warmup;
    for (int t = 0; t < warmup + window; t++) begin
      @(negedge clk);
      feed(roots, nodes, feed_limit, junk);
      if (t % 1500 == 700) pressure = 16'(random.next());
    end
    foreach (launch_log[i]) begin
      if (launch_log[i].time_seen > window_start && launch_log[i].time_seen <= window_start + window) window_launches++;
    end
    $display("launches %0d in total, %0d in the window of %0d cycles", launch_log.size(), window_launches, window);
    drain(20000);
    $display("FIGURE launches_per_kcycle %0d", window_launches * 1000 / window);
  endtask

  // relaunch interval
  task automatic test_relaunch();
    int longest = 0;
    watchdog = 20000;
    set_clusters(8, 1, 1, 30, 30, 0, 1);
    start_block();
    for (int b = 0; b < BANK_COUNT; b++) begin
      int node = node_id(b, 12'h155 + 12'h111 * b);
      int first;
      configure_random(node, 3, 0);
      wait_settled(1000);
      first = launch_log.size();
      send(enqueue_word(node, 64));
      wait_launches(first + 4, 500);
      cycles(100);
      if (launch_log.size() != first + 4) begin
        error($sformatf("node %0d launched %0d times with the producer limit at 4", node, launch_log.size() - first));
      end
      for (int i = 1; i < 4; i++) begin
        longint gap = launch_log[first + i].time_seen - launch_log[first + i - 1].time_seen;
        if (launch_log[first + i].node != node) error($sformatf("node %0d launched", launch_log[first + i].node));
        if (gap != 13) error($sformatf("bank %0d: launches of node %0d are %0d cycles apart, not 13", b, node, gap));
        if (gap > longest) longest = int'(gap);
      end
      hold_dones(0);
      wait_quiet(50, 2000);
      hold_dones(1);
    end

    // relaunch during a refresh sweep
    for (int b = 0; b < BANK_COUNT; b++) begin
      int node = node_id(b, 12'h7c3 - 12'h111 * b);
      int first;
      configure_random(node, 1, 0);
      wait_settled(1000);
      send(register_write_word(b, DEPTH_SHIFT, 2));
      cycles(40);
      first = launch_log.size();
      send(enqueue_word(node, 64));
      wait_launches(first + 4, 500);
      for (int i = 1; i < 4; i++) begin
        longint gap = launch_log[first + i].time_seen - launch_log[first + i - 1].time_seen;
        if (gap != 13) error($sformatf("bank %0d: launches %0d cycles apart during a refresh sweep, not 13", b, gap));
      end
      hold_dones(0);
      wait_quiet(50, 2000);
      hold_dones(1);
    end
    // Fills that reach a held node do not release it, so its launches stay a loop plus one apart.
    hold_dones(0);
    for (int b = 0; b < BANK_COUNT; b++) begin
      int node = node_id(b, 12'h2a6 + 12'h111 * b);
      int first;
      int previous = -1;
      configure_random(node, 2, 0);
      wait_settled(1000);
      first = launch_log.size();
      send(enqueue_word(node, 40));
      for (int i = 0; i < 16; i++) begin
        cycles(3 + i % 5);
        send(enqueue_word(node, 1));
      end
      wait_quiet(50, 2000);
      for (int i = first; i < launch_log.size(); i++) begin
        if (launch_log[i].node == node) begin
          if (previous >= 0 && launch_log[i].time_seen - launch_log[previous].time_seen < 13) begin
            error($sformatf("bank %0d: launches of node %0d %0d cycles apart while fills reached it", b, node,
                            launch_log[i].time_seen - launch_log[previous].time_seen));
          end
          previous = i;
        end
      end
    end
    $display("FIGURE relaunch_cycles %0d", longest);
    drain(2000);
  endtask

  // mid-traffic reset and first accesses
  longint first_base;
  int lone[4];
  int lone_latency[4];

  task automatic reset_with_first_access(int stale_tag, bit first_access);
    bit [63:0] word;
    credit_noise = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (first_access) begin
      first_base = random_base();
      send(node_write_word(37, FIELD_BASE, first_base));
      foreach (lone[b]) send(node_write_word(lone[b], FIELD_DEPTH, 2));
      foreach (lone[b]) send(enqueue_word(lone[b], 1));
      clusters[2].buffer_size = 1;
      clusters[0].inject(done_completion_word(stale_tag), now);
      clusters[1].inject_output(38, 5, order, now);
      word = random_word();
      word[63:62] = 2'b00;
      word[12:0] = 13'd38;
      clusters[2].inject(word, now);
      word[63:62] = 2'b11;
      word[7:0] = 8'(stale_tag);
      clusters[3].inject(word, now);
    end
    repeat (15) @(negedge clk);
    rst_n = 1'b1;
    credit_noise = 1'b0;
  endtask

  task automatic check_first_access(ref int nodes[$]);
    int index;
    int first = launch_log.size();
    wait_ready();
    cycles(4);
    if (first_word_time != ready_time) begin
      error($sformatf("the first command was taken at cycle %0d, command_ready rose at %0d", first_word_time, ready_time));
    end
    foreach (clusters[c]) begin
      if (completion_sent_time[c] != clusters[c].first_credit_time + 1) begin
        error($sformatf("cluster %0d did not send its completion right after its first credit", c));
      end
    end
    // Group winners and tree registers start from key 0, so the one node with a key is picked at once.
    // A winner left from before the reset would cost at least one update loop.
    foreach (lone[b]) begin
      wait_launch_of(lone[b], first, 600, index);
      if (launch_log[index].time_seen - enqueue_taken[lone[b]] > lone_latency[b] + 4) begin
        error($sformatf("bank %0d: enqueue to launch took %0d cycles after reset, %0d before", b,
                        launch_log[index].time_seen - enqueue_taken[lone[b]], lone_latency[b]));
      end
    end

    // a node write rebuilds the key from the record, which must read 0 after the clear
    foreach (nodes[i]) send(node_write_word(nodes[i], FIELD_TAIL, 0));
    send(node_write_word(37, FIELD_DEPTH, 5));
    send(node_write_word(37, FIELD_STRIDE, 24));
    send(enqueue_word(37, 3));
    wait_launch_of(38, first, 600, index);
    if (launch_log[index].count != 5 || launch_log[index].head != 0 || launch_log[index].address != 0) begin
      error($sformatf("node 38 launched %0d records from head %0d at 0x%0h after reset", launch_log[index].count,
                      launch_log[index].head, launch_log[index].address));
    end
    wait_launch_of(37, first, 600, index);
    if (launch_log[index].count != 3 || launch_log[index].head != 0 || launch_log[index].address != first_base
        || launch_log[index].depth != 5 || launch_log[index].stride != 24) begin
      error($sformatf("node 37 launched %0d records, depth %0d, stride %0d at 0x%0h after reset, base 0x%0h",
                      launch_log[index].count, launch_log[index].depth, launch_log[index].stride,
                      launch_log[index].address, first_base));
    end
    wait_settled(2000);
    cycles(200);
    clusters[2].buffer_size = 4;
  endtask

  task automatic restore_graph(ref int nodes[$]);
    foreach (nodes[i]) begin
      configure_random(nodes[i], int'(nodes[i][6:4]) & 3, random.range(0, 65535));
    end
    wait_settled(4000);
  endtask

  // Records and key rows written before a reset must read 0 once the block is ready. Bank 0 has
  // two nodes in one key row, so that the row's compare would pick a stale neighbour.
  int stale[8] = '{13'h00c3, 13'h02e5, 13'h02e9, 13'h041a, 13'h07ff, 13'h09b4, 13'h15c6, 13'h1bd8};

  task automatic reset_clears_records();
    int from;
    int index;
    watchdog = now + 8000;
    set_enable(0);
    foreach (stale[i]) begin
      configure(stale[i], 3 + i, random_base() | 64'h1, random.range(1, 65535), random.range(1, 65535));
      send(node_write_word(stale[i], FIELD_PRODUCERS, 1));
      send(enqueue_word(stale[i], 9));
    end
    wait_settled(4000);

    start_block();
    from = launch_log.size();
    cycles(300);
    if (launch_log.size() != from) error($sformatf("%0d launches after reset with no enqueue", launch_log.size() - from));

    // a depth write rebuilds the key from the cleared record, which has no fill
    foreach (stale[i]) send(node_write_word(stale[i], FIELD_DEPTH, 1));
    wait_settled(1000);
    cycles(100);
    if (launch_log.size() != from) error($sformatf("%0d launches after depth writes to cleared nodes",
                                                   launch_log.size() - from));

    foreach (stale[i]) send(enqueue_word(stale[i], 1));
    foreach (stale[i]) begin
      wait_launch_of(stale[i], from, 600, index);
      if (launch_log[index].count != 1 || launch_log[index].head != 0 || launch_log[index].address != 0
          || launch_log[index].stride != 0 || launch_log[index].depth != 1) begin
        error($sformatf("node %0d launched %0d records from head %0d, depth %0d, stride %0d at 0x%0h after reset",
                        stale[i], launch_log[index].count, launch_log[index].head, launch_log[index].depth,
                        launch_log[index].stride, launch_log[index].address));
      end
    end
    drain(4000);
  endtask

  task automatic test_reset();
    int roots[$];
    int nodes[$];
    int stale_tag;
    watchdog = 60000;
    set_clusters(4, 1, 3, 20, 60, 1, 0);
    start_block();
    foreach (lone[b]) begin
      lone[b] = node_id(b, 12'h7e0 + b);
      configure_random(lone[b], 2, 0);
      wait_settled(1000);
      measure_enqueue(lone[b], lone_latency[b]);
      wait_quiet(20, 2000);
    end
    build_graph(8, 3, roots, nodes);
    configure(37, 2, random_base(), 100, 300);
    configure(38, 3, random_base(), 200, 400);
    send(enqueue_word(37, 30));
    send(enqueue_word(38, 30));
    wait_settled(4000);
    run_traffic(roots, nodes, 1500, 300);
    stale_tag = launch_log[$].tag;
    reset_with_first_access(stale_tag, 1);
    check_first_access(nodes);

    // cluster 2 keeps its one credit, so a credit pulse counted during the reset would show
    restore_graph(nodes);
    clusters[2].hold_credit = 1;
    run_traffic(roots, nodes, 800, 300);
    clusters[2].hold_credit = 0;
    stale_tag = launch_log[$].tag;
    reset_with_first_access(stale_tag, 0);
    cycles(100);
    reset_with_first_access(stale_tag, 1);
    check_first_access(nodes);

    restore_graph(nodes);
    clusters[2].hold_credit = 1;
    run_traffic(roots, nodes, 800, 300);
    clusters[2].hold_credit = 0;
    drain(20000);
    reset_clears_records();
  endtask

  // dropped completions and completion credits
  task automatic test_completion();
    int a = node_id(0, 12'h2a5);
    int b = node_id(1, 12'h0f0);
    int first_tag;
    int first_cluster;
    int second_tag;
    int unused_tag = -1;
    int latency;
    longint sent;
    bit [63:0] word;
    watchdog = 20000;
    set_clusters(4, 1, 2, 10, 20, 0, 1);
    start_block();
    send(register_write_word(0, PRODUCER_LIMIT, 1));
    configure(a, 2, random_base(), 48, 0);
    configure(b, 1, random_base(), 64, 0);
    wait_settled(2000);

    // one launch in flight holds node a at its producer limit
    send(enqueue_word(a, 64));
    wait_launches(1, 300);
    first_tag = launch_log[0].tag;
    first_cluster = launch_log[0].cluster;
    cycles(150);
    if (launch_log.size() != 1) error("node a launched again at its producer limit");
    clusters[first_cluster].done_allowance = 1;
    wait_launches(2, 400);
    second_tag = launch_log[1].tag;
    for (int t = 0; t < TAG_COUNT && unused_tag < 0; t++) if (!model.tag_ever_used[t]) unused_tag = t;

    // a done of a free tag, a done of a tag never used, kind 0, and a return of a tag never used
    cycles(20);
    if (first_tag != second_tag) clusters[first_cluster].inject(done_completion_word(first_tag), now);
    clusters[(first_cluster + 1) % 4].inject(done_completion_word(unused_tag), now);
    word = random_word();
    word[31:16] = 16'd5;
    word[12:0] = 13'(b);
    word[7:0] = 8'(second_tag);
    word[63:62] = 2'b00;
    clusters[2].inject(word, now);
    word[63:62] = 2'b11;
    word[7:0] = 8'(unused_tag);
    clusters[3].inject(word, now);
    cycles(300);
    if (launch_log.size() != 2) error("a dropped completion started a launch");
    foreach (clusters[c]) begin
      if (clusters[c].credits_received != COMPLETION_QUEUE_DEPTH + clusters[c].completions_sent) begin
        error($sformatf("cluster %0d: a dropped completion did not return its credit", c));
      end
    end

    // credit return of one completion, then of four in one cycle
    word = '0;
    clusters[0].inject(word, now);
    cycles(2);
    sent = completion_sent_time[0];
    cycles(40);
    latency = int'(clusters[0].last_credit_time - sent);
    $display("completion credit returns %0d cycles after the completion", latency);
    foreach (clusters[c]) clusters[c].inject(word, now);
    cycles(2);
    sent = completion_sent_time[0];
    cycles(40);
    foreach (clusters[c]) begin
      if (completion_sent_time[c] != sent) error("the four completions were not sent in one cycle");
      if (clusters[c].last_credit_time - sent > latency + 3 || clusters[c].last_credit_time < sent) begin
        error($sformatf("cluster %0d: credit came %0d cycles after its completion, more than %0d", c,
                        clusters[c].last_credit_time - sent, latency + 3));
      end
    end

    // Four full queues are served in turn, one completion a cycle, so in 100 cycles each cluster
    // gets about 25 credits back. Kind 0 never reaches a queue, so the queues are filled with dones
    // of a tag that was never used.
    begin
      longint received[4];
      foreach (clusters[c]) begin
        received[c] = clusters[c].credits_received;
        repeat (40) clusters[c].inject(done_completion_word(unused_tag), now);
      end
      cycles(100);
      $display("completion credits in 100 cycles with every queue full: %0d %0d %0d %0d",
               clusters[0].credits_received - received[0], clusters[1].credits_received - received[1],
               clusters[2].credits_received - received[2], clusters[3].credits_received - received[3]);
      foreach (clusters[c]) begin
        if (clusters[c].credits_received - received[c] < 16) begin
          error($sformatf("cluster %0d got %0d completion credits back in 100 cycles with every queue full", c,
                          clusters[c].credits_received - received[c]));
        end
      end
    end

    // a done that finds the producer count at 0 leaves it there
    begin
      int index;
      int from = launch_log.size();
      send(enqueue_word(b, 1));
      wait_launch_of(b, from, 300, index);
      send(node_write_word(b, FIELD_PRODUCERS, 0));
      wait_writes(400);
      release_done(launch_log[index].tag);
      cycles(60);
      from = launch_log.size();
      send(enqueue_word(b, 1));
      wait_launch_of(b, from, 300, index);
    end

    drain(4000);
  endtask

  // A limit of 0 acts as 255, so the quiet nodes must launch as soon as they are enqueued, one every
  // 13 cycles in their bank. A limit of 1 with their dones held then stops them for the raise in
  // test_race. Each write starts a sweep at node 0, because the sweep before it has run to its end.
  task automatic quiet_at_zero_limit(int quiet[94], output longint written);
    int first = launch_log.size();
    int missing = 94;
    longint start;
    watchdog += 12000;
    hold_dones(1);
    send(register_write_word(1, PRODUCER_LIMIT, 0));
    wait_commands(100);
    written = last_taken_time;
    foreach (quiet[i]) configure_random(quiet[i], i % 4, 0);
    wait_writes(4000);
    foreach (quiet[i]) send(enqueue_word(quiet[i], 10));
    wait_commands(400);
    start = now;
    while (missing > 0 && now - start < 94 * 13 + 400) begin
      cycles(10);
      missing = 0;
      foreach (quiet[i]) if (find_launch(quiet[i], first) < 0) missing++;
    end
    foreach (quiet[i]) begin
      if (find_launch(quiet[i], first) < 0) begin
        error($sformatf("%0d of 94 nodes did not launch at producer limit 0, node %0d among them", missing, quiet[i]));
        break;
      end
    end
    wait_settled(4000);
    cycles(maximum(300, int'(written + 4220 + 2 * 600 - now)));

    send(register_write_word(1, PRODUCER_LIMIT, 1));
    wait_commands(100);
    written = last_taken_time;
    foreach (quiet[i]) send(enqueue_word(quiet[i], 10));
    wait_settled(4000);
    cycles(maximum(300, int'(written + 4220 + 2 * 200 - now)));
  endtask

  // node writes and producer-limit writes racing picks
  task automatic test_race();
    int a = node_id(2, 12'h3c7);
    int limited[4];
    int limits[6] = '{2, 5, 1, 3, 0, 4};
    int late[2];
    int index;
    longint written;
    watchdog = 40000;
    set_clusters(4, 1, 2, 5, 8, 0, 0);
    start_block();

    // node writes against picks of one node, at every offset of its loop
    send(register_write_word(2, BATCH_LIMIT, 4));
    configure_random(a, 4, 0);
    wait_settled(2000);
    send(enqueue_word(a, 2000));
    late = '{0, 0};
    for (int i = 0; i < 26; i++) begin
      int field = (i % 4 < 2) ? FIELD_FILL : ((i % 4 == 2) ? FIELD_HEAD : FIELD_DEPTH);
      int value = (i % 4 == 0) ? 0 : 3;
      // a new head or depth must differ from the old one, or the launch cannot tell which came first
      if (field == FIELD_HEAD) value = (int'(model.head[a]) + random.range(1000, 30000)) % 65536;
      if (field == FIELD_DEPTH) value = (int'(model.depth[a]) + random.range(1, 255)) % 256;
      wait_launch_of(a, launch_log.size(), 400, index);
      cycles(i % 13);
      send(node_write_word(a, field, value));
      wait_commands(100);
      written = last_taken_time;
      wait_writes(400);
      if (field == FIELD_FILL) begin
        if (find_launch(a, index + 1) >= 0) late[value == 0]++;
        send(enqueue_word(a, 200));
      end
    end
    $display("node writes of fill met a pick in flight %0d and %0d times", late[1], late[0]);

    // a lower producer limit leaves stale keys, held here by a disabled bank until the limit is in
    // force, so every pick of them must be cancelled without a launch or a lost pick credit
    begin
      int stale[20];
      int first;
      send(register_write_word(TARGET_TOP, 0, 4'b0111));
      foreach (stale[i]) begin
        stale[i] = node_id(3, 12'h200 + 12'h50 * i);
        configure_random(stale[i], 1, 0);
        send(node_write_word(stale[i], FIELD_PRODUCERS, 3));
        send(enqueue_word(stale[i], 50));
      end
      wait_settled(3000);
      send(register_write_word(3, PRODUCER_LIMIT, 2));
      wait_writes(1000);
      first = launch_log.size();
      send(register_write_word(TARGET_TOP, 0, 4'hf));
      cycles(300);
      for (int i = first; i < launch_log.size(); i++) begin
        if (launch_log[i].node / NODES_PER_BANK == 3) error($sformatf("node %0d launched above the producer limit",
                                                                     launch_log[i].node));
      end
      foreach (stale[i]) send(node_write_word(stale[i], FIELD_PRODUCERS, 0));
      send(register_write_word(3, PRODUCER_LIMIT, 4));
      wait_quiet(100, 6000);
    end

    // producer-limit writes against picks of four nodes
    limited[0] = node_id(3, 12'h011);
    limited[1] = node_id(3, 12'h1a2);
    limited[2] = node_id(3, 12'h533);
    limited[3] = node_id(3, 12'h7f4);
    hold_dones(1);
    send(register_write_word(3, PRODUCER_LIMIT, 6));
    foreach (limited[i]) configure_random(limited[i], i, 0);
    wait_writes(2000);
    foreach (limited[i]) send(enqueue_word(limited[i], 400));
    foreach (limits[i]) begin
      int from = launch_log.size();
      for (int t = 0; t < 100 && launch_log.size() == from; t++) cycles(1);
      cycles(random.range(0, 12));
      send(register_write_word(3, PRODUCER_LIMIT, limits[i]));
      wait_writes(400);
      cycles(60);
      foreach (clusters[c]) clusters[c].done_allowance += 2;
      cycles(80);
    end
    hold_dones(0);
    send(register_write_word(3, PRODUCER_LIMIT, 4));
    wait_quiet(100, 20000);

    // producer limit 0, records enqueued, then the limit raised with no other event. The nodes
    // launch during the sweep, so a refresh that gave way to a pick and was not sent again would
    // leave one of them behind.
    begin
      int quiet[94];
      int first;
      quiet[0] = node_id(1, 2047);
      quiet[1] = node_id(1, 0);
      quiet[2] = node_id(1, 1030);
      for (int i = 3; i < 64; i++) quiet[i] = node_id(1, 32 * i + i % 16);
      // a run of neighbours, so that a pick takes the slot of a refresh still due
      for (int i = 64; i < 94; i++) quiet[i] = node_id(1, 1474 + i);
      if (model.zero_limit_is_max) begin
        quiet_at_zero_limit(quiet, written);
      end else begin
        send(register_write_word(1, PRODUCER_LIMIT, 0));
        wait_commands(100);
        written = last_taken_time;
        foreach (quiet[i]) configure_random(quiet[i], i % 4, 0);
        wait_writes(4000);
        foreach (quiet[i]) send(enqueue_word(quiet[i], 10));
        wait_settled(4000);
        // This is the bank's first sweep, so it starts at node 0, and once it has run to its end the
        // next one starts at node 0 too. It ends within 4,220 cycles of the write plus one slot of two
        // cycles for each of the 500 node writes and enqueues.
        cycles(maximum(300, int'(written + 4220 + 2 * 500 - now)));
      end
      first = launch_log.size();
      // The limit becomes 8, and the low 11 bits of the data also land in the node field of the bank
      // event. A register write must not rebuild that node's key, and the sweep, one node every second
      // cycle, reaches node 1800 only after 3600 cycles.
      send(register_write_word(1, PRODUCER_LIMIT, 16'h0708));
      wait_commands(100);
      written = last_taken_time;
      foreach (quiet[i]) begin
        wait_launch_of(quiet[i], first, 4096 + 2500 - int'(now - written), index);
        if (i < 3) begin
          $display("node %0d launched %0d cycles after the producer limit was raised", quiet[i],
                   launch_log[index].time_seen - written);
        end
        if (quiet[i] == node_id(1, 1800) && launch_log[index].time_seen - written < 3600) begin
          error($sformatf("node %0d launched %0d cycles after a register write that named it in its data",
                          quiet[i], launch_log[index].time_seen - written));
        end
      end
    end
    drain(20000);
  endtask

  // pressure levels and refresh
  int probe_fill[5] = '{20000, 21530, 23060, 26120, 21530};

  task automatic pressure_probe(int value);
    int first;
    hold_dones(0);
    cycles(10);
    pressure = 16'(value);
    cycles(10);
    // the sweep may be anywhere in the bank, so an event rebuilds each probe node's key
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < 5; i++) send(node_write_word(node_id(b, i), FIELD_DEPTH, (i == 0) ? 255 : 0));
    end
    wait_settled(1000);
    hold_dones(1);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b1;
    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_launches(first + 20, 400);
    send(register_write_word(TARGET_TOP, 0, 0));
    wait_writes(400);
    cycles(20);
    if (launch_log.size() != first + 20) error($sformatf("%0d launches at pressure 0x%04h, 20 expected",
                                                         launch_log.size() - first, value));
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b0;
  endtask

  task automatic test_pressure();
    int pairs[4];
    int probes[7] = '{16'h000f, 16'h0010, 16'h00ff, 16'h0100, 16'h0fff, 16'h1000, 16'hffff};
    int defaults[6] = '{16'h3fff, 16'h4000, 16'h7fff, 16'h8000, 16'hbfff, 16'hc000};
    watchdog = 90000;
    set_clusters(8, 1, 1, 4, 8, 0, 1);
    start_block();
    send(register_write_word(TARGET_TOP, 0, 0));
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 65535));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 1));
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 1));
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < 5; i++) begin
        configure_random(node_id(b, i), (i == 0) ? 255 : 0, 0);
        send(enqueue_word(node_id(b, i), probe_fill[i]));
      end
    end
    wait_settled(3000);

    // reset levels
    foreach (defaults[i]) pressure_probe(defaults[i]);

    // every level register of every bank against every pressure bit
    for (int level = 0; level < 3; level++) begin
      for (int other = 0; other < 3; other++) begin
        if (other != level) send(register_write_word(TARGET_ALL_BANKS, PRESSURE_LEVEL1 + other, 16'hffff));
      end
      for (int k = 0; k < 16; k++) begin
        if (k % 2 == 0) send(register_write_word(TARGET_ALL_BANKS, PRESSURE_LEVEL1 + level, 1 << k));
        else for (int b = 0; b < BANK_COUNT; b++) send(register_write_word(b, PRESSURE_LEVEL1 + level, 1 << k));
        wait_writes(600);
        pressure_probe((1 << k) - 1);
        pressure_probe(1 << k);
      end
    end

    // all four levels
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_LEVEL1, 16'h0010));
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_LEVEL2, 16'h0100));
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_LEVEL3, 16'h1000));
    wait_writes(400);
    foreach (probes[i]) pressure_probe(probes[i]);

    // pressure rises while the nodes are idle, and rises again in the middle of the sweep
    hold_dones(0);
    pressure = 16'h0000;
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < 5; i++) send(node_write_word(node_id(b, i), FIELD_FILL, 0));
      send(register_write_word(b, PRESSURE_LEVEL1, 16'h4000));
      send(register_write_word(b, PRESSURE_LEVEL2, 16'h8000));
      send(register_write_word(b, PRESSURE_LEVEL3, 16'hc000));
    end
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 255));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 16));
    pairs = '{8, 9, 2046, 2047};
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (pairs[i]) begin
        configure_random(node_id(b, pairs[i]), (i % 2 == 0) ? 2 : 0, 0);
        send(enqueue_word(node_id(b, pairs[i]), (i % 2 == 0) ? 1 : 40));
      end
    end
    wait_settled(4000);
    cycles(4400);
    hold_dones(1);
    pressure = 16'h4000;
    cycles(1000);
    pressure = 16'hc000;
    cycles(4096 + 600);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b1;
    begin
      int first = launch_log.size();
      send(register_write_word(TARGET_TOP, 0, 4'hf));
      wait_launches(first + 16, 600);
      for (int b = 0; b < BANK_COUNT; b++) begin
        int low = find_launch(node_id(b, 8), first);
        int high = find_launch(node_id(b, 2046), first);
        if (low > find_launch(node_id(b, 9), first) || high > find_launch(node_id(b, 2047), first)) begin
          error($sformatf("bank %0d: a leaf with the lower key under pressure launched first", b));
        end
      end
    end
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b0;
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 4));
    drain(4000);
  endtask

  // configuration behind a saturated bank
  task automatic measure_enqueue(int node, output int latency);
    int first = launch_log.size();
    int index;
    longint taken;
    send(enqueue_word(node, 1));
    wait_commands(400);
    taken = last_taken_time;
    wait_launch_of(node, first, 600, index);
    latency = int'(launch_log[index].time_seen - taken);
  endtask

  task automatic test_saturate();
    int x = node_id(0, 12'h7a5);
    int spare = node_id(0, 12'h050);
    int targets[4];
    int sources[12];
    int idle_latency = 0;
    int latency;
    longint written;
    longint deadline;
    int after = 0;
    watchdog = 60000;
    set_clusters(8, 1, 2, 4, 10, 1, 0);
    start_block();
    send(register_write_word(0, PRODUCER_LIMIT, 16));
    configure_random(x, 255, 0);
    configure(spare, 0, random_base(), 16, 0);
    foreach (targets[i]) begin
      targets[i] = node_id(0, 12'h100 * (i + 1));
      configure_random(targets[i], 0, 0);
    end
    foreach (sources[i]) begin
      sources[i] = node_id(1 + i / 4, 12'h0c0 + 12'h200 * (i % 4));
      configure_random(sources[i], 1, 0);
      for (int j = 0; j < 3; j++) graph.connect(sources[i], targets[(i + j) % 4], 1);
    end
    wait_settled(3000);

    // on an idle block
    repeat (2) begin
      measure_enqueue(x, latency);
      if (latency > idle_latency) idle_latency = latency;
      wait_quiet(20, 2000);
    end
    $display("enqueue to launch on an idle block: %0d cycles", idle_latency);

    // sources in banks 1 to 3 report three records to bank 0 for each launch
    foreach (targets[i]) send(enqueue_word(targets[i], 300));
    foreach (sources[i]) send(enqueue_word(sources[i], 600));
    begin
      longint start = now;
      while (blocked_run < 50) begin
        cycles(1);
        if (verbose && now % 50 == 0) begin
          $display("%0d: credits %0d %0d %0d %0d waiting %0d %0d %0d %0d", now, clusters[0].completion_credits,
                   clusters[1].completion_credits, clusters[2].completion_credits, clusters[3].completion_credits,
                   clusters[0].waiting.size(), clusters[1].waiting.size(), clusters[2].waiting.size(),
                   clusters[3].waiting.size());
        end
        if (now - start > 3000) give_up("bank 0 did not saturate");
      end
    end

    // The enqueue may reach the saturated bank 19 cycles later than the idle one, which takes at
    // least one of the 20 cycles allowed. The pick may wait one more cycle for the event spacing,
    // and the launch one more behind a descriptor of bank 0.
    repeat (3) begin
      if (backlog < 16) error("bank 0 was not saturated during the measurement");
      measure_enqueue(x, latency);
      $display("enqueue to launch behind the saturated bank: %0d cycles", latency);
      if (latency > idle_latency + 21) begin
        error($sformatf("enqueue to launch took %0d cycles behind a saturated bank, at most %0d allowed", latency,
                        idle_latency + 21));
      end
    end

    // A launch of bank 0 later than the idle enqueue latency plus 21 cycles was picked after the
    // write reached the bank, so it must show the new batch limit.
    if (backlog < 16) error("bank 0 was not saturated before the register write");
    send(register_write_word(0, BATCH_LIMIT, 3));
    wait_commands(400);
    written = last_taken_time;
    deadline = written + idle_latency + 21;
    cycles(int'(deadline - now) + 80);
    foreach (launch_log[i]) begin
      if (launch_log[i].time_seen >= deadline && launch_log[i].node / NODES_PER_BANK == 0) begin
        if (launch_log[i].time_seen <= deadline + 60) after++;
        if (launch_log[i].count > 3) begin
          error($sformatf("node %0d launched %0d records %0d cycles after the batch limit 3 was taken",
                          launch_log[i].node, launch_log[i].count, launch_log[i].time_seen - written));
        end
      end
    end
    if (after == 0) error("bank 0 launched nothing after the batch limit write");

    // the command queue keeps moving
    begin
      longint start = now;
      if (backlog < 16) error("bank 0 was not saturated before the command burst");
      for (int i = 0; i < 16; i++) send(node_write_word(spare, FIELD_DEPTH, i));
      wait_commands(1000);
      $display("16 node writes to the saturated bank were taken in %0d cycles", last_taken_time - start);
      if (last_taken_time - start > 8 * 21 + 10) error("the command queue stalled behind the saturated bank");
    end
    send(register_write_word(0, BATCH_LIMIT, 16));
    drain(40000);
  endtask

  // consecutive picks and events
  task automatic burst_events(int bank);
    int n1 = node_id(bank, 12'h123);
    int n2 = node_id(bank, 12'h122);
    int n3 = node_id(bank, 12'h12f);
    int n4 = node_id(bank, 12'h1f0);
    int n5 = node_id(bank, 12'h124);
    send(enqueue_word(n1, 5));
    send(enqueue_word(n1, 7));
    send(enqueue_word(n2, 9));
    send(enqueue_word(n3, 4));
    send(enqueue_word(n4, 11));
    send(enqueue_word(n5, 6));
    send(enqueue_word(n2, 2));
    send(node_write_word(n1, FIELD_FILL, 20));
    send(enqueue_word(n1, 1));
    send(node_write_word(n3, FIELD_HEAD, 100));
    send(enqueue_word(n3, 3));
    send(node_write_word(n4, FIELD_DEPTH, 4));
    send(node_write_word(n5, FIELD_FILL, 300));
    send(enqueue_word(n5, 1));
  endtask

  task automatic burst_setup(int bank);
    int depths[5] = '{3, 1, 1, 2, 0};
    int indexes[5] = '{12'h123, 12'h122, 12'h12f, 12'h1f0, 12'h124};
    foreach (indexes[i]) configure_random(node_id(bank, indexes[i]), depths[i], 0);
  endtask

  // one node in every group of every bank
  function automatic int group_node(int bank, int group);
    return node_id(bank, (group << 4) | 5);
  endfunction

  // Every group must reach the tree. The node of the last group has the highest key and is written
  // last, so a group that copied another group's winner would win the tie and break the order.
  task automatic every_group();
    int first = launch_log.size();
    bit launched[int];
    send(register_write_word(TARGET_TOP, 0, 0));
    for (int g = 0; g < 128; g++) begin
      for (int b = 0; b < BANK_COUNT; b++) send(enqueue_word(group_node(b, g), 1));
    end
    for (int b = 0; b < BANK_COUNT; b++) send(enqueue_word(group_node(b, 127), 20));
    wait_settled(4000);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b1;
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_quiet(100, 8000);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b0;
    for (int i = first; i < launch_log.size(); i++) launched[launch_log[i].node] = 1'b1;
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int g = 0; g < 128; g++) begin
        if (!launched.exists(group_node(b, g))) error($sformatf("bank %0d: the node of group %0d was not launched", b, g));
      end
    end
  endtask

  task automatic test_burst();
    int movers[4];
    int first;
    watchdog = 30000;
    set_clusters(8, 1, 1, 20, 20, 0, 1);
    start_block();
    send(register_write_word(TARGET_TOP, 0, 0));
    foreach (movers[b]) begin
      movers[b] = node_id(b, 12'h3f0 + b);
      configure_random(movers[b], b + 1, 0);
      send(enqueue_word(movers[b], 64));
    end
    wait_settled(2000);
    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_launches(first + 16, 400);

    // the four winners meet at the final compare together, so the highest key goes first
    for (int i = 0; i < 4; i++) begin
      if (launch_log[first + i].node != movers[3 - i]) begin
        error($sformatf("launch %0d after the banks were enabled went to node %0d, not %0d", i,
                        launch_log[first + i].node, movers[3 - i]));
      end
    end
    for (int round = 0; round < 4; round++) begin
      bit [3:0] banks = '0;
      for (int i = 0; i < 4; i++) banks[launch_log[first + 4 * round + i].node / NODES_PER_BANK] = 1'b1;
      if (banks != 4'hf) error($sformatf("round %0d of launches came from banks %b", round, banks));
      if (launch_log[first + 4 * round + 3].time_seen - launch_log[first + 4 * round].time_seen != 3) begin
        error($sformatf("round %0d: four picks in consecutive cycles launched over %0d cycles", round,
                        launch_log[first + 4 * round + 3].time_seen - launch_log[first + 4 * round].time_seen + 1));
      end
    end
    hold_dones(0);
    wait_quiet(50, 2000);

    // one node, one key row, one record SRAM and one group in consecutive slots, bank idle
    send(register_write_word(TARGET_TOP, 0, 4'b1101));
    send(register_write_word(1, DEPTH_SHIFT, 5));
    send(register_write_word(1, FILL_CAP, 100));
    burst_setup(1);
    wait_writes(2000);
    burst_events(1);
    wait_settled(2000);
    model.order_check[1] = 1'b1;
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_quiet(100, 4000);
    model.order_check[1] = 1'b0;

    // the sum saturates at 65535 before the compare, and equal keys go to the lower node
    begin
      int indexes[4] = '{12'h4a0, 12'h3b1, 12'h4a2, 12'h0c3};
      int depths[4] = '{2, 255, 1, 0};
      int fills[4] = '{1, 5, 5, 300};
      send(register_write_word(TARGET_TOP, 0, 4'b0111));
      send(register_write_word(3, DEPTH_SHIFT, 15));
      foreach (indexes[i]) begin
        configure_random(node_id(3, indexes[i]), depths[i], 0);
        send(enqueue_word(node_id(3, indexes[i]), fills[i]));
      end
      wait_settled(2000);
      model.order_check[3] = 1'b1;
      first = launch_log.size();
      send(register_write_word(TARGET_TOP, 0, 4'hf));
      wait_launches(first + 4, 400);
      model.order_check[3] = 1'b0;
      send(register_write_word(3, DEPTH_SHIFT, 2));
      wait_quiet(100, 4000);
    end

    // the same events while the bank picks
    burst_setup(2);
    wait_writes(2000);
    send(enqueue_word(node_id(2, 12'h123), 40));
    cycles(30);
    burst_events(2);
    drain(6000);

    every_group();
    drain(6000);
  endtask

  // the done of one tag goes next
  task automatic release_done(int tag);
    foreach (clusters[c]) begin
      foreach (clusters[c].waiting[j]) begin
        if (clusters[c].waiting[j].is_done && clusters[c].waiting[j].word[7:0] == 8'(tag)) begin
          pending_completion entry = clusters[c].waiting[j];
          clusters[c].waiting.delete(j);
          clusters[c].waiting.push_front(entry);
          clusters[c].done_allowance++;
          return;
        end
      end
    end
    give_up($sformatf("no cluster holds the done of tag %0d", tag));
  endtask

  // in-flight table, credits, enables and limits
  task automatic test_inflight();
    int nodes[32];
    int frozen;
    int freed;
    int index;
    int wrap = node_id(2, 12'h5a5);
    longint wrap_base;
    int wrap_stride;
    watchdog = 60000;
    set_clusters(8, 1, 2, 10, 20, 0, 1);
    start_block();
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 255));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 1));
    foreach (nodes[i]) begin
      nodes[i] = node_id(i % 4, 12'h040 + 12'h100 * (i / 4) + i % 4);
      configure_random(nodes[i], i % 3, 0);
      send(enqueue_word(nodes[i], 12));
    end
    begin
      longint start = now;
      while (model.tags_in_flight < TAG_COUNT) begin
        cycles(1);
        if (now - start > 4000) give_up($sformatf("only %0d launches in flight", model.tags_in_flight));
      end
    end
    frozen = launch_log.size();
    cycles(200);
    if (launch_log.size() != frozen) error("a launch went out with every tag in flight");

    // kind 0 that carries tags in flight frees nothing
    begin
      bit [63:0] word = done_completion_word(launch_log[0].tag);
      word[63:62] = 2'b00;
      clusters[0].inject(word, now);
      word = done_completion_word(launch_log[1].tag);
      word[63:62] = 2'b00;
      clusters[1].inject(word, now);
    end
    cycles(100);
    if (launch_log.size() != frozen) error("a dropped completion freed a tag");

    // each done frees exactly one tag, which the next launch takes
    for (int i = 0; i < 4; i++) begin
      int c = i % 4;
      freed = -1;
      foreach (clusters[c].waiting[j]) begin
        if (freed < 0 && clusters[c].waiting[j].is_done) freed = int'(clusters[c].waiting[j].word[7:0]);
      end
      clusters[c].done_allowance = 1;
      wait_launches(frozen + 1, 200);
      cycles(50);
      if (launch_log.size() != frozen + 1) error("one done started more than one launch");
      if (launch_log[frozen].tag != freed) begin
        error($sformatf("the launch took tag %0d while tag %0d was the only free one", launch_log[frozen].tag, freed));
      end
      frozen = launch_log.size();
    end
    hold_dones(0);
    wait_quiet(100, 6000);

    // Every tag goes out again. Then, with no descriptor waiting, tag x + 128 is freed first and so
    // becomes the spare, and tags x and 0 are freed behind it. The next three launches must take
    // exactly these three tags, so a launch that also marked tag x in flight would leave one waiting.
    hold_dones(1);
    for (int i = 0; i < 32; i++) send(enqueue_word(nodes[i], 8));
    begin
      longint start = now;
      while (model.tags_in_flight < TAG_COUNT) begin
        cycles(1);
        if (now - start > 4000) give_up($sformatf("only %0d launches in flight after every tag was freed",
                                                  model.tags_in_flight));
      end
    end
    for (int x = 1; x < 128; x++) begin
      frozen = launch_log.size();
      release_done(x + 128);
      cycles(12);
      release_done(x);
      release_done(0);
      cycles(12);
      send(enqueue_word(nodes[x % 32], 3));
      wait_launches(frozen + 3, 200);
    end
    hold_dones(0);
    wait_quiet(100, 6000);

    // clusters that stop returning launch credits
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 4));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 16));
    wait_writes(1000);
    foreach (clusters[c]) clusters[c].hold_credit = 1;
    for (int i = 0; i < 8; i++) send(enqueue_word(nodes[i], 100));
    cycles(400);
    frozen = launch_log.size();
    cycles(200);
    if (launch_log.size() != frozen) error("a launch went out with no launch credit");
    foreach (clusters[c]) clusters[c].hold_credit = 0;
    wait_quiet(100, 6000);

    // disabled clusters and cluster limits
    hold_dones(1);
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 4'b1010));
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 1, 2));
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 3, 3));
    wait_writes(1000);
    for (int i = 8; i < 16; i++) send(enqueue_word(nodes[i], 64));
    cycles(300);
    for (int t = 0; t < 6; t++) begin
      clusters[1].done_allowance += 1;
      clusters[3].done_allowance += 1;
      cycles(50);
    end
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 3, 0));
    wait_writes(1000);
    for (int t = 0; t < 4; t++) begin
      clusters[1].done_allowance += 1;
      clusters[3].done_allowance += 1;
      cycles(50);
    end
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 0));
    wait_writes(1000);
    hold_dones(0);
    cycles(100);
    frozen = launch_log.size();
    cycles(200);
    if (launch_log.size() != frozen) error("a launch went out with every cluster disabled");
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 4'hf));
    for (int c = 0; c < 4; c++) send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + c, 256));
    wait_quiet(100, 6000);

    // the last cluster launched to is the last candidate, so one enabled cluster takes every launch
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 4'b0100));
    wait_writes(1000);
    frozen = launch_log.size();
    for (int i = 0; i < 4; i++) send(enqueue_word(nodes[i], 2));
    wait_launches(frozen + 4, 400);
    for (int i = frozen; i < launch_log.size(); i++) begin
      if (launch_log[i].cluster != 2) error($sformatf("a launch went to cluster %0d with only cluster 2 enabled",
                                                      launch_log[i].cluster));
    end
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 4'hf));
    wait_quiet(100, 6000);

    // a batch never crosses the wrap of the queue
    wrap_base = random_base();
    wrap_stride = random.range(1, 65535);
    send(register_write_word(2, BATCH_LIMIT, 4));
    configure(wrap, 1, wrap_base, wrap_stride, 65534);
    wait_writes(1000);
    frozen = launch_log.size();
    send(enqueue_word(wrap, 4));
    wait_launch_of(wrap, frozen, 400, index);
    if (launch_log[index].head != 65534 || launch_log[index].count != 2
        || launch_log[index].address != ((wrap_base + 65534 * longint'(wrap_stride)) & 48'hffff_ffff_ffff)) begin
      error($sformatf("first batch at the wrap: head %0d, count %0d, address 0x%0h", launch_log[index].head,
                      launch_log[index].count, launch_log[index].address));
    end
    wait_launch_of(wrap, index + 1, 400, index);
    if (launch_log[index].head != 0 || launch_log[index].count != 2 || launch_log[index].address != wrap_base) begin
      error($sformatf("second batch at the wrap: head %0d, count %0d, address 0x%0h", launch_log[index].head,
                      launch_log[index].count, launch_log[index].address));
    end

    // fill saturates at 65535, and one batch can take all of it
    begin
      int full = node_id(0, 12'h6d1);
      send(register_write_word(TARGET_TOP, 0, 4'b1110));
      send(register_write_word(0, BATCH_LIMIT, 65535));
      configure_random(full, 0, 0);
      send(enqueue_word(full, 65000));
      send(enqueue_word(full, 1000));
      wait_settled(2000);
      frozen = launch_log.size();
      send(register_write_word(TARGET_TOP, 0, 4'hf));
      wait_launch_of(full, frozen, 400, index);
      if (launch_log[index].count != 65535) error($sformatf("%0d records launched from a full queue",
                                                            launch_log[index].count));
      send(register_write_word(0, BATCH_LIMIT, 16));
      wait_quiet(100, 2000);
    end

    // a batch limit of 0 acts as 1
    send(register_write_word(2, BATCH_LIMIT, 0));
    wait_writes(1000);
    frozen = launch_log.size();
    send(enqueue_word(wrap, 3));
    for (int i = 0; i < 3; i++) begin
      wait_launch_of(wrap, frozen, 400, index);
      if (launch_log[index].count != 1) error($sformatf("%0d records launched with the batch limit at 0",
                                                        launch_log[index].count));
      frozen = index + 1;
    end
    drain(6000);
  endtask

  // pressure that crosses level 1 at a fixed period
  int toggle_period = 0;
  longint toggle_origin = 0;

  always @(negedge clk) begin
    if (toggle_period > 0 && now > toggle_origin && (now - toggle_origin) % toggle_period == 0) begin
      pressure = (pressure == 16'h4000) ? 16'h3fff : 16'h4000;
    end
  end

  function automatic int bank_launches(int bank, int node, int from);
    int total = 0;
    for (int i = from; i < launch_log.size(); i++) begin
      if (launch_log[i].node / NODES_PER_BANK == bank && launch_log[i].node != node) total++;
    end
    return total;
  endfunction

  // refresh sweep under a pressure that keeps changing
  task automatic test_sweep();
    int leaf = node_id(0, 2047);
    int producer = node_id(0, 12'h0a3);
    int first;
    int index;
    longint written;
    longint bound;
    longint enabled;
    watchdog = 40000;
    set_clusters(8, 1, 2, 10, 20, 0, 0);
    start_block();

    // Depth shift 0 gives the leaf keys 202 and 402 at levels 0 and 1, below the producer's 1002
    // and 1003. Depth shift 3 gives it 1602 and 3202, above the producer's 1009 and 1017.
    send(register_write_word(TARGET_TOP, 0, 4'b1110));
    send(register_write_word(0, DEPTH_SHIFT, 0));
    send(register_write_word(0, FILL_CAP, 1000));
    send(register_write_word(0, PRODUCER_LIMIT, 16));
    configure_random(leaf, 200, 0);
    configure_random(producer, 1, 0);
    send(enqueue_word(leaf, 1));
    send(enqueue_word(producer, 60000));
    wait_settled(2000);
    pressure = 16'h3fff;
    toggle_origin = now;
    toggle_period = 1000;
    cycles(1300);

    // Idle bank. The write reaches the bank within 18 cycles of being taken and raises a request
    // there, and the sweep then rebuilds every key within the 4,200 cycles that a pressure change
    // is given, although four more changes arrive in that time.
    send(register_write_word(0, DEPTH_SHIFT, 3));
    wait_commands(100);
    written = last_taken_time;
    cycles(int'(written + 20 + 4200 - now));
    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_launches(first + 1, 200);
    enabled = launch_log[first].time_seen;
    if (launch_log[first].node != leaf) begin
      error($sformatf("idle bank: node %0d launched first, %0d cycles after the depth shift write, ahead of the leaf",
                      launch_log[first].node, enabled - written));
    end

    // The producer now relaunches every 13 cycles. The leaf gets records at depth shift 0, so its
    // key is below the producer's whichever level a refresh finds.
    send(register_write_word(0, DEPTH_SHIFT, 0));
    wait_writes(400);
    cycles(200);
    first = launch_log.size();
    send(enqueue_word(leaf, 1));
    cycles(1500);
    if (find_launch(leaf, first) >= 0) give_up("the leaf launched ahead of the producer at depth shift 0");
    if (bank_launches(0, leaf, first) < 100) error("the producer did not keep launching");

    // Busy bank. A refresh only takes a slot that no other event wants. Each done takes one slot of
    // two cycles, and each pick its own slot and the cycle kept free before it, so four. Dones are at
    // most the picks plus the 16 launches that the producer limit leaves in flight. The leaf must
    // launch within the idle bound plus these slots, and 40 cycles from its new key to its launch.
    first = launch_log.size();
    send(register_write_word(0, DEPTH_SHIFT, 3));
    wait_commands(100);
    written = last_taken_time;
    index = -1;
    while (index < 0) begin
      int picks = bank_launches(0, leaf, first);
      bound = written + 20 + 4200 + 4 * picks + 2 * (picks + 16) + 40;
      if (now > bound) begin
        give_up($sformatf("busy bank: the leaf did not launch within %0d cycles of the depth shift write (%0d picks)",
                          bound - written, picks));
      end
      cycles(1);
      index = find_launch(leaf, first);
    end
    $display("busy bank: the leaf launched %0d cycles after the depth shift write, bound %0d cycles",
             launch_log[index].time_seen - written, bound - written);
    $display("FIGURE sweep_leaf_cycles %0d", launch_log[index].time_seen - written);

    toggle_period = 0;
    send(node_write_word(producer, FIELD_FILL, 0));
    drain(4000);
  endtask

  // returned launches
  task automatic launch_on(int cluster, int node, output int index);
    int from = launch_log.size();
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 1 << cluster));
    wait_writes(400);
    send(enqueue_word(node, 1));
    wait_launch_of(node, from, 400, index);
    if (launch_log[index].cluster != cluster) begin
      give_up($sformatf("a launch went to cluster %0d with only cluster %0d enabled", launch_log[index].cluster,
                        cluster));
    end
  endtask

  task automatic give_back(int index);
    if (!clusters[launch_log[index].cluster].return_held(launch_log[index].tag, now)) begin
      give_up($sformatf("cluster %0d holds no launch of tag %0d to return", launch_log[index].cluster,
                        launch_log[index].tag));
    end
  endtask

  task automatic wait_resend(int tag, int from, int limit, output int index);
    longint start = now;
    while (!resent_index.exists(tag) || resent_index[tag] < from) begin
      @(negedge clk);
      if (now - start > limit) give_up($sformatf("the returned launch of tag %0d was not sent again", tag));
    end
    index = resent_index[tag];
  endtask

  function automatic int next_enabled(int after, int mask);
    for (int step_count = 1; step_count <= CLUSTER_COUNT; step_count++) begin
      int c = (after + step_count) % CLUSTER_COUNT;
      if (mask[c]) return c;
    end
    return -1;
  endfunction

  function automatic bit same_launch(int a, int b);
    return launch_log[a].node == launch_log[b].node && launch_log[a].tag == launch_log[b].tag
        && launch_log[a].depth == launch_log[b].depth && launch_log[a].head == launch_log[b].head
        && launch_log[a].stride == launch_log[b].stride && launch_log[a].count == launch_log[b].count
        && launch_log[a].address == launch_log[b].address;
  endfunction

  task automatic expect_credit(int cluster, longint credits_seen, int limit, string what);
    longint start = now;
    while (clusters[cluster].credits_received == credits_seen) begin
      @(negedge clk);
      if (now - start > limit) begin
        error($sformatf("cluster %0d got no completion credit back for %s within %0d cycles", cluster, what, limit));
        return;
      end
    end
  endtask

  task automatic set_enable(int mask);
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, mask));
    wait_writes(400);
  endtask

  task automatic test_return();
    int nodes[8];
    int held[4];
    int index;
    int resent;
    int from;
    int tag;
    int longest = 0;
    longint credits_seen;
    longint enabled;
    longint quiet_latency;
    watchdog = 60000;
    set_clusters(8, 1, 2, 10, 20, 0, 1);
    start_block();
    resent_index.delete();
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 255));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 1));
    foreach (nodes[i]) begin
      nodes[i] = node_id(i % 4, 12'h0c0 + 12'h101 * i);
      configure_random(nodes[i], i % 3, 0);
    end
    wait_settled(2000);

    // The packet goes out again unchanged, on the next enabled cluster after the one that returned
    // it, which takes it again only when it is the only one. The block is quiet, so the packet is on
    // its port 5 cycles after the return.
    for (int r = 0; r < CLUSTER_COUNT; r++) begin
      for (int m = 0; m < 4; m++) begin
        int mask;
        int expected;
        case (m)
          0: mask = 4'hf;
          1: mask = 4'hf & ~(1 << ((r + 1) % 4));
          2: mask = (1 << r) | (1 << ((r + 3) % 4));
          default: mask = 1 << r;
        endcase
        launch_on(r, nodes[(2 * r + m) % 8], index);
        set_enable(mask);
        cycles(10);
        tag = launch_log[index].tag;
        from = launch_log.size();
        give_back(index);
        wait_resend(tag, from, 100, resent);
        expected = next_enabled(r, mask);
        if (resent != from) error($sformatf("a launch went out ahead of the returned launch of tag %0d", tag));
        if (launch_log[resent].cluster != expected) begin
          error($sformatf("tag %0d returned by cluster %0d with clusters %b enabled went to cluster %0d, not %0d",
                          tag, r, mask[3:0], launch_log[resent].cluster, expected));
        end
        if (!same_launch(index, resent)) error($sformatf("tag %0d went out again with other fields", tag));
        if (launch_log[resent].time_seen - completion_sent_time[r] > longest) begin
          longest = int'(launch_log[resent].time_seen - completion_sent_time[r]);
        end
        if (launch_log[resent].time_seen - completion_sent_time[r] != 5) begin
          error($sformatf("tag %0d returned by cluster %0d went out %0d cycles after its return, not 5", tag, r,
                          launch_log[resent].time_seen - completion_sent_time[r]));
        end
        release_done(tag);
        cycles(20);
      end
    end
    $display("returned launch sent again at most %0d cycles after the return", longest);

    // one launch held on each cluster
    set_enable(4'hf);
    from = launch_log.size();
    for (int i = 0; i < 4; i++) send(enqueue_word(nodes[i], 1));
    wait_launches(from + 4, 400);
    held = '{-1, -1, -1, -1};
    for (int i = from; i < from + 4; i++) held[launch_log[i].cluster] = i;
    foreach (held[c]) if (held[c] < 0) give_up("four launches did not go to four clusters");

    // Every cluster disabled, with new launches queued. The return waits, a second return is taken
    // and parked with a done and an output behind it, and the other queues are served, a done of the
    // waiting tag among them.
    set_enable(0);
    from = launch_log.size();
    for (int i = 4; i < 8; i++) send(enqueue_word(nodes[i], 1));
    cycles(60);
    credits_seen = clusters[0].credits_received;
    give_back(held[0]);
    expect_credit(0, credits_seen, 30, "a return while every cluster was disabled");
    credits_seen = clusters[1].credits_received;
    give_back(held[1]);
    cycles(2);
    clusters[1].inject(done_completion_word(TAG_COUNT - 1), now);
    clusters[1].inject_output(nodes[6], 3, order, now);
    cycles(40);
    if (clusters[1].credits_received != credits_seen + 3) begin
      error($sformatf("%0d of 3 completion credits came back for a second return, a done and an output while a returned launch waited",
                      clusters[1].credits_received - credits_seen));
    end
    credits_seen = clusters[2].credits_received;
    release_done(launch_log[held[2]].tag);
    expect_credit(2, credits_seen, 30, "a done while a returned launch waited");
    credits_seen = clusters[3].credits_received;
    clusters[3].inject_output(nodes[7], 2, order, now);
    expect_credit(3, credits_seen, 30, "an output completion while a returned launch waited");
    credits_seen = clusters[2].credits_received;
    clusters[2].inject(done_completion_word(launch_log[held[0]].tag), now);
    expect_credit(2, credits_seen, 30, "a done of the waiting tag");
    cycles(100);
    if (launch_log.size() != from) error("a launch went out with every cluster disabled");

    // One cluster enabled: both returned launches go ahead of the new ones. The parked one waits
    // for the search of the in-flight table.
    set_enable(4'b0100);
    enabled = last_taken_time;
    wait_launches(from + 1, 200);
    quiet_latency = launch_log[from].time_seen - enabled;
    if (!model.last_launch_resent && launch_log[from].tag != launch_log[held[0]].tag) begin
      error($sformatf("node %0d launched ahead of the waiting returned launch", launch_log[from].node));
    end else if (!same_launch(from, held[0]) || launch_log[from].cluster != 2) begin
      error($sformatf("the waiting returned launch went out as node %0d tag %0d on cluster %0d", launch_log[from].node,
                      launch_log[from].tag, launch_log[from].cluster));
    end
    wait_resend(launch_log[held[1]].tag, from, 1000, resent);
    if (launch_log[resent].time_seen - launch_log[from].time_seen > 775) begin
      error($sformatf("the parked returned launch went out %0d cycles after the first, 770 allowed for the search",
                      launch_log[resent].time_seen - launch_log[from].time_seen));
    end
    wait_launches(from + 10, 400);
    set_enable(4'hf);
    hold_dones(0);
    wait_quiet(100, 4000);
    hold_dones(1);

    // returns of a freed tag and of a tag never used are dropped
    begin
      int freed = launch_log[held[3]].tag;
      int unused = -1;
      longint credits[4];
      for (int t = 0; t < TAG_COUNT && unused < 0; t++) if (!model.tag_ever_used[t]) unused = t;
      foreach (clusters[c]) credits[c] = clusters[c].credits_received;
      from = launch_log.size();
      clusters[1].inject(return_completion_word(freed), now);
      clusters[2].inject(return_completion_word(unused), now);
      expect_credit(1, credits[1], 30, "a return of a free tag");
      expect_credit(2, credits[2], 30, "a return of a tag never used");
      cycles(100);
      if (launch_log.size() != from) error("a return of a free tag started a launch");
    end

    // A return and a done of another tag in one cycle, each of a node at its producer limit. The
    // done lets its node launch again, and the returned node stays at its limit.
    send(register_write_word(3, PRODUCER_LIMIT, 1));
    begin
      int pair[2];
      int launched[2];
      pair[0] = node_id(3, 12'h2d5);
      pair[1] = node_id(3, 12'h5a9);
      foreach (pair[i]) configure_random(pair[i], 1 + i, 0);
      wait_settled(1000);
      for (int round = 0; round < 2; round++) begin
        int back = pair[round];
        int other = pair[1 - round];
        int back_cluster;
        int done_cluster;
        from = launch_log.size();
        foreach (pair[i]) send(enqueue_word(pair[i], 2));
        foreach (pair[i]) wait_launch_of(pair[i], from, 400, launched[i]);
        back_cluster = launch_log[launched[round]].cluster;
        done_cluster = launch_log[launched[1 - round]].cluster;
        if (back_cluster == done_cluster) give_up("both nodes launched to one cluster");
        cycles(60);
        from = launch_log.size();
        give_back(launched[round]);
        release_done(launch_log[launched[1 - round]].tag);
        cycles(2);
        if (completion_sent_time[back_cluster] != completion_sent_time[done_cluster]) begin
          error("the return and the done were not sent together");
        end
        // the done may read the table first, which costs the return one cycle
        wait_resend(launch_log[launched[round]].tag, from, 40, resent);
        if (launch_log[resent].time_seen - completion_sent_time[back_cluster] > 6) begin
          error($sformatf("a return sent with a done went out again %0d cycles later, 6 allowed",
                          launch_log[resent].time_seen - completion_sent_time[back_cluster]));
        end
        wait_launch_of(other, from, 200, index);
        cycles(150);
        for (int i = from; i < launch_log.size(); i++) begin
          if (launch_log[i].node == back && i != resent) error($sformatf("node %0d launched after its return", back));
        end
        hold_dones(0);
        wait_quiet(100, 2000);
        hold_dones(1);
      end

      // A done of the returned tag from another cluster, one cycle behind the return, finds the
      // launch waiting in dispatch and is dropped, so the node stays at its limit.
      from = launch_log.size();
      send(enqueue_word(pair[0], 2));
      wait_launch_of(pair[0], from, 400, launched[0]);
      cycles(60);
      tag = launch_log[launched[0]].tag;
      from = launch_log.size();
      give_back(launched[0]);
      cycles(1);
      clusters[(launch_log[launched[0]].cluster + 1) % CLUSTER_COUNT].inject(done_completion_word(tag), now);
      wait_resend(tag, from, 40, resent);
      cycles(150);
      for (int i = from; i < launch_log.size(); i++) begin
        if (launch_log[i].node == pair[0] && i != resent) error("a done of a returned tag let its node launch again");
      end
      hold_dones(0);
      wait_quiet(100, 2000);
      hold_dones(1);
    end
    send(register_write_word(3, PRODUCER_LIMIT, 255));

    // Dones from the other three clusters right behind a return are not queued ahead of it, so
    // the packet still goes out 5 cycles after the return.
    from = launch_log.size();
    for (int i = 0; i < 8; i++) send(enqueue_word(nodes[i], 2));
    wait_launches(from + 16, 400);
    cycles(60);
    index = from + 4;
    tag = launch_log[index].tag;
    from = launch_log.size();
    give_back(index);
    cycles(1);
    foreach (clusters[c]) if (c != launch_log[index].cluster) clusters[c].done_allowance = 4;
    wait_resend(tag, from, 40, resent);
    if (launch_log[resent].time_seen - completion_sent_time[launch_log[index].cluster] != 5) begin
      error($sformatf("a return with dones behind it went out %0d cycles after the return, not 5",
                      launch_log[resent].time_seen - completion_sent_time[launch_log[index].cluster]));
    end
    hold_dones(0);
    wait_quiet(100, 2000);
    hold_dones(1);

    // In-flight counts at the cluster limits: the returning cluster's count falls and the new
    // cluster's rises. Clusters 0 and 3 hold launches whose dones follow each return, and must not
    // hold up the re-send.
    set_enable(4'b1001);
    from = launch_log.size();
    for (int i = 4; i < 8; i++) send(enqueue_word(nodes[i], 2));
    wait_launches(from + 8, 400);
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 1, 2));
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 2, 1));
    set_enable(4'b0110);
    from = launch_log.size();
    for (int i = 0; i < 3; i++) send(enqueue_word(nodes[i], 1));
    wait_launches(from + 3, 400);
    send(enqueue_word(nodes[3], 1));
    cycles(100);
    if (launch_log.size() != from + 3) error("a launch went out with both enabled clusters at their limits");
    for (int c = 1; c <= 2; c++) begin
      int held_index = -1;
      for (int i = from; i < from + 3; i++) if (launch_log[i].cluster == c) held_index = i;
      if (held_index < 0) give_up($sformatf("cluster %0d took none of three launches", c));
      tag = launch_log[held_index].tag;
      give_back(held_index);
      cycles(1);
      clusters[0].done_allowance += 2;
      clusters[3].done_allowance += 2;
      wait_resend(tag, from, 40, resent);
      if (launch_log[resent].time_seen - completion_sent_time[c] != 6) begin
        error($sformatf("tag %0d returned by cluster %0d at its limit went out %0d cycles after its return, not 6", tag,
                        c, launch_log[resent].time_seen - completion_sent_time[c]));
      end
      if (launch_log[resent].cluster != c) begin
        error($sformatf("tag %0d returned by cluster %0d at its limit went to cluster %0d", tag, c,
                        launch_log[resent].cluster));
      end
      cycles(100);
      if (find_launch(nodes[3], from) >= 0) error($sformatf("a launch went out after cluster %0d took its return", c));
    end
    release_done(tag);
    wait_launch_of(nodes[3], from, 100, index);
    if (launch_log[index].cluster != 2) error($sformatf("the launch after a done of cluster 2 went to cluster %0d",
                                                        launch_log[index].cluster));
    for (int c = 0; c < CLUSTER_COUNT; c++) send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + c, 256));
    set_enable(4'hf);
    hold_dones(0);
    wait_quiet(100, 4000);
    hold_dones(1);

    // A return waits with every cluster disabled while the other clusters send a stream of dones.
    // Once a cluster is enabled the launch must go out as soon as it does on a quiet block.
    from = launch_log.size();
    for (int i = 0; i < 8; i++) send(enqueue_word(nodes[i], 10));
    wait_launches(from + 80, 2000);
    cycles(60);
    index = -1;
    for (int i = from; i < launch_log.size() && index < 0; i++) if (launch_log[i].cluster == 0) index = i;
    tag = launch_log[index].tag;
    set_enable(0);
    from = launch_log.size();
    give_back(index);
    cycles(40);
    for (int c = 1; c < CLUSTER_COUNT; c++) clusters[c].done_allowance = 100;
    cycles(20);
    set_enable(4'hf);
    enabled = last_taken_time;
    wait_resend(tag, from, 200, resent);
    $display("returned launch sent again %0d cycles after the enable was taken, %0d on a quiet block",
             launch_log[resent].time_seen - enabled, quiet_latency);
    if (launch_log[resent].time_seen - enabled > quiet_latency + 4) begin
      error($sformatf("a stream of dones held up a waiting returned launch for %0d cycles after the enable, %0d quiet",
                      launch_log[resent].time_seen - enabled, quiet_latency));
    end
    hold_dones(0);
    wait_quiet(100, 4000);
    hold_dones(1);

    // With every tag in flight a return frees none, so its re-send is the only launch.
    begin
      int frozen;
      for (int i = 0; i < 8; i++) send(enqueue_word(nodes[i], 40));
      while (model.tags_in_flight < TAG_COUNT) begin
        cycles(1);
        if (now > watchdog - 20000) give_up($sformatf("only %0d launches in flight", model.tags_in_flight));
      end
      cycles(50);
      frozen = launch_log.size();
      tag = launch_log[frozen - 1].tag;
      give_back(frozen - 1);
      cycles(100);
      if (launch_log.size() != frozen + 1 || !resent_index.exists(tag) || resent_index[tag] != frozen) begin
        error($sformatf("%0d launches after a return with every tag in flight, one re-send expected",
                        launch_log.size() - frozen));
      end
      hold_dones(0);
      wait_quiet(100, 8000);
    end

    // traffic with returns from every cluster
    begin
      int roots[$];
      int graph_list[$];
      set_clusters(6, 1, 4, 30, 90, 1, 0);
      foreach (clusters[c]) clusters[c].return_percent = 15;
      send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 4));
      send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 16));
      build_graph(4, 3, roots, graph_list);
      wait_settled(4000);
      for (int t = 0; t < 3000; t++) begin
        @(negedge clk);
        feed(roots, graph_list, 300, 0);
      end
      foreach (clusters[c]) clusters[c].return_percent = 0;
      drain(20000);
    end

    $display("returns %0d, re-sends %0d", model.returns_seen, model.resends);
    $display("FIGURE return_resend_cycles %0d", longest);
  endtask

  // The outcome of a second return of the launch at index, as the ports show it. The launch waits
  // through the cycle before its re-sent packet is on a port, and a second return taken by then is
  // dropped. One taken later returns the launch from the cluster that it was sent to, which then
  // neither holds nor completes it. Place tells where the second return was taken: -1 before the
  // cycle in which the launch was sent, 0 in it and 1 after it.
  task automatic check_second_return(string name, int index, int from, longint resends, longint held_resends,
                                     longint first_sent, longint second_sent, int mask, bit timed, int probes[4],
                                     ref int again_count, output int place);
    int tag = launch_log[index].tag;
    int holder = launch_log[index].cluster;
    int probe_from;
    int launches[$];
    longint sent_again;
    bit again;

    for (int i = from; i < launch_log.size(); i++) if (launch_log[i].tag == tag) launches.push_back(i);
    if (launches.size() == 0) give_up($sformatf("%s: tag %0d was not sent again", name, tag));
    sent_again = launch_log[launches[0]].time_seen;
    place = (second_sent + 2 > sent_again) ? 1 : (second_sent + 2 == sent_again) ? 0 : -1;
    again = second_sent >= first_sent + 4 && second_sent + 1 >= sent_again;
    if (launches.size() != 1 + again) begin
      error($sformatf("%s: tag %0d went out %0d times after the first return, %0d expected", name, tag,
                      launches.size(), 1 + again));
    end
    if (model.resends - resends != 1 + again) begin
      error($sformatf("%s: the model sent tag %0d again %0d times, %0d expected", name, tag, model.resends - resends,
                      1 + again));
    end

    // The next cluster in turn, 5 cycles after the return, or 6 when it is the returning cluster,
    // which qualifies only because its count fell. A second return taken in the first cycle of the
    // wait holds the 6-cycle re-send for one more cycle.
    foreach (launches[i]) begin
      longint returned_at = (i == 0) ? first_sent : second_sent;
      int expected = next_enabled(holder, mask);
      int latency = (expected == holder) ? 6 : 5;
      if (expected == holder && i == 0) latency += int'(model.held_resends - held_resends);
      if (!same_launch(index, launches[i])) error($sformatf("%s: tag %0d went out again with other fields", name, tag));
      if (launch_log[launches[i]].cluster != expected) begin
        error($sformatf("%s: tag %0d went to cluster %0d, not %0d", name, tag, launch_log[launches[i]].cluster, expected));
      end
      if ((i > 0 || timed) && launch_log[launches[i]].time_seen - returned_at != latency) begin
        error($sformatf("%s: tag %0d went out %0d cycles after its return, not %0d", name, tag,
                        launch_log[launches[i]].time_seen - returned_at, latency));
      end
      holder = launch_log[launches[i]].cluster;
    end
    again_count += launches.size() - 1;

    // every completion has its credit back
    foreach (clusters[c]) begin
      if (clusters[c].credits_received != COMPLETION_QUEUE_DEPTH + clusters[c].completions_sent) begin
        error($sformatf("%s: cluster %0d sent %0d completions and received %0d credits", name, c,
                        clusters[c].completions_sent, clusters[c].credits_received));
      end
    end

    // At a limit of one launch in flight only the cluster that holds the tag is full, so three of
    // four new launches go out, to the other three clusters.
    if (mask != 4'hf) set_enable(4'hf);
    probe_from = launch_log.size();
    foreach (probes[i]) send(enqueue_word(probes[i], 1));
    cycles(100);
    if (launch_log.size() - probe_from != 3) begin
      error($sformatf("%s: %0d of four launches went out at a limit of one in flight, 3 expected", name,
                      launch_log.size() - probe_from));
    end
    for (int i = probe_from; i < launch_log.size(); i++) begin
      if (launch_log[i].cluster == holder) error($sformatf("%s: a launch went to cluster %0d, which holds tag %0d", name,
                                                           holder, tag));
    end
    hold_dones(0);
    wait_quiet(100, 2000);
    hold_dones(1);
  endtask

  // port cycle of a logged completion, after skip earlier ones alike
  function automatic longint logged_completion(int from, int kind, int tag, int cluster, int skip);
    for (int i = from; i < completion_log.size(); i++) begin
      if (completion_log[i].word[63:62] == 2'(kind) && completion_log[i].word[7:0] == 8'(tag)
          && completion_log[i].cluster == cluster) begin
        if (skip == 0) return completion_log[i].time_seen;
        skip--;
      end
    end
    return -1;
  endfunction

  // A second return offset cycles after the first on a completion port, with the clusters of mask
  // enabled, so the launch is sent again as soon as its return has been read.
  task automatic second_return(int node, int first, int source, int offset, int mask, int probes[4],
                               ref int again_count);
    int index;
    int from;
    int logged;
    int place;
    longint resends;
    longint held_resends;
    longint first_sent;
    longint second_sent;
    string name = $sformatf("a second return from cluster %0d, %0d cycles after the first from cluster %0d,",
                            source, offset, first);

    launch_on(first, node, index);
    if (mask != 1 << first) set_enable(mask);
    cycles(20);
    from = launch_log.size();
    logged = completion_log.size();
    resends = model.resends;
    held_resends = model.held_resends;
    give_back(index);
    clusters[source].inject(return_completion_word(launch_log[index].tag), now + 1 + offset);
    cycles(offset + 40);
    first_sent = logged_completion(logged, KIND_RETURN, launch_log[index].tag, first, 0);
    second_sent = logged_completion(logged, KIND_RETURN, launch_log[index].tag, source, source == first);
    if (first_sent < 0 || second_sent - first_sent != offset) give_up($sformatf("%s was not placed", name));
    check_second_return(name, index, from, resends, held_resends, first_sent, second_sent, mask, 1, probes, again_count,
                        place);
  endtask

  // The launch waits with no cluster that qualifies until the done of a launch on cluster next
  // frees next's only place. The second return is on a completion port offset cycles after the done.
  task automatic late_second_return(int node, int blocker, int first, int next, int source, int offset, int probes[4],
                                    ref int again_count, ref int places[3]);
    int index;
    int blocked;
    int from;
    int logged;
    int place;
    longint resends;
    longint held_resends;
    longint first_sent;
    longint done_sent;
    longint second_sent;
    string name = $sformatf("a second return from cluster %0d, %0d cycles after a done that lets cluster %0d qualify,",
                            source, offset, next);

    launch_on(first, node, index);
    launch_on(next, blocker, blocked);
    cycles(20);
    from = launch_log.size();
    logged = completion_log.size();
    resends = model.resends;
    held_resends = model.held_resends;
    give_back(index);
    cycles(30);
    if (launch_log.size() != from) error($sformatf("%s: a launch went out with no cluster that qualified", name));
    release_done(launch_log[blocked].tag);
    clusters[source].inject(return_completion_word(launch_log[index].tag), now + 1 + offset);
    cycles(offset + 40);
    first_sent = logged_completion(logged, KIND_RETURN, launch_log[index].tag, first, 0);
    done_sent = logged_completion(logged, KIND_DONE, launch_log[blocked].tag, next, 0);
    second_sent = logged_completion(logged, KIND_RETURN, launch_log[index].tag, source, source == first);
    if (first_sent < 0 || done_sent < 0 || second_sent - done_sent != offset) give_up($sformatf("%s was not placed", name));
    check_second_return(name, index, from, resends, held_resends, first_sent, second_sent, 1 << next, 0, probes,
                        again_count, place);
    places[place + 1]++;
  endtask

  task automatic test_waiting();
    int node = node_id(2, 12'h3e5);
    int index;
    int resent;
    int from;
    int tag;
    longint credits_seen;
    watchdog = 10000;
    set_clusters(8, 1, 2, 10, 20, 0, 1);
    start_block();
    resent_index.delete();
    configure_random(node, 1, 0);
    wait_settled(1000);

    // A return of the waiting tag from another cluster is dropped and takes its credit back while
    // the launch waits, so the launch goes out once and only its own done follows.
    set_enable(4'hf);
    from = launch_log.size();
    send(enqueue_word(node, 1));
    wait_launch_of(node, from, 400, index);
    set_enable(0);
    tag = launch_log[index].tag;
    from = launch_log.size();
    give_back(index);
    cycles(40);
    begin
      int other = (launch_log[index].cluster + 2) % CLUSTER_COUNT;
      credits_seen = clusters[other].credits_received;
      clusters[other].inject(return_completion_word(tag), now);
      expect_credit(other, credits_seen, 30, "a return of the waiting tag");
    end
    set_enable(4'hf);
    wait_resend(tag, from, 100, resent);
    cycles(100);
    if (launch_log.size() != from + 1) error($sformatf("%0d launches after a return of the waiting tag, one expected",
                                                       launch_log.size() - from));
    drain(4000);

    // Second returns around the re-send, from every cluster, at a limit of one launch in flight.
    // With every cluster enabled the re-sent packet is on a port 5 cycles after the first return.
    // With only the returning cluster enabled, which qualifies once its count has fallen, it is 6,
    // or 7 when the second return is taken in the first cycle of the wait (offsets up to 3).
    begin
      int probes[4];
      int blocker = node_id(3, 12'h6c1);
      int places[3] = '{0, 0, 0};
      int cases = 0;
      int again_count = 0;
      watchdog = now + 40000;
      foreach (probes[i]) begin
        probes[i] = node_id(i, 12'h1a7 + 12'h0b3 * i);
        configure_random(probes[i], 2, 0);
      end
      configure_random(blocker, 3, 0);
      for (int c = 0; c < CLUSTER_COUNT; c++) send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + c, 1));
      wait_settled(1000);
      hold_dones(1);
      for (int offset = 0; offset <= 5; offset++) begin
        for (int step_count = 0; step_count < CLUSTER_COUNT; step_count++) begin
          int first = cases % CLUSTER_COUNT;
          int source = (first + step_count) % CLUSTER_COUNT;
          if (source != first || offset > 0) begin
            second_return(node, first, source, offset, 4'hf, probes, again_count);
            cases++;
          end
        end
      end
      for (int offset = 0; offset <= 6; offset++) begin
        for (int step_count = 0; step_count < CLUSTER_COUNT; step_count += 2) begin
          int first = cases % CLUSTER_COUNT;
          if (step_count != 0 || offset > 0) begin
            second_return(node, first, (first + step_count) % CLUSTER_COUNT, offset, 1 << first, probes, again_count);
            cases++;
          end
        end
      end

      // The Interface gives no time from a done to the re-send, so the second returns sweep across
      // it, and some must be taken before, in and after the cycle in which the launch is sent.
      for (int offset = 1; offset <= 9; offset++) begin
        int first = cases % CLUSTER_COUNT;
        int next = (first + 1) % CLUSTER_COUNT;
        int source = (offset % 3 == 0) ? first : (offset % 3 == 1) ? next : (first + 2) % CLUSTER_COUNT;
        late_second_return(node, blocker, first, next, source, offset, probes, again_count, places);
        cases++;
      end
      if (places[0] == 0 || places[1] == 0 || places[2] == 0) begin
        error($sformatf("second returns after a done were taken %0d times before, %0d times in and %0d times after the cycle of the re-send",
                        places[0], places[1], places[2]));
      end
      $display("second returns: %0d placed, %0d sent the launch on again", cases, again_count);
      for (int c = 0; c < CLUSTER_COUNT; c++) send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + c, 256));
      set_enable(4'hf);
      drain(4000);
    end
  endtask

  // parked returns
  longint park_gap = 0;

  // the held launch at index goes back on its cluster's completion port in cycle at
  task automatic schedule_return(int index, longint at);
    if (!clusters[launch_log[index].cluster].return_held(launch_log[index].tag, at - 1)) begin
      give_up($sformatf("cluster %0d holds no launch of tag %0d to return", launch_log[index].cluster,
                        launch_log[index].tag));
    end
  endtask

  task automatic schedule_done(int tag, longint at);
    foreach (clusters[c]) begin
      foreach (clusters[c].waiting[j]) begin
        if (clusters[c].waiting[j].is_done && clusters[c].waiting[j].word[7:0] == 8'(tag)) begin
          pending_completion entry = clusters[c].waiting[j];
          clusters[c].waiting.delete(j);
          entry.ready_time = at - 1;
          clusters[c].waiting.push_front(entry);
          clusters[c].done_allowance++;
          return;
        end
      end
    end
    give_up($sformatf("no cluster holds the done of tag %0d", tag));
  endtask

  function automatic string tag_list(int tags[$]);
    string text = "";
    foreach (tags[i]) text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", tags[i])};
    return text;
  endfunction

  function automatic bit resent_since(int tag, int from);
    return resent_index.exists(tag) && resent_index[tag] >= from;
  endfunction

  function automatic string credits_owed();
    string text = "";
    foreach (clusters[c]) begin
      longint owed = COMPLETION_QUEUE_DEPTH + clusters[c].completions_sent - clusters[c].credits_received;
      if (owed == 1) text = {text, $sformatf(", cluster %0d has 1 completion without a credit", c)};
      else if (owed > 1) text = {text, $sformatf(", cluster %0d has %0d completions without a credit", c, owed)};
    end
    return text;
  endfunction

  // Waits until needed of the tags have gone out again since launch index from. A stretch of 3,000
  // cycles without any launch while one is still to go is a hang.
  task automatic await_resends(string name, int tags[$], int needed, int from, output bit hung);
    longint start = now;
    hung = 0;
    forever begin
      int missing[$];
      foreach (tags[i]) if (!resent_since(tags[i], from)) missing.push_back(tags[i]);
      if (tags.size() - missing.size() >= needed) return;
      if (now - ((last_launch_time > start) ? last_launch_time : start) >= 3000) begin
        error($sformatf("%s: hang, no launch went out for 3000 cycles while returned tags %s were still to go%s", name,
                        tag_list(missing), credits_owed()));
        hung = 1;
        return;
      end
      @(negedge clk);
    end
  endtask

  // each tag out exactly once since from, on a cluster of mask
  task automatic check_resent_once(string name, int tags[$], int from, int mask);
    foreach (tags[i]) begin
      int seen = 0;
      for (int j = from; j < launch_log.size(); j++) begin
        if (launch_log[j].tag == tags[i]) begin
          seen++;
          if (!mask[launch_log[j].cluster]) begin
            error($sformatf("%s: tag %0d went out again to cluster %0d", name, tags[i], launch_log[j].cluster));
          end
        end
      end
      if (seen != 1) error($sformatf("%s: tag %0d went out %0d times after its return, once expected", name, tags[i], seen));
    end
  endtask

  // the gap from one re-send of tags, or from start, to the next
  task automatic check_gaps(string name, int tags[$], int from, longint start);
    longint times[$];
    longint last = start;
    foreach (tags[i]) if (resent_since(tags[i], from)) times.push_back(launch_log[resent_index[tags[i]]].time_seen);
    times.sort();
    foreach (times[i]) begin
      if (times[i] > last && times[i] - last > park_gap) park_gap = times[i] - last;
      if (times[i] - last > 775) begin
        error($sformatf("%s: a parked launch went out %0d cycles after the launch before it, 770 allowed for the search",
                        name, times[i] - last));
      end
      if (times[i] > last) last = times[i];
    end
  endtask

  task automatic check_credits(string name);
    cycles(40);
    foreach (clusters[c]) begin
      if (clusters[c].credits_received != COMPLETION_QUEUE_DEPTH + clusters[c].completions_sent) begin
        error($sformatf("%s: cluster %0d sent %0d completions and received %0d credits", name, c,
                        clusters[c].completions_sent, clusters[c].credits_received));
      end
    end
  endtask

  // New records behind the returned launches go out once the held dones are released.
  task automatic new_launches_follow(string name, int nodes[$]);
    int from = launch_log.size();
    longint start = now;
    foreach (nodes[i]) send(enqueue_word(nodes[i], 1));
    cycles(60);
    hold_dones(0);
    while (launch_log.size() < from + nodes.size()) begin
      @(negedge clk);
      if (now - ((last_launch_time > start) ? last_launch_time : start) >= 3000) begin
        error($sformatf("%s: hang, %0d of %0d new launches went out in 3000 cycles%s", name, launch_log.size() - from,
                        nodes.size(), credits_owed()));
        return;
      end
    end
  endtask

  task automatic restore_dispatch();
    for (int c = 0; c < CLUSTER_COUNT; c++) send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + c, 256));
    set_enable(4'hf);
  endtask

  // Cluster 0 is at its limit of 2 when cluster 1, which cannot take it back, returns a launch in
  // cycle c, and cluster 0 returns one of its own in c + 10 and, with_done, sends the done of the
  // other in c + 11. Cluster 1 is disabled (blocked 0), at limit 0 (1), or at limit 1 holding two
  // (2) or three (3) launches, so that after its return it is at or over its limit.
  task automatic park_case(string name, int blocked, bit with_done);
    int count = (blocked == 2) ? 4 : (blocked == 3) ? 5 : 3;
    int nodes[$];
    int index[$];
    int on_zero[$];
    int on_one[$];
    int tags[$];
    int back;
    int own;
    int other;
    int from;
    int logged;
    longint c;
    bit hung;

    $display("park case: %s", name);
    watchdog = now + 20000;
    hold_dones(1);
    start_block();
    send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 4'b0011));
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0, 2));
    wait_writes(400);
    from = launch_log.size();
    for (int i = 0; i < count; i++) begin
      int launched;
      nodes.push_back(node_id(i % 4, 12'h2a0 + 12'h0c5 * i));
      send(enqueue_word(nodes[i], 1));
      wait_launch_of(nodes[i], from, 400, launched);
      index.push_back(launched);
      if (launch_log[launched].cluster == 0) on_zero.push_back(launched);
      else on_one.push_back(launched);
    end
    if (on_zero.size() != 2 || on_one.size() != count - 2 || launch_log[index[0]].cluster != 0) begin
      error($sformatf("%s: %0d launches went to cluster 0 and %0d to cluster 1, starting with cluster %0d, not 2 and %0d starting with 0",
                      name, on_zero.size(), on_one.size(), launch_log[index[0]].cluster, count - 2));
      return;
    end
    back = on_one[0];
    own = on_zero[0];
    other = on_zero[1];
    case (blocked)
      0: send(register_write_word(TARGET_DISPATCH, CLUSTER_ENABLE, 4'b0001));
      1: send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 1, 0));
      default: send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 1, 1));
    endcase
    wait_writes(400);
    cycles(20);

    c = now + 2;
    logged = completion_log.size();
    from = launch_log.size();
    schedule_return(back, c);
    schedule_return(own, c + 10);
    if (with_done) schedule_done(launch_log[other].tag, c + 11);
    cycles(14);
    if (logged_completion(logged, KIND_RETURN, launch_log[back].tag, 1, 0) != c
        || logged_completion(logged, KIND_RETURN, launch_log[own].tag, 0, 0) != c + 10
        || (with_done && logged_completion(logged, KIND_DONE, launch_log[other].tag, 0, 0) != c + 11)) begin
      give_up($sformatf("%s: the completions were not placed", name));
    end

    // With the done cluster 0 has room for both, without it for the waiting launch alone, until the
    // done is sent later.
    tags = '{launch_log[back].tag, launch_log[own].tag};
    await_resends(name, tags, with_done ? 2 : 1, from, hung);
    if (hung) return;
    check_gaps(name, tags, from, c + 10);
    if (!with_done) begin
      longint released;
      cycles(1000);
      if (launch_log.size() != from + 1) begin
        error($sformatf("%s: %0d launches with cluster 0 at its limit, 1 expected", name, launch_log.size() - from));
      end
      released = now;
      release_done(launch_log[other].tag);
      await_resends(name, tags, 2, from, hung);
      if (hung) return;
      check_gaps(name, tags, from, released);
    end
    check_resent_once(name, tags, from, 4'b0001);
    check_credits(name);
    new_launches_follow(name, nodes);
    restore_dispatch();
    drain(4000);
  endtask

  // Five launches returned at once: one waits and four are parked behind it, while cluster 2 is at
  // its limit and cluster 3 holds no launch credit. They go out one at a time as room appears, the
  // new launch behind them last, and completions of two parked tags are dropped meanwhile.
  task automatic park_many();
    string name = "five returned at once";
    int parked[4];
    int full[2];
    int tags[$];
    int waiting_index;
    int waiting_tag;
    int newcomer = node_id(3, 12'h6e9);
    int from;
    int logged;
    int on_zero = 0;
    longint c;
    longint credits_seen;
    longint credits_released;
    longint enabled;
    bit hung;

    $display("park case: %s", name);
    watchdog = now + 20000;
    hold_dones(1);
    clusters[3].hold_credit = 1;
    start_block();
    for (int i = 0; i < 4; i++) launch_on(0, node_id(i, 12'h351 + 12'h00b * i), parked[i]);
    launch_on(1, node_id(1, 12'h4c2), waiting_index);
    for (int i = 0; i < 2; i++) launch_on(2, node_id(2 + i, 12'h0d7 + 12'h013 * i), full[i]);
    waiting_tag = launch_log[waiting_index].tag;
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0 + 2, 2));
    set_enable(4'b1100);
    cycles(20);

    c = now + 2;
    logged = completion_log.size();
    from = launch_log.size();
    credits_seen = clusters[0].credits_received;
    schedule_return(waiting_index, c);
    foreach (parked[i]) begin
      schedule_return(parked[i], c + 6 + i);
      tags.push_back(launch_log[parked[i]].tag);
    end
    cycles(60);
    if (logged_completion(logged, KIND_RETURN, waiting_tag, 1, 0) != c
        || logged_completion(logged, KIND_RETURN, tags[3], 0, 0) != c + 9) begin
      give_up($sformatf("%s: the returns were not placed", name));
    end
    if (clusters[0].credits_received - credits_seen != 4) begin
      error($sformatf("%s: %0d of 4 returns from cluster 0 were taken while tag %0d waited", name,
                      clusters[0].credits_received - credits_seen, waiting_tag));
    end
    if (model.most_returned < 5) error($sformatf("%s: %0d returned launches were taken at once, 5 expected", name,
                                                 model.most_returned));

    // a done and a repeated return of parked tags, and a new launch, all held back
    credits_seen = clusters[3].credits_received;
    clusters[3].inject(done_completion_word(tags[0]), now);
    expect_credit(3, credits_seen, 30, "a done of a parked tag");
    credits_seen = clusters[1].credits_received;
    clusters[1].inject(return_completion_word(tags[1]), now);
    expect_credit(1, credits_seen, 30, "a repeated return of a parked tag");
    send(enqueue_word(newcomer, 1));
    cycles(200);
    if (launch_log.size() != from) error($sformatf("%s: %0d launches with no cluster that qualified", name,
                                                   launch_log.size() - from));

    // cluster 0 at limit 2 takes the waiting launch and one parked launch
    send(register_write_word(TARGET_DISPATCH, CLUSTER_LIMIT0, 2));
    enabled = now;
    set_enable(4'b1101);
    tags.push_back(waiting_tag);
    await_resends(name, tags, 2, from, hung);
    if (hung) return;
    check_gaps(name, tags, from, enabled);
    if (!resent_since(waiting_tag, from)) error($sformatf("%s: a parked launch went out ahead of waiting tag %0d", name,
                                                          waiting_tag));
    cycles(1000);
    if (launch_log.size() != from + 2) begin
      error($sformatf("%s: %0d launches with cluster 0 at its limit and cluster 3 without credit, 2 expected", name,
                      launch_log.size() - from));
    end

    // cluster 3 sends its launch credits and takes the rest
    clusters[3].hold_credit = 0;
    credits_released = now;
    await_resends(name, tags, 5, from, hung);
    if (hung) return;
    check_resent_once(name, tags, from, 4'b1001);
    foreach (tags[i]) if (launch_log[resent_index[tags[i]]].cluster == 0) on_zero++;
    if (on_zero != 2) error($sformatf("%s: cluster 0 took %0d returned launches at limit 2", name, on_zero));
    tags.pop_back();
    check_gaps(name, tags, from, credits_released);
    begin
      int index;
      wait_launch_of(newcomer, from, 3000, index);
      if (index != from + 5) error($sformatf("%s: the new launch went out in place %0d, after 5 re-sends expected", name,
                                             index - from));
    end
    check_credits(name);
    restore_dispatch();
    drain(4000);
  endtask

  task automatic test_park();
    set_clusters(8, 1, 2, 10, 20, 0, 1);
    resent_index.delete();
    park_gap = 0;
    park_case("cluster 1 disabled, a return and a done", 0, 1);
    park_case("cluster 1 disabled, the return alone", 0, 0);
    park_case("cluster 1 at limit 0", 1, 1);
    park_case("cluster 1 limit lowered to its count", 2, 1);
    park_case("cluster 1 limit lowered below its count", 3, 1);
    park_many();
    $display("returns %0d, re-sends %0d, at most %0d returned at once", model.returns_seen, model.resends,
             model.most_returned);
    $display("FIGURE park_resend_gap_cycles %0d", park_gap);
  endtask

  // pressure threshold key
  int key_probe_index[5] = '{12'h0a1, 12'h2b6, 12'h45c, 12'h5e3, 12'h7f8};
  int key_probe_depth[5] = '{200, 1, 0, 100, 255};
  int key_probe_fill[5] = '{500, 900, 1200, 300, 60};

  task automatic require_threshold_key();
    if (!model.threshold_key) give_up($sformatf("run %s needs +key=threshold", test_name));
  endtask

  // Node writes rebuild the keys after the pressure moves, so a probe does not depend on where a
  // refresh sweep stands. Probe node 0 is a leaf and node 1 a producer, and leaf_first 1 or 0 names
  // the one that must launch first.
  task automatic threshold_probe(int value, int leaf_first);
    int first;
    hold_dones(0);
    cycles(10);
    pressure = 16'(value);
    cycles(10);
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (key_probe_index[i]) send(node_write_word(node_id(b, key_probe_index[i]), FIELD_DEPTH, key_probe_depth[i]));
    end
    wait_settled(2000);
    hold_dones(1);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b1;
    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_launches(first + 20, 400);
    send(register_write_word(TARGET_TOP, 0, 0));
    wait_writes(400);
    cycles(20);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b0;
    if (launch_log.size() != first + 20) error($sformatf("%0d launches at pressure 0x%04h, 20 expected",
                                                         launch_log.size() - first, value));
    if (leaf_first < 0) return;
    for (int b = 0; b < BANK_COUNT; b++) begin
      int leaf = find_launch(node_id(b, key_probe_index[0]), first);
      int producer = find_launch(node_id(b, key_probe_index[1]), first);
      if ((leaf < producer) != leaf_first) begin
        string first_node = leaf_first ? "producer" : "leaf";
        error($sformatf("bank %0d: the %s launched first at pressure 0x%04h with threshold 0x%04h", b,
                        first_node, value, model.bank_register[b][PRESSURE_THRESHOLD]));
      end
    end
  endtask

  // The racing node has depth 40 and fill 3, key 164 with depth first and 53 with fill first.
  // Its references keep keys 101 and 31 either way, because their depth equals their fill.
  task automatic threshold_race(int iteration, ref int seen_old, ref int seen_new);
    int racer[4];
    int second[4];
    int reference[4];
    int low[4];
    int offset[4];
    bit old_fill_first = iteration % 2;
    int new_value = old_fill_first ? 16'h2000 : 16'h2001;
    int first;

    foreach (racer[b]) begin
      reference[b] = node_id(b, 12'h013);
      low[b] = node_id(b, 12'h027);
      racer[b] = node_id(b, 12'h200 + 12'h010 * iteration + b);
      second[b] = racer[b] + 1024;
      configure_random(racer[b], 40, 0);
      configure_random(second[b], 40, 0);
      send(enqueue_word(reference[b], 20));
      send(enqueue_word(low[b], 6));
    end
    wait_settled(2000);

    // roles turn over the banks: write then enqueue, enqueue then write, and two completions
    for (int role = 0; role < 4; role++) begin
      int b = (iteration + role) % BANK_COUNT;
      bit [63:0] write = register_write_word(b, PRESSURE_THRESHOLD, new_value);
      offset[b] = 0;
      case (role)
        0: begin
          send(write);
          send(enqueue_word(racer[b], 3));
          wait_commands(200);
        end
        1: begin
          send(enqueue_word(racer[b], 3));
          send(enqueue_word(second[b], 3));
          send(write);
          wait_commands(200);
        end
        default: begin
          int shift = -36 + 9 * iteration + 4 * (role - 2);
          longint written;
          if (shift < 0) begin
            clusters[b].inject_output(racer[b], 3, order, now);
            cycles(-shift);
            send(write);
            wait_commands(200);
            written = last_taken_time;
          end else begin
            send(write);
            wait_commands(200);
            written = last_taken_time;
            cycles(shift);
            clusters[b].inject_output(racer[b], 3, order, now);
          end
          cycles(4);
          offset[b] = int'(completion_sent_time[b] - written);
        end
      endcase
    end
    wait_settled(2000);

    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_launches(first + 13, 600);
    send(register_write_word(TARGET_TOP, 0, 0));
    wait_writes(400);

    // depth first shows as the racer ahead of its reference
    for (int role = 0; role < 4; role++) begin
      int b = (iteration + role) % BANK_COUNT;
      int at_reference = find_launch(reference[b], first);
      int at_low = find_launch(low[b], first);
      int at_racer = find_launch(racer[b], first);
      int at_second = (role == 1) ? find_launch(second[b], first) : -1;
      bit racer_old = (at_racer < at_reference) != old_fill_first;
      bit second_old = (at_second < at_reference) != old_fill_first;
      if (at_reference < 0 || at_low < 0 || at_racer < 0 || (role == 1 && at_second < 0)) begin
        error($sformatf("bank %0d: a racing node or a reference did not launch", b));
      end else if (at_low < at_reference || at_low < at_racer || (role == 1 && at_low < at_second)) begin
        error($sformatf("bank %0d: a node launched behind the reference with key 31", b));
      end else begin
        case (role)
          0: if (racer_old) error($sformatf("bank %0d: an enqueue behind a threshold write was keyed with the old threshold", b));
          1: if (!racer_old && !second_old) begin
            error($sformatf("bank %0d: enqueues ahead of a threshold write were keyed with the new threshold", b));
          end
          default: begin
            if (verbose) $display("bank %0d: completion %0d cycles after the write saw the %s threshold", b, offset[b],
                                  racer_old ? "old" : "new");
            if (offset[b] > int'(model.command_transit + model.queue_head_bound) && racer_old) begin
              error($sformatf("bank %0d: a fill %0d cycles after a threshold write was keyed with the old threshold",
                              b, offset[b]));
            end
            if (racer_old) seen_old++;
            else seen_new++;
          end
        endcase
      end
    end
    cycles(100);
  endtask

  task automatic threshold_setup();
    set_clusters(8, 1, 1, 4, 8, 0, 1);
    send(register_write_word(TARGET_TOP, 0, 0));
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 65535));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 1));
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 1));
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (key_probe_index[i]) begin
        configure_random(node_id(b, key_probe_index[i]), key_probe_depth[i], 0);
        send(enqueue_word(node_id(b, key_probe_index[i]), key_probe_fill[i]));
      end
    end
    wait_settled(3000);
  endtask

  task automatic threshold_keys();
    int edges[3] = '{16'h2c5a, 16'h9a3c, 16'hffff};
    int large_fill[5] = '{16'h8028, 16'h401e, 16'h2014, 16'h100a, 16'h0805};
    int tie_pressure[2] = '{16'h1fff, 16'h2000};
    threshold_setup();

    // threshold 0 after reset
    threshold_probe(16'h0000, 1);
    threshold_probe(16'hffff, 1);

    // one below, at and one above the threshold
    foreach (edges[i]) begin
      send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, edges[i]));
      wait_writes(600);
      threshold_probe(edges[i] - 1, 0);
      threshold_probe(edges[i], 1);
      if (edges[i] < 16'hffff) threshold_probe(edges[i] + 1, 1);
    end

    // every threshold bit of every bank
    for (int k = 0; k < 16; k++) begin
      if (k % 2 == 0) send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 1 << k));
      else for (int b = 0; b < BANK_COUNT; b++) send(register_write_word(b, PRESSURE_THRESHOLD, 1 << k));
      wait_writes(600);
      threshold_probe((1 << k) - 1, 0);
      threshold_probe(1 << k, 1);
    end

    // words that only resemble a threshold write
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 16'h5a5a));
    for (int j = 3; j < 8; j++) send(register_write_word(j % 5, PRESSURE_THRESHOLD | (1 << j), 0));
    send(register_write_word(7, PRESSURE_THRESHOLD, 0));
    send(register_write_word(TARGET_DISPATCH, PRESSURE_THRESHOLD, 16'h000f));
    send(register_write_word(TARGET_TOP, PRESSURE_THRESHOLD, 0));
    send(node_write_word(node_id(1, key_probe_index[2]), PRESSURE_THRESHOLD, 0));
    wait_writes(1000);
    threshold_probe(16'h5a59, 0);
    threshold_probe(16'h5a5a, 1);

    // the fill cap and the depth in the key with fill first
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 400));
    wait_writes(600);
    threshold_probe(16'h5a59, -1);
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 65535));

    // the sum with fill first is formed in full and then saturates
    send(register_write_word(TARGET_ALL_BANKS, DEPTH_SHIFT, 6));
    wait_writes(600);
    threshold_probe(16'h1234, -1);
    send(register_write_word(TARGET_ALL_BANKS, DEPTH_SHIFT, 15));
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 16'hffff));
    wait_writes(600);
    threshold_probe(16'hfffe, -1);
    threshold_probe(16'h0001, -1);

    // fills with their high bits set, unsaturated with fill first and with depth first
    send(register_write_word(TARGET_ALL_BANKS, DEPTH_SHIFT, 0));
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 16'h8000));
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (key_probe_index[i]) send(node_write_word(node_id(b, key_probe_index[i]), FIELD_FILL, large_fill[i]));
    end
    wait_writes(600);
    threshold_probe(16'h0123, -1);
    threshold_probe(16'h8000, -1);

    // bit 11 of the counted fill, from the fill cap and from the fill
    // Probe node 4 keeps key 0x500 either way, below the other nodes only while their bit 11 counts.
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 16'h0a00));
    for (int b = 0; b < BANK_COUNT; b++) begin
      send(node_write_word(node_id(b, key_probe_index[3]), FIELD_FILL, 16'h0900));
      send(node_write_word(node_id(b, key_probe_index[4]), FIELD_FILL, 16'h0400));
    end
    wait_writes(600);
    threshold_probe(16'h0123, -1);

    // sums of exactly 65535 and of 65536 key alike, so the lower node id goes first
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 65535));
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 16'h2000));
    foreach (tie_pressure[i]) begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        send(node_write_word(node_id(b, key_probe_index[0]), FIELD_FILL, 65535 - 1 - key_probe_depth[0]));
        send(node_write_word(node_id(b, key_probe_index[1]), FIELD_FILL, 65536 - 1 - key_probe_depth[1]));
      end
      wait_writes(600);
      threshold_probe(tie_pressure[i], 1);
    end

    // a reset clears the threshold
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 16'hffff));
    wait_writes(600);
    start_block();
    threshold_setup();
    threshold_probe(16'h1234, 1);

    threshold_write_requests();
  endtask

  // Only a sweep shows a register write's refresh request, so the check is where the next sweep
  // starts. After a reset a depth shift write starts a sweep at node 0. At pressure 0x1000 a
  // threshold write of 0x0800, 600 cycles later, keeps the regime and must still move the sweep's
  // end 2,048 refresh events past it, while a write to address 8 later on must not. An idle bank
  // refreshes every second cycle, so the next sweep starts near node 300 and must reach a pair 40
  // nodes on within 200 cycles.
  task automatic threshold_write_requests();
    int start_node = 300;
    int unused_write_delay = 1400;
    int leaf[BANK_COUNT];
    int producer[BANK_COUNT];
    longint first_write;
    longint threshold_taken;
    longint second_write;
    int first;

    pressure = 16'h1000;
    cycles(10);
    start_block();
    send(register_write_word(TARGET_TOP, 0, 0));
    for (int b = 0; b < BANK_COUNT; b++) begin
      leaf[b] = node_id(b, start_node + 40);
      producer[b] = node_id(b, start_node + 41);
      configure_random(leaf[b], 10, 0);
      configure_random(producer[b], 0, 0);
      send(enqueue_word(leaf[b], 1));
      send(enqueue_word(producer[b], 16));
    end
    wait_settled(2000);

    // depth shift 0 keys the leaf 12 and the producer 17
    send(register_write_word(TARGET_ALL_BANKS, DEPTH_SHIFT, 0));
    wait_commands(100);
    first_write = last_taken_time;
    cycles(int'(first_write + 2 * start_node - now));
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 16'h0800));
    wait_commands(100);
    threshold_taken = last_taken_time;
    if (threshold_taken - first_write > 2 * start_node + 10) begin
      give_up($sformatf("the threshold write was taken %0d cycles after the depth shift write, not %0d",
                        threshold_taken - first_write, 2 * start_node));
    end
    cycles(int'(first_write + unused_write_delay - now));
    send(register_write_word(TARGET_ALL_BANKS, 8, 16'h0007));
    wait_commands(100);

    // depth shift 2 keys the leaf 42, ahead of the producer once a refresh reaches it
    cycles(int'(first_write + unused_write_delay + 2 * NODES_PER_BANK + 100 - now));
    send(register_write_word(TARGET_ALL_BANKS, DEPTH_SHIFT, 2));
    wait_commands(100);
    second_write = last_taken_time;
    cycles(int'(second_write + 200 - now));
    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_launches(first + 2 * BANK_COUNT, 400);
    for (int b = 0; b < BANK_COUNT; b++) begin
      int at_leaf = find_launch(leaf[b], first);
      int at_producer = find_launch(producer[b], first);
      if (at_leaf < 0 || at_producer < 0) begin
        error($sformatf("bank %0d: node %0d or node %0d did not launch", b, leaf[b], producer[b]));
      end else if (at_producer < at_leaf) begin
        error($sformatf("bank %0d: node %0d launched before node %0d, so the sweep did not start near node %0d", b,
                        producer[b], leaf[b], start_node));
      end
    end
    drain(2000);
    send(register_write_word(TARGET_TOP, 0, 0));
    wait_writes(400);
  endtask

  // a threshold write racing an event to one node, at pressure 0x2000 and threshold 0x2000 or 0x2001
  task automatic threshold_races();
    int seen_old = 0;
    int seen_new = 0;
    hold_dones(0);
    pressure = 16'h2000;
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (key_probe_index[i]) send(node_write_word(node_id(b, key_probe_index[i]), FIELD_FILL, 0));
      configure_random(node_id(b, 12'h013), 20, 0);
      configure_random(node_id(b, 12'h027), 6, 0);
    end
    send(register_write_word(TARGET_ALL_BANKS, DEPTH_SHIFT, 2));
    send(register_write_word(TARGET_ALL_BANKS, FILL_CAP, 255));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 64));
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 4));
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 16'h2000));
    wait_settled(3000);
    for (int i = 0; i < 8; i++) threshold_race(i, seen_old, seen_new);
    $display("fills racing a threshold write took the old threshold %0d times and the new one %0d times", seen_old,
             seen_new);
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    drain(6000);
  endtask

  // chains that stay inside the given banks
  task automatic build_chains(int banks[$], int chains, int top_depth, ref int roots[$], ref int nodes[$]);
    roots.delete();
    nodes.delete();
    graph.clear();
    graph_nodes.delete();
    foreach (banks[i]) begin
      for (int k = 0; k < chains; k++) begin
        for (int d = 0; d <= top_depth; d++) begin
          int node = node_id(banks[i], (k << 8) | 12'h080 | (d << 4) | random.range(0, 15));
          graph_nodes[graph_key(banks[i], k, d)] = node;
          nodes.push_back(node);
          if (d == top_depth) roots.push_back(node);
          configure_random(node, d, random.range(0, 65535));
        end
      end
    end
    foreach (banks[i]) begin
      for (int k = 0; k < chains; k++) begin
        for (int d = 1; d <= top_depth; d++) begin
          graph.connect(graph_nodes[graph_key(banks[i], k, d)],
                        graph_nodes[graph_key(banks[(i + 1) % banks.size()], k, d - 1)], 0);
        end
      end
    end
  endtask

  task automatic traffic_until(ref int roots[$], ref int nodes[$], input longint end_time, input bit feeding);
    while (now < end_time) begin
      @(negedge clk);
      if (feeding) feed(roots, nodes, 300, 0);
    end
  endtask

  function automatic bit pairs_settled(int leaf[6], int producer[6]);
    if (writes_pending()) return 0;
    foreach (model.updates[i]) begin
      foreach (leaf[p]) if (model.updates[i].node == leaf[p] || model.updates[i].node == producer[p]) return 0;
    end
    return 1;
  endfunction

  // time by which the latest refresh request of the sweeps has reached its bank
  longint last_sweep_request = 0;

  // Pairs of a leaf (depth 10, fill 1) and a producer (depth 0, fill 16) wait in disabled banks that
  // take no other event, while the other banks carry traffic. The change either lets fill dominate
  // (a threshold write) or depth (pressure crossing the threshold). It comes once every earlier
  // request's sweep must be over. 3,000 cycles into the sweep a second request comes that keeps
  // the order, and the banks are enabled once the first request's sweep must be over. The pairs lie
  // 640 nodes apart, so the second request's sweep alone can reach at most one of them in time.
  task automatic sweep_change(int idle[2], int busy_mask, bit by_pressure, int pair_offset,
                              ref int roots[$], ref int nodes[$]);
    int pair_index[3] = '{12'h0c0, 12'h340, 12'h5c0};
    int leaf[6];
    int producer[6];
    longint changed;
    longint bound;
    int first;

    // Wait out the sweeps of earlier requests first. One still running would rebuild the pairs'
    // keys in the new order even where the change raises no request of its own.
    traffic_until(roots, nodes, last_sweep_request + 4200, 1);

    foreach (leaf[p]) begin
      int b = idle[p / 3];
      int index = pair_index[p % 3] + pair_offset;
      leaf[p] = node_id(b, index + p % 2);
      producer[p] = node_id(b, index + 1 - p % 2);
      configure_random(leaf[p], 10, 0);
      configure_random(producer[p], 0, 0);
      send(enqueue_word(leaf[p], 1));
      send(enqueue_word(producer[p], 16));
    end

    // The model learns of a word only once it is taken, so the pairs' words must all be taken
    // before the pairs can count as settled.
    wait_commands(1000);
    begin
      longint start = now;
      while (!pairs_settled(leaf, producer)) begin
        traffic_until(roots, nodes, now + 10, 1);
        if (now - start > 2000) give_up("the pairs in the idle banks did not settle");
      end
    end

    // the command queue runs empty, so the change is not held behind traffic
    traffic_until(roots, nodes, now + 60, 0);
    if (by_pressure) begin
      pressure = 16'h6800;
      changed = now;
    end else begin
      foreach (idle[i]) send(register_write_word(idle[i], PRESSURE_THRESHOLD, 16'h6000));
      wait_commands(200);
      changed = 0;
      foreach (idle[i]) begin
        model_write write = model.register_writes[idle[i]][model.register_writes[idle[i]].size() - 1];
        if (write.deadline - model.launch_latency > changed) changed = write.deadline - model.launch_latency;
      end
    end
    bound = changed + 4200;

    traffic_until(roots, nodes, changed + 3000, 1);
    if (by_pressure) begin
      foreach (idle[i]) send(register_write_word(idle[i], PRESSURE_THRESHOLD, 16'h5000));
    end else begin
      pressure = 16'h4800;
      last_sweep_request = now;
    end
    traffic_until(roots, nodes, bound - 60, 1);
    traffic_until(roots, nodes, bound - 2, 0);
    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_commands(100);
    if (last_taken_time > bound + 2) error($sformatf("the bank enable was taken %0d cycles after the bound",
                                                     last_taken_time - bound));

    // the second threshold write went ahead of the enable, so it is sure to be in by then
    if (by_pressure) last_sweep_request = model.last_command_sure;

    begin
      longint start = now;
      bit all_seen = 0;
      while (!all_seen) begin
        traffic_until(roots, nodes, now + 1, 1);
        all_seen = 1;
        foreach (leaf[p]) if (find_launch(leaf[p], first) < 0 || find_launch(producer[p], first) < 0) all_seen = 0;
        if (now - start > 1000) give_up("the pairs in the idle banks did not launch");
      end
    end
    foreach (leaf[p]) begin
      bit leaf_first = find_launch(leaf[p], first) < find_launch(producer[p], first);
      if (leaf_first != by_pressure) begin
        string cause = by_pressure ? "the pressure crossed the threshold" : "the threshold write reached the bank";
        error($sformatf("node %0d launched before node %0d, %0d cycles after %s", leaf_first ? leaf[p] : producer[p],
                        leaf_first ? producer[p] : leaf[p], launch_log[first].time_seen - changed, cause));
      end
    end
    send(register_write_word(TARGET_TOP, 0, busy_mask));
  endtask

  task automatic threshold_sweeps();
    int roots[$];
    int nodes[$];
    set_clusters(6, 1, 4, 30, 90, 1, 0);
    send(register_write_word(TARGET_ALL_BANKS, PRESSURE_THRESHOLD, 0));
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 16));
    wait_writes(1000);
    for (int phase = 0; phase < 2; phase++) begin
      int idle[2];
      int busy[$];
      int busy_mask = phase ? 4'b0011 : 4'b1100;
      idle[0] = 2 * phase;
      idle[1] = idle[0] + 1;
      busy = '{2 - 2 * phase, 3 - 2 * phase};
      pressure = 16'h1000;
      last_sweep_request = now;
      send(register_write_word(TARGET_TOP, 0, busy_mask));
      build_chains(busy, 8, 3, roots, nodes);
      wait_settled(5000);
      traffic_until(roots, nodes, now + 500, 1);
      sweep_change(idle, busy_mask, 0, 0, roots, nodes);
      sweep_change(idle, busy_mask, 1, -2, roots, nodes);
      drain(20000);
    end
  endtask

  task automatic test_threshold();
    watchdog = now + 100000;
    require_threshold_key();
    start_block();
    threshold_keys();
    threshold_races();
    threshold_sweeps();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    drain(4000);
  endtask

  // producer limit of 0
  int limit_index[3] = '{12'h6f3, 12'h0a4, 12'h3c8};
  int limit_depth[3] = '{40, 20, 5};

  task automatic require_zero_limit();
    if (!model.zero_limit_is_max) give_up($sformatf("run %s needs +limit=zero_is_max", test_name));
  endtask

  function automatic int launches_of(int node, int from);
    int total = 0;
    for (int i = from; i < launch_log.size(); i++) if (launch_log[i].node == node) total++;
    return total;
  endfunction

  task automatic wait_launch_count(int node, int from, int count, int limit);
    longint start = now;
    while (launches_of(node, from) < count && now - start < limit) cycles(10);
  endtask

  // An enqueue right behind a write of 0 reaches the bank after it, so it must key its node with the
  // new limit. The node lies where the write's sweep, the bank's first, comes only after 4,000 cycles.
  task automatic limit_race();
    int node = node_id(3, 2000);
    int first;
    int seen;
    hold_dones(1);
    configure_random(node, 1, 0);
    wait_writes(1000);
    first = launch_log.size();
    send(enqueue_word(node, 10));
    wait_launch_count(node, first, 4, 400);
    cycles(200);
    seen = launches_of(node, first);
    if (seen != 4) error($sformatf("node %0d launched %0d times at the reset producer limit, 4 expected", node, seen));
    first = launch_log.size();
    send(register_write_word(3, PRODUCER_LIMIT, 0));
    send(enqueue_word(node, 1));
    wait_commands(100);
    wait_launch_count(node, first, 1, 300);
    if (launches_of(node, first) == 0) begin
      error($sformatf("node %0d did not launch within 300 cycles of an enqueue behind a write of 0", node));
    end else begin
      $display("node %0d launched %0d cycles after an enqueue behind a write of 0", node,
               launch_log[find_launch(node, first)].time_seen - enqueue_taken[node]);
    end
    hold_dones(0);
    wait_quiet(100, 6000);
  endtask

  // Three nodes in every bank, whose depths keep them in one key order whatever their fill, get their
  // records while the banks are disabled. With every done held a bank must launch its first node up
  // to the limit, then its second, then its third.
  task automatic limit_order(int records, int expected, string limit, output int first);
    send(register_write_word(TARGET_TOP, 0, 0));
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (limit_index[i]) send(enqueue_word(node_id(b, limit_index[i]), records));
    end
    wait_settled(2000);
    hold_dones(1);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b1;
    first = launch_log.size();
    send(register_write_word(TARGET_TOP, 0, 4'hf));
    wait_launch_count(node_id(BANK_COUNT - 1, limit_index[2]), first, expected, 13 * 3 * expected + 400);
    cycles(300);
    for (int b = 0; b < BANK_COUNT; b++) model.order_check[b] = 1'b0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      int seen;
      int wanted;
      seen = 0;
      for (int i = first; i < launch_log.size(); i++) begin
        wanted = node_id(b, limit_index[minimum(seen / expected, 2)]);
        if (launch_log[i].node / NODES_PER_BANK != b) continue;
        if (seen < 3 * expected && launch_log[i].node != wanted) begin
          error($sformatf("bank %0d at producer limit %s: launch %0d went to node %0d, node %0d expected", b, limit,
                          seen, launch_log[i].node, wanted));
          break;
        end
        seen++;
      end
      if (seen != 3 * expected) begin
        error($sformatf("bank %0d: %0d launches at producer limit %s, %0d expected", b, seen, limit, 3 * expected));
      end
    end
    $display("producer limit %s: %0d launches of each node", limit, expected);
  endtask

  // With every done held one node launches up to the limit and then stops, though a tag is still free.
  // A done must then let exactly one more launch go.
  task automatic limit_in_flight(int bank, int value, int expected);
    int node = node_id(bank, 12'h2d5);
    int first;
    int seen;
    send(register_write_word(bank, PRODUCER_LIMIT, value));
    configure_random(node, 3, 0);
    wait_writes(1000);
    hold_dones(1);
    first = launch_log.size();
    send(enqueue_word(node, expected + 5));
    wait_launch_count(node, first, expected, 13 * expected + 600);
    cycles(300);
    seen = launches_of(node, first);
    $display("node %0d: %0d launches in flight at producer limit %0d", node, seen, value);
    if (seen != expected) begin
      error($sformatf("node %0d had %0d launches in flight at producer limit %0d, %0d expected", node, seen, value,
                      expected));
    end else begin
      release_done(launch_log[find_launch(node, first)].tag);
      cycles(300);
      seen = launches_of(node, first) - expected;
      if (seen != 1) error($sformatf("one done let node %0d launch %0d times at producer limit %0d", node, seen, value));
    end
    hold_dones(0);
    wait_quiet(100, 6000);
  endtask

  task automatic test_limit();
    int first;
    int missing;
    longint written;
    watchdog = now + 60000;
    require_zero_limit();
    set_clusters(8, 1, 2, 10, 20, 0, 0);
    start_block();
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 1));
    limit_race();

    // order at the reset limit, then a write of 0 with no other event
    start_block();
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 1));
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (limit_index[i]) configure_random(node_id(b, limit_index[i]), limit_depth[i], 0);
    end
    limit_order(10, 4, "4", first);
    send(register_write_word(TARGET_ALL_BANKS, PRODUCER_LIMIT, 0));
    wait_commands(100);
    written = last_taken_time;
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (limit_index[i]) wait_launch_count(node_id(b, limit_index[i]), first, 10, int'(written + 5000 - now));
    end
    cycles(300);
    missing = 0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      foreach (limit_index[i]) begin
        int node;
        int seen;
        node = node_id(b, limit_index[i]);
        seen = launches_of(node, first);
        if (seen != 10) begin
          error($sformatf("node %0d launched %0d times within %0d cycles of a write of 0, 10 expected", node, seen,
                          now - written));
          missing++;
        end
      end
    end
    if (missing == 0) begin
      $display("the last records went out %0d cycles after a write of 0", launch_log[launch_log.size() - 1].time_seen
               - written);
    end
    hold_dones(0);
    wait_quiet(100, 6000);
    limit_order(10, 10, "0", first);
    hold_dones(0);
    wait_quiet(100, 6000);

    // launches of one node in flight
    start_block();
    send(register_write_word(TARGET_ALL_BANKS, BATCH_LIMIT, 1));
    limit_in_flight(2, 255, 255);
    limit_in_flight(3, 0, 255);
    limit_in_flight(0, 1, 1);
    limit_in_flight(1, 3, 3);
    drain(6000);
  endtask

  initial begin
    model = new();
    commands = new();
    order = new();
    graph = new();
    foreach (clusters[c]) clusters[c] = new(c);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("key=%s", key_name));
    if (key_name == "threshold") model.threshold_key = 1'b1;
    else if (key_name != "depth") error($sformatf("unknown key %s", key_name));
    void'($value$plusargs("limit=%s", limit_name));
    if (limit_name == "zero_is_max") model.zero_limit_is_max = 1'b1;
    else if (limit_name != "zero_stops") error($sformatf("unknown limit %s", limit_name));
    random = new(longint'(seed));
    $display("test %s, seed %0d, key %s, limit %s, period %0.3f ns", test_name, seed, key_name, limit_name,
             period_ns);
    case (test_name)
      "workload": test_workload();
      "relaunch": test_relaunch();
      "reset": test_reset();
      "completion": test_completion();
      "race": test_race();
      "pressure": test_pressure();
      "saturate": test_saturate();
      "burst": test_burst();
      "inflight": test_inflight();
      "sweep": test_sweep();
      "return": test_return();
      "waiting": test_waiting();
      "park": test_park();
      "threshold": test_threshold();
      "limit": test_limit();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    // a run can take a second test after its own, after a reset
    if ($value$plusargs("then=%s", then_name)) begin
      $display("then test %s", then_name);
      case (then_name)
        "threshold": test_threshold();
        "limit": test_limit();
        "park": test_park();
        default: error($sformatf("unknown test %s", then_name));
      endcase
    end
    finish_run();
  end

endmodule
