package wgs_tb_pkg;

  import wgs_model_pkg::*;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // output records reach a node's queue in the order of their reserved slots
  class report_order;
    int reserved[int];
    int reported[int];

    function int reserve(int node);
      int slot = reserved.exists(node) ? reserved[node] : 0;
      reserved[node] = slot + 1;
      return slot;
    endfunction

    function bit is_next(int node, int slot);
      return (reported.exists(node) ? reported[node] : 0) == slot;
    endfunction

    function void report(int node);
      reported[node] = (reported.exists(node) ? reported[node] : 0) + 1;
    endfunction

    function void clear();
      reserved.delete();
      reported.delete();
    endfunction
  endclass

  // successors of each node, and the records a launch writes to each
  class work_graph;
    int targets[int][$];
    int output_records[int];

    function void clear();
      targets.delete();
      output_records.delete();
    endfunction

    function void connect(int node, int target, int records);
      targets[node].push_back(target);
      output_records[node] = records;
    endfunction
  endclass

  class cluster_task;
    int tag;
    int node;
    int outputs_waiting;
  endclass

  class pending_completion;
    bit [63:0] word;
    longint ready_time;
    int target;
    int slot;
    bit is_done;
    bit repeated;
    cluster_task owner;
  endclass

  class cluster_model;
    int index;
    int buffer_size = 4;
    int consume_min = 1;
    int consume_max = 3;
    int run_min = 20;
    int run_max = 60;
    bit outputs_enabled = 1;
    bit hold_done = 0;
    int done_allowance = 0;
    bit hold_credit = 0;
    int return_percent = 0;

    int completion_credits;
    bit started;
    int credits_owed;
    longint credit_due[$];
    int launches_held;
    pending_completion waiting[$];
    longint completions_sent;
    longint credits_received;
    longint first_credit_time;
    longint last_credit_time;
    bit last_repeated;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      completion_credits = 0;
      started = 0;
      credits_owed = 0;
      credit_due.delete();
      launches_held = 0;
      waiting.delete();
      done_allowance = 0;
      completions_sent = 0;
      credits_received = 0;
      first_credit_time = -1;
      last_credit_time = -1;
    endfunction

    function void credit_seen(longint now);
      completion_credits++;
      credits_received++;
      last_credit_time = now;
      if (!started) begin
        started = 1;
        first_credit_time = now;
        credits_owed = buffer_size;
      end
    endfunction

    function string take_launch(launch_record launch, work_graph graph, report_order order,
                                random_source random, longint now);
      cluster_task task_entry = new();
      longint finish;
      longint credit_time;
      launches_held++;
      if (launches_held > buffer_size) begin
        return $sformatf("cluster %0d received a launch with all %0d buffer entries full", index, buffer_size);
      end
      credit_time = now + random.range(consume_min, consume_max);
      credit_due.push_back(credit_time);
      if (return_percent > 0 && random.chance(return_percent)) begin
        queue_return(launch.tag, credit_time + 1);
        return "";
      end
      task_entry.tag = launch.tag;
      task_entry.node = launch.node;
      task_entry.outputs_waiting = 0;
      finish = now + random.range(run_min, run_max);
      if (outputs_enabled && graph.targets.exists(launch.node)) begin
        for (int i = 0; i < graph.targets[launch.node].size(); i++) begin
          pending_completion output_entry = new();
          int target = graph.targets[launch.node][i];
          int records = (graph.output_records[launch.node] > 0) ? graph.output_records[launch.node] : launch.count;
          output_entry.word = output_completion_word(target, records);
          output_entry.ready_time = finish;
          output_entry.target = target;
          output_entry.slot = order.reserve(target);
          output_entry.is_done = 0;
          output_entry.owner = task_entry;
          task_entry.outputs_waiting++;
          waiting.push_back(output_entry);
        end
      end
      begin
        pending_completion done_entry = new();
        done_entry.word = done_completion_word(launch.tag);
        done_entry.ready_time = finish + 1;
        done_entry.target = -1;
        done_entry.is_done = 1;
        done_entry.owner = task_entry;
        waiting.push_back(done_entry);
      end
      return "";
    endfunction

    // the launch leaves the buffer unstarted, so its credit goes back and a return follows it
    function void queue_return(int tag, longint ready_time);
      pending_completion entry = new();
      entry.word = return_completion_word(tag);
      entry.ready_time = ready_time;
      entry.target = -1;
      entry.is_done = 0;
      entry.owner = null;
      waiting.push_back(entry);
    endfunction

    // a launch whose done is held goes back instead, as the next completion
    function bit return_held(int tag, longint now);
      foreach (waiting[i]) begin
        if (waiting[i].is_done && waiting[i].word[7:0] == 8'(tag) && waiting[i].owner.outputs_waiting == 0) begin
          pending_completion entry = waiting[i];
          waiting.delete(i);
          entry.word = return_completion_word(tag);
          entry.ready_time = now;
          entry.is_done = 0;
          entry.owner = null;
          waiting.push_front(entry);
          return 1;
        end
      end
      return 0;
    endfunction

    // a completion that belongs to no launch of this cluster, or repeats one already sent
    function void inject(bit [63:0] word, longint now);
      pending_completion entry = new();
      entry.word = word;
      entry.ready_time = now;
      entry.target = -1;
      entry.is_done = 0;
      entry.repeated = 1;
      entry.owner = null;
      waiting.push_back(entry);
    endfunction

    // dispatch sent this cluster's launch on to another cluster, so it is not completed here
    function string hand_over(int tag);
      for (int i = waiting.size() - 1; i >= 0; i--) begin
        if (waiting[i].owner != null && waiting[i].owner.tag == tag) begin
          if (!waiting[i].is_done) begin
            return $sformatf("cluster %0d holds output records of tag %0d, which was sent on to another cluster",
                             index, tag);
          end
          waiting.delete(i);
        end
      end
      return "";
    endfunction

    function void inject_output(int node, int records, report_order order, longint now);
      pending_completion entry = new();
      entry.word = output_completion_word(node, records);
      entry.ready_time = now;
      entry.target = node;
      entry.slot = order.reserve(node);
      entry.is_done = 0;
      entry.owner = null;
      waiting.push_back(entry);
    endfunction

    function bit credit_step(longint now);
      while (credit_due.size() > 0 && credit_due[0] <= now) begin
        void'(credit_due.pop_front());
        launches_held--;
        credits_owed++;
      end
      if (!started || hold_credit || credits_owed == 0) return 0;
      credits_owed--;
      return 1;
    endfunction

    function bit eligible(pending_completion entry, report_order order, longint now);
      if (entry.ready_time > now) return 0;
      if (entry.target >= 0 && !order.is_next(entry.target, entry.slot)) return 0;
      if (entry.is_done) begin
        if (entry.owner.outputs_waiting != 0) return 0;
        if (hold_done && done_allowance == 0) return 0;
      end
      return 1;
    endfunction

    function bit completion_step(longint now, report_order order, output bit [63:0] word);
      word = '0;
      last_repeated = 0;
      if (completion_credits == 0) return 0;
      foreach (waiting[i]) begin
        if (eligible(waiting[i], order, now)) begin
          pending_completion entry = waiting[i];
          waiting.delete(i);
          completion_credits--;
          completions_sent++;
          if (entry.target >= 0) order.report(entry.target);
          if (entry.owner != null && !entry.is_done) entry.owner.outputs_waiting--;
          if (entry.is_done && hold_done) done_allowance--;
          word = entry.word;
          last_repeated = entry.repeated;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit idle();
      return waiting.size() == 0;
    endfunction
  endclass

  class command_entry;
    bit [63:0] word;
    int target;
    int slot;
  endclass

  class command_model;
    command_entry queue[$];

    function void reset();
      queue.delete();
    endfunction

    function void push(bit [63:0] word);
      command_entry entry = new();
      entry.word = word;
      entry.target = -1;
      queue.push_back(entry);
    endfunction

    function void push_enqueue(int node, int count, report_order order);
      command_entry entry = new();
      entry.word = enqueue_word(node, count);
      entry.target = node;
      entry.slot = order.reserve(node);
      queue.push_back(entry);
    endfunction

    function bit head_ready(report_order order);
      if (queue.size() == 0) return 0;
      if (queue[0].target >= 0 && !order.is_next(queue[0].target, queue[0].slot)) return 0;
      return 1;
    endfunction

    function void taken(report_order order);
      command_entry entry = queue.pop_front();
      if (entry.target >= 0) order.report(entry.target);
    endfunction
  endclass

endpackage
