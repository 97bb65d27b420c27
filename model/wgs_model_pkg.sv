package wgs_model_pkg;

  localparam int NODE_COUNT = 8192;
  localparam int NODES_PER_BANK = 2048;
  localparam int BANK_COUNT = 4;
  localparam int CLUSTER_COUNT = 4;
  localparam int TAG_COUNT = 256;
  localparam int COMPLETION_QUEUE_DEPTH = 8;
  localparam int COMMAND_QUEUE_DEPTH = 8;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // opcodes
  localparam int OP_ENQUEUE = 1;
  localparam int OP_NODE_WRITE = 2;
  localparam int OP_REGISTER_WRITE = 3;

  // node record fields
  localparam int FIELD_HEAD = 0;
  localparam int FIELD_TAIL = 1;
  localparam int FIELD_FILL = 2;
  localparam int FIELD_PRODUCERS = 3;
  localparam int FIELD_DEPTH = 4;
  localparam int FIELD_BASE = 5;
  localparam int FIELD_STRIDE = 6;

  // register targets
  localparam int TARGET_ALL_BANKS = 4;
  localparam int TARGET_DISPATCH = 5;
  localparam int TARGET_TOP = 6;

  // bank registers
  localparam int BATCH_LIMIT = 0;
  localparam int DEPTH_SHIFT = 1;
  localparam int FILL_CAP = 2;
  localparam int PRODUCER_LIMIT = 3;
  localparam int PRESSURE_LEVEL1 = 4;
  localparam int PRESSURE_LEVEL2 = 5;
  localparam int PRESSURE_LEVEL3 = 6;
  localparam int PRESSURE_THRESHOLD = 7;
  localparam int BANK_REGISTER_COUNT = 8;

  // dispatch registers
  localparam int CLUSTER_ENABLE = 0;
  localparam int CLUSTER_LIMIT0 = 1;

  // completion kinds
  localparam int KIND_OUTPUT = 1;
  localparam int KIND_DONE = 2;
  localparam int KIND_RETURN = 3;

  function automatic int bank_register_reset(int address);
    case (address)
      BATCH_LIMIT: return 16;
      DEPTH_SHIFT: return 2;
      FILL_CAP: return 255;
      PRODUCER_LIMIT: return 4;
      PRESSURE_LEVEL1: return 16'h4000;
      PRESSURE_LEVEL2: return 16'h8000;
      PRESSURE_LEVEL3: return 16'hc000;
      default: return 0;
    endcase
  endfunction

  function automatic int bank_register_mask(int address);
    case (address)
      DEPTH_SHIFT: return 16'h000f;
      PRODUCER_LIMIT: return 16'h00ff;
      default: return 16'hffff;
    endcase
  endfunction

  function automatic int pressure_level(int pressure, int level1, int level2, int level3);
    return int'(pressure >= level1) + int'(pressure >= level2) + int'(pressure >= level3);
  endfunction

  function automatic int build_key(int fill, int producers, int depth, int depth_shift,
                                   int fill_cap, int producer_limit, int level, bit fill_first = 0);
    longint counted;
    longint sum;
    if (fill <= 0 || producers >= producer_limit) return 0;
    counted = (fill < fill_cap) ? fill : fill_cap;
    if (fill_first) sum = 1 + (counted << (depth_shift + level)) + depth;
    else sum = 1 + (longint'(depth) << (depth_shift + level)) + counted;
    return (sum > 65535) ? 65535 : int'(sum);
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // command and completion words
  function automatic bit [63:0] enqueue_word(int node, int count);
    bit [63:0] word = '0;
    word[63:60] = 4'(OP_ENQUEUE);
    word[31:16] = 16'(count);
    word[12:0] = 13'(node);
    return word;
  endfunction

  function automatic bit [63:0] node_write_word(int node, int field, longint value);
    bit [63:0] word = '0;
    word[63:60] = 4'(OP_NODE_WRITE);
    word[59:20] = 40'(value);
    word[19:16] = 4'(field);
    word[12:0] = 13'(node);
    return word;
  endfunction

  function automatic bit [63:0] register_write_word(int target, int address, int data);
    bit [63:0] word = '0;
    word[63:60] = 4'(OP_REGISTER_WRITE);
    word[58:56] = 3'(target);
    word[55:48] = 8'(address);
    word[15:0] = 16'(data);
    return word;
  endfunction

  function automatic bit [63:0] output_completion_word(int node, int count);
    bit [63:0] word = '0;
    word[63:62] = 2'(KIND_OUTPUT);
    word[31:16] = 16'(count);
    word[12:0] = 13'(node);
    return word;
  endfunction

  function automatic bit [63:0] done_completion_word(int tag);
    bit [63:0] word = '0;
    word[63:62] = 2'(KIND_DONE);
    word[7:0] = 8'(tag);
    return word;
  endfunction

  function automatic bit [63:0] return_completion_word(int tag);
    bit [63:0] word = '0;
    word[63:62] = 2'(KIND_RETURN);
    word[7:0] = 8'(tag);
    return word;
  endfunction

  // a fill or done that the block may not have applied yet
  class model_update;
    int node;
    int amount;
    bit is_done;
    int cluster;
    longint sure_time;

    function new(int node, int amount, bit is_done, int cluster, longint sure_time);
      this.node = node;
      this.amount = amount;
      this.is_done = is_done;
      this.cluster = cluster;
      this.sure_time = sure_time;
    endfunction
  endclass

  typedef class model_completion;

  // A returned launch, from its completion until it is sent again, whether it waits or is parked. It
  // frees an in-flight place of the returning cluster as a done does, so it goes through the credit
  // bookkeeping as one.
  class model_return extends model_update;
    int tag;
    bit [127:0] packet;
    longint taken_time;
    longint resent_time;
    longint return_credits[$];
    model_completion completion;

    function new(int cluster, int tag, bit [127:0] packet);
      super.new(-1, 0, 1, cluster, NEVER);
      this.tag = tag;
      this.packet = packet;
      this.taken_time = -1;
      this.resent_time = NEVER;
      this.return_credits.delete();
      this.completion = null;
    endfunction
  endclass

  // a completion from its port to its credit
  class model_completion;
    int cluster;
    int kind;
    int tag;
    longint sent;
    longint credited;
    model_update update;
    model_return meets;

    function new(int cluster, int kind, int tag, longint sent);
      this.cluster = cluster;
      this.kind = kind;
      this.tag = tag;
      this.sent = sent;
      this.credited = -1;
      this.update = null;
      this.meets = null;
    endfunction
  endclass

  // a node or register write that may not be in force yet
  class model_write;
    int node;
    int field;
    longint value;
    longint deadline;
    int added;

    function new(int node, int field, longint value, longint deadline);
      this.node = node;
      this.field = field;
      this.value = value;
      this.deadline = deadline;
      this.added = 0;
    endfunction
  endclass

  // sure time of a command word, handed on to what it carries
  class model_command;
    longint taken;
    longint sure_time;
    model_update update;
    model_write writes[$];

    function new(longint taken);
      this.taken = taken;
      this.sure_time = NEVER;
      this.update = null;
    endfunction

    function void publish(longint launch_latency);
      if (update != null) update.sure_time = sure_time + launch_latency;
      foreach (writes[i]) writes[i].deadline = sure_time + launch_latency;
    endfunction
  endclass

  typedef struct {
    bit [15:0] head;
    bit [15:0] tail;
    int fill;
    int fill_low;
    int producers_low;
    int producers_high;
    bit [7:0] depth;
    bit [39:0] base;
    bit [15:0] stride;
    bit fill_written;
  } node_view;

  typedef struct {
    longint time_seen;
    int cluster;
    int node;
    int tag;
    int depth;
    int head;
    int stride;
    int count;
    longint address;
  } launch_record;

  class wgs_model;

    // timing allowances, in cycles
    longint queue_head_bound = 20;
    longint command_transit = 4;
    longint launch_latency = 40;
    longint update_settle = 64;
    longint credit_settle = 8;

    // node records as reported at the ports
    bit [15:0] head[NODE_COUNT];
    bit [15:0] tail[NODE_COUNT];
    int fill[NODE_COUNT];
    int unsettled_fill[NODE_COUNT];
    int producers[NODE_COUNT];
    int unsettled_dones[NODE_COUNT];
    bit [7:0] depth[NODE_COUNT];
    bit [39:0] base[NODE_COUNT];
    bit [15:0] stride[NODE_COUNT];
    bit fill_written[NODE_COUNT];
    longint records_in[NODE_COUNT];
    longint records_out[NODE_COUNT];
    bit active[NODE_COUNT];
    int active_nodes[BANK_COUNT][$];
    model_write node_writes[int][$];
    model_update updates[$];

    // registers, of which the pressure threshold exists only with the threshold key, and a producer
    // limit of 0 is held as 255 only with the limit switch
    bit threshold_key = 0;
    bit zero_limit_is_max = 0;
    int bank_register[BANK_COUNT][BANK_REGISTER_COUNT];
    model_write register_writes[BANK_COUNT][$];
    int bank_enable;
    model_write top_writes[$];
    int cluster_enable;
    int cluster_limit[CLUSTER_COUNT];
    model_write dispatch_writes[$];
    int pressure;
    longint last_command_sure;
    model_command command_history[$];

    // launches in flight
    bit tag_busy[TAG_COUNT];
    int tag_node[TAG_COUNT];
    int tag_cluster[TAG_COUNT];
    bit tag_ever_used[TAG_COUNT];
    int tags_in_flight;

    // cluster links
    bit counting_credits[CLUSTER_COUNT];
    longint launch_credits[CLUSTER_COUNT];
    longint credit_times[CLUSTER_COUNT][$];
    longint launches_to[CLUSTER_COUNT];
    int inflight_low[CLUSTER_COUNT];
    int inflight_high[CLUSTER_COUNT];
    longint done_taken_times[CLUSTER_COUNT][$];
    longint completion_credits[CLUSTER_COUNT];
    longint completions_sent[CLUSTER_COUNT];
    model_completion completion_fifo[CLUSTER_COUNT][$];
    model_completion recent[$];
    int last_cluster;

    // checks
    bit order_check[BANK_COUNT];
    launch_record last_launch;

    // Returned launches, waiting or parked. The credit of a return and every launch are registered,
    // so a new launch seen after the return's credit was made after the return was taken.
    longint return_settle = 0;
    model_return returned[$];
    model_return return_history[$];
    int most_returned;
    bit [127:0] tag_packet[TAG_COUNT];
    bit last_launch_resent;
    longint returns_seen;
    longint resends;
    longint held_resends;

    function new();
      reset(0);
    endfunction

    function void reset(longint now);
      for (int n = 0; n < NODE_COUNT; n++) begin
        head[n] = 0;
        tail[n] = 0;
        fill[n] = 0;
        unsettled_fill[n] = 0;
        producers[n] = 0;
        unsettled_dones[n] = 0;
        depth[n] = 0;
        base[n] = 0;
        stride[n] = 0;
        fill_written[n] = 0;
        records_in[n] = 0;
        records_out[n] = 0;
        active[n] = 0;
      end
      for (int b = 0; b < BANK_COUNT; b++) begin
        active_nodes[b].delete();
        register_writes[b].delete();
        order_check[b] = 0;
        for (int a = 0; a < BANK_REGISTER_COUNT; a++) begin
          bank_register[b][a] = bank_register_reset(a);
        end
      end
      node_writes.delete();
      updates.delete();
      top_writes.delete();
      dispatch_writes.delete();
      bank_enable = 4'hf;
      cluster_enable = 4'hf;
      last_command_sure = now;
      command_history.delete();
      for (int t = 0; t < TAG_COUNT; t++) begin
        tag_busy[t] = 0;
        tag_node[t] = -1;
        tag_cluster[t] = -1;
      end
      tags_in_flight = 0;
      for (int c = 0; c < CLUSTER_COUNT; c++) begin
        cluster_limit[c] = 256;
        counting_credits[c] = 0;
        launch_credits[c] = 0;
        credit_times[c].delete();
        launches_to[c] = 0;
        inflight_low[c] = 0;
        inflight_high[c] = 0;
        done_taken_times[c].delete();
        completion_credits[c] = 0;
        completions_sent[c] = 0;
        completion_fifo[c].delete();
      end
      last_cluster = -1;
      recent.delete();
      returned.delete();
      return_history.delete();
      most_returned = 0;
      last_launch_resent = 0;
      returns_seen = 0;
      resends = 0;
      held_resends = 0;
    endfunction

    function void mark_active(int node);
      if (!active[node]) begin
        active[node] = 1;
        active_nodes[node / NODES_PER_BANK].push_back(node);
      end
    endfunction

    // A word reaches its bank within queue_head_bound cycles of reaching the head of the queue.
    // The port register and the queue hold 9 words, so a word taken shows that the word 9 places
    // ahead has passed the head.
    function void command_progress(longint now);
      longint sure_time = now + command_transit + queue_head_bound;
      while (command_history.size() > COMMAND_QUEUE_DEPTH + 1) begin
        model_command entry = command_history.pop_front();
        if (entry.sure_time > sure_time) entry.sure_time = sure_time;
        entry.publish(launch_latency);
        last_command_sure = entry.sure_time;
      end
      foreach (command_history[i]) begin
        sure_time = ((command_history[i].taken + command_transit > last_command_sure)
                     ? command_history[i].taken + command_transit : last_command_sure) + queue_head_bound;
        if (command_history[i].sure_time > sure_time) command_history[i].sure_time = sure_time;
        command_history[i].publish(launch_latency);
        last_command_sure = command_history[i].sure_time;
      end
    endfunction

    function void command_taken(bit [63:0] word, longint now);
      int opcode = int'(word[63:60]);
      model_command entry = new(now);
      command_history.push_back(entry);
      case (opcode)
        OP_ENQUEUE: begin
          int node = int'(word[12:0]);
          int count = int'(word[31:16]);
          int pending_fill = -1;
          model_update update;
          mark_active(node);
          records_in[node] += count;
          if (node_writes.exists(node)) begin
            for (int i = 0; i < node_writes[node].size(); i++) begin
              if (node_writes[node][i].field == FIELD_FILL) pending_fill = i;
            end
          end
          if (pending_fill >= 0) begin
            // the records land on top of the written fill
            node_writes[node][pending_fill].added += count;
          end else begin
            tail[node] += 16'(count);
            if (fill[node] + count > 65535) fill_written[node] = 1;
            fill[node] = minimum(65535, fill[node] + count);
            unsettled_fill[node] += count;
            update = new(node, count, 0, -1, NEVER);
            updates.push_back(update);
            entry.update = update;
          end
        end
        OP_NODE_WRITE: begin
          int node = int'(word[12:0]);
          int field = int'(word[19:16]);
          model_write write;
          if (field <= FIELD_STRIDE) begin
            mark_active(node);
            write = new(node, field, longint'(word[59:20]), NEVER);
            node_writes[node].push_back(write);
            entry.writes.push_back(write);
          end
        end
        OP_REGISTER_WRITE: begin
          int target = int'(word[58:56]);
          int address = int'(word[55:48]);
          int data = int'(word[15:0]);
          longint value;
          model_write write;
          if (target <= TARGET_ALL_BANKS && address < register_count()) begin
            // the masked value goes through a variable, because Verilator 5.046 reads an
            // expression with a call as 0 when it is a constructor argument
            value = longint'(data & bank_register_mask(address));
            if (zero_limit_is_max && address == PRODUCER_LIMIT && value == 0) value = 255;
            for (int b = 0; b < BANK_COUNT; b++) begin
              if (target == TARGET_ALL_BANKS || target == b) begin
                write = new(b, address, value, NEVER);
                register_writes[b].push_back(write);
                entry.writes.push_back(write);
              end
            end
          end else if (target == TARGET_DISPATCH && address <= CLUSTER_LIMIT0 + 3) begin
            value = (address == CLUSTER_ENABLE) ? (data & 'hf) : (data & 'h1ff);
            write = new(-1, address, value, NEVER);
            dispatch_writes.push_back(write);
            entry.writes.push_back(write);
          end else if (target == TARGET_TOP && address == 0) begin
            value = data & 'hf;
            write = new(-1, 0, value, NEVER);
            top_writes.push_back(write);
            entry.writes.push_back(write);
          end
        end
        default: ;
      endcase
      command_progress(now);
    endfunction

    // Completions. A done or a return of a tag whose returned launch waits or is parked is held until
    // the cycle in which dispatch took it is known. Any other is carried out when it is sent, because only a
    // completion of the same tag could change its outcome before it is taken.
    function string completion_sent(int cluster, bit [63:0] word, longint now, bit repeated = 0);
      int kind = int'(word[63:62]);
      int tag = int'(word[7:0]);
      int index;
      model_update update;
      model_completion entry = new(cluster, kind, tag, now);
      completions_sent[cluster]++;
      completion_fifo[cluster].push_back(entry);
      recent.push_back(entry);
      if (kind == KIND_OUTPUT) begin
        int node = int'(word[12:0]);
        int count = int'(word[31:16]);
        mark_active(node);
        tail[node] += 16'(count);
        if (fill[node] + count > 65535) fill_written[node] = 1;
        fill[node] = minimum(65535, fill[node] + count);
        records_in[node] += count;
        unsettled_fill[node] += count;
        update = new(node, count, 0, cluster, NEVER);
        updates.push_back(update);
        entry.update = update;
        return "";
      end
      if (kind != KIND_DONE && kind != KIND_RETURN) return "";
      index = waiting_return(tag);
      if (index >= 0) begin
        entry.meets = returned[index];
        return "";
      end
      if (!tag_busy[tag]) return "";
      // only a completion that repeats one already sent may name another cluster's launch
      if (!repeated && tag_cluster[tag] != cluster) begin
        if (kind == KIND_DONE) begin
          return $sformatf("cluster %0d sent the done of tag %0d, which went to cluster %0d", cluster, tag,
                           tag_cluster[tag]);
        end
        return $sformatf("cluster %0d returned tag %0d, which went to cluster %0d", cluster, tag, tag_cluster[tag]);
      end
      complete(entry);
      return "";
    endfunction

    function int waiting_return(int tag);
      foreach (returned[i]) if (returned[i].tag == tag) return i;
      return -1;
    endfunction

    // A done or a return of a tag in flight acts for the cluster that the in-flight table names. A
    // return frees that cluster's in-flight place at once, and the tag stays in flight.
    function void complete(model_completion entry);
      int tag = entry.tag;
      int owner = tag_cluster[tag];
      if (!tag_busy[tag]) return;
      if (entry.kind == KIND_DONE) begin
        int node = tag_node[tag];
        model_update update;
        tag_busy[tag] = 0;
        tags_in_flight--;
        producers[node] = maximum(0, producers[node] - 1);
        unsettled_dones[node]++;
        inflight_low[owner]--;
        update = new(node, 1, 1, owner, NEVER);
        updates.push_back(update);
        entry.update = update;
      end else begin
        model_return launch = new(owner, tag, tag_packet[tag]);
        launch.completion = entry;
        returned.push_back(launch);
        return_history.push_back(launch);
        inflight_low[owner]--;
        returns_seen++;
        entry.update = launch;
      end
    endfunction

    // Earliest cycle in which dispatch can take a completion: the cycle after it was on its port.
    // A return of a waiting tag waits for the first cycle of the wait, 3 cycles after the first
    // return was taken, since no return is taken during that return's table read or the cycle after.
    function longint earliest_take(model_completion entry, bit exact_first, longint now);
      longint earliest = entry.sent + 1;
      if (entry.kind == KIND_RETURN && entry.meets != null && entry.meets.completion != null) begin
        model_completion first = entry.meets.completion;
        longint first_taken = exact_first ? exact_take(first, now) : -1;
        if (first_taken < 0) first_taken = first.sent + 1;
        if (first_taken + 3 > earliest) earliest = first_taken + 3;
      end
      return earliest;
    endfunction

    // The cycle in which dispatch took a completion, where the ports fix it, or -1. It is the
    // earliest cycle when no other completion can be taken then, no other return is read then, no
    // launch of another tag is returned and, for a done or an output, the update path surely has
    // credit. A parked return holds off completions in the cycle after its read, and the search for
    // parked launches takes cycles that the ports do not show, so any other returned launch from its
    // return to its re-send leaves the cycle open.
    function longint exact_take(model_completion entry, longint now);
      longint at = earliest_take(entry, 0, now);
      int dispatch_updates = 0;
      if (entry.credited == at) return at;
      if (at < now - 150) return -1;
      foreach (recent[i]) begin
        model_completion other = recent[i];
        longint low;
        longint taken;
        bit both_returns;
        if (other == entry) continue;
        low = earliest_take(other, 0, now);
        if (low > at) continue;
        both_returns = entry.kind == KIND_RETURN && other.kind == KIND_RETURN;
        if (other.credited >= 0 && other.credited < at && !(both_returns && other.credited > at - 3)) continue;
        if (low == at) return -1;
        taken = exact_take(other, now);
        if (taken < 0 || taken >= at || (both_returns && taken > at - 3)) return -1;
      end
      if (entry.kind != KIND_RETURN) begin
        foreach (updates[i]) if (updates[i].cluster >= 0) dispatch_updates++;
        if (dispatch_updates >= 8) return -1;
      end
      foreach (return_history[i]) begin
        model_return other = return_history[i];
        if (other.tag != entry.tag && other.completion != null && other.completion.sent <= at
            && at <= other.resent_time + 2) begin
          return -1;
        end
      end
      return at;
    endfunction

    function void note_return_credit(model_completion entry, longint credited);
      if (entry.meets != null && entry.kind == KIND_RETURN) entry.meets.return_credits.push_back(credited);
    endfunction

    // A second return of the tag taken in the first cycle of the wait, 3 cycles after the first,
    // holds a 6-cycle re-send for one cycle. Credits follow takes by a fixed delay, so credit times
    // stand in for take times. Returns of one tag on two ports in one cycle can be taken in either
    // order, so the gap is checked both ways.
    function bit held_by_return(model_return entry);
      longint first;
      if (entry.completion == null) return 0;
      first = entry.completion.credited;
      if (first < 0) return 0;
      foreach (entry.return_credits[i]) begin
        if (entry.return_credits[i] == first + 3 || first == entry.return_credits[i] + 3) return 1;
      end
      return 0;
    endfunction

    // A completion that meets a waiting or parked launch is dropped when dispatch takes it at the
    // latest in the cycle before the re-sent packet is on a launch port, and otherwise completes the
    // launch as sent again. A parked launch waits again before it is sent, so one rule serves both.
    function string judge(model_completion entry, longint sent_again, longint now);
      longint earliest = earliest_take(entry, 1, now);
      longint taken = exact_take(entry, now);
      entry.meets = null;
      if (earliest >= sent_again || (taken >= 0 && taken >= sent_again)) begin
        complete(entry);
        return "";
      end
      if (taken >= 0 || (entry.credited >= 0 && entry.credited < sent_again)) return "";
      return $sformatf("the ports do not show whether the %s of tag %0d from cluster %0d, %0d cycles before the re-send, was taken before it",
                       (entry.kind == KIND_DONE) ? "done" : "return", entry.tag, entry.cluster, sent_again - entry.sent);
    endfunction

    // the same packet again, to the next cluster in turn after the one that returned it
    function string resend(int cluster, bit [127:0] packet, longint now, int index);
      model_return entry = returned[index];
      string problem = "";
      returned.delete(index);
      entry.resent_time = now;
      last_launch.time_seen = now;
      last_launch.cluster = cluster;
      last_launch.node = int'(packet[124:112]);
      last_launch.tag = int'(packet[111:104]);
      last_launch.depth = int'(packet[103:96]);
      last_launch.head = int'(packet[95:80]);
      last_launch.stride = int'(packet[79:64]);
      last_launch.count = int'(packet[63:48]);
      last_launch.address = longint'(packet[47:0]);
      last_launch_resent = 1;
      if (packet != entry.packet) begin
        problem = $sformatf("tag %0d was sent again as 0x%032h, returned as 0x%032h", entry.tag, packet, entry.packet);
      end else begin
        last_cluster = entry.cluster;
        problem = check_cluster(cluster, now);
        if (problem != "") problem = $sformatf("re-send of tag %0d: %s", entry.tag, problem);
      end
      tag_cluster[entry.tag] = cluster;
      launches_to[cluster]++;
      inflight_low[cluster]++;
      inflight_high[cluster]++;
      last_cluster = cluster;
      resends++;
      if (held_by_return(entry)) held_resends++;

      // completions that met the launch while it waited, of which one may return it again
      foreach (recent[i]) begin
        if (recent[i].meets == entry) begin
          int waiting = waiting_return(entry.tag);
          if (waiting >= 0) begin
            recent[i].meets = returned[waiting];
          end else begin
            string verdict = judge(recent[i], now, now);
            if (problem == "") problem = verdict;
          end
        end
      end
      return problem;
    endfunction

    function string completion_credit(int cluster, longint now);
      model_update update;
      model_completion entry;
      completion_credits[cluster]++;
      counting_credits[cluster] = 1;
      if (completion_credits[cluster] > completions_sent[cluster] + COMPLETION_QUEUE_DEPTH) begin
        return $sformatf("cluster %0d holds %0d completion credits, more than the %0d queue entries",
                         cluster, completion_credits[cluster] - completions_sent[cluster],
                         COMPLETION_QUEUE_DEPTH);
      end
      // credits beyond the first eight follow the completions in order
      if (completion_credits[cluster] > COMPLETION_QUEUE_DEPTH && completion_fifo[cluster].size() > 0) begin
        entry = completion_fifo[cluster].pop_front();
        entry.credited = now;
        // taken while its returned launch still waits or is parked, so dropped
        note_return_credit(entry, now);
        entry.meets = null;
        update = entry.update;
        begin
          model_return launch;
          if (update != null && $cast(launch, update)) begin
            int taken_returns = 0;
            launch.taken_time = now;
            foreach (returned[i]) if (returned[i].taken_time >= 0) taken_returns++;
            most_returned = maximum(most_returned, taken_returns);
          end
        end
        if (update != null) begin
          update.sure_time = now + update_settle + launch_latency;
          if (update.is_done) done_taken_times[update.cluster].push_back(now + credit_settle);
        end
      end
      return "";
    endfunction

    function void launch_credit(int cluster, longint now);
      if (counting_credits[cluster]) begin
        launch_credits[cluster]++;
        credit_times[cluster].push_back(now);
      end
    endfunction

    function void set_pressure(int value);
      pressure = value;
    endfunction

    // writes and updates come into force
    function void apply_node_write(model_write write);
      int node = write.node;
      case (write.field)
        FIELD_HEAD: head[node] = 16'(write.value);
        FIELD_TAIL: tail[node] = 16'(write.value);
        FIELD_FILL: begin
          fill[node] = minimum(65535, int'(write.value & 'hffff) + write.added);
          fill_written[node] = 1;
          unsettled_fill[node] = 0;
          foreach (updates[i]) if (updates[i].node == node && !updates[i].is_done) updates[i].amount = 0;
        end
        FIELD_PRODUCERS: begin
          producers[node] = int'(write.value & 'hff);
          unsettled_dones[node] = 0;
          foreach (updates[i]) if (updates[i].node == node && updates[i].is_done) updates[i].amount = 0;
        end
        FIELD_DEPTH: depth[node] = 8'(write.value);
        FIELD_BASE: base[node] = 40'(write.value);
        FIELD_STRIDE: stride[node] = 16'(write.value);
        default: ;
      endcase
    endfunction

    function void apply_dispatch_write(model_write write);
      if (write.field == CLUSTER_ENABLE) cluster_enable = int'(write.value);
      else cluster_limit[write.field - CLUSTER_LIMIT0] = int'(write.value);
    endfunction

    function void settle(longint now);
      foreach (node_writes[node]) begin
        while (node_writes[node].size() > 0 && node_writes[node][0].deadline <= now) begin
          apply_node_write(node_writes[node].pop_front());
        end
      end
      for (int b = 0; b < BANK_COUNT; b++) begin
        while (register_writes[b].size() > 0 && register_writes[b][0].deadline <= now) begin
          model_write write = register_writes[b].pop_front();
          bank_register[b][write.field] = int'(write.value);
        end
      end
      while (top_writes.size() > 0 && top_writes[0].deadline <= now) begin
        model_write write = top_writes.pop_front();
        bank_enable = int'(write.value);
      end
      while (dispatch_writes.size() > 0 && dispatch_writes[0].deadline <= now) begin
        apply_dispatch_write(dispatch_writes.pop_front());
      end
      for (int i = updates.size() - 1; i >= 0; i--) begin
        if (updates[i].sure_time <= now) begin
          if (updates[i].is_done) begin
            unsettled_dones[updates[i].node] = maximum(0, unsettled_dones[updates[i].node] - updates[i].amount);
          end else begin
            unsettled_fill[updates[i].node] = maximum(0, unsettled_fill[updates[i].node] - updates[i].amount);
          end
          updates.delete(i);
        end
      end
      while (recent.size() > 0 && recent[0].credited >= 0 && recent[0].credited < now - 200) void'(recent.pop_front());
      while (return_history.size() > 0 && return_history[0].resent_time < now - 200) void'(return_history.pop_front());
      for (int c = 0; c < CLUSTER_COUNT; c++) begin
        while (credit_times[c].size() > 0 && credit_times[c][0] + credit_settle <= now) void'(credit_times[c].pop_front());
        while (done_taken_times[c].size() > 0 && done_taken_times[c][0] <= now) begin
          void'(done_taken_times[c].pop_front());
          inflight_high[c]--;
        end
      end
    endfunction

    // views of a node as the bank may have seen it at the pick
    function node_view current_view(int node);
      node_view view;
      view.head = head[node];
      view.tail = tail[node];
      view.fill = fill[node];
      view.fill_low = maximum(0, fill[node] - unsettled_fill[node]);
      view.producers_low = producers[node];
      view.producers_high = producers[node] + unsettled_dones[node];
      view.depth = depth[node];
      view.base = base[node];
      view.stride = stride[node];
      view.fill_written = 0;
      return view;
    endfunction

    function node_view apply_to_view(node_view view, model_write write);
      case (write.field)
        FIELD_HEAD: view.head = 16'(write.value);
        FIELD_TAIL: view.tail = 16'(write.value);
        FIELD_FILL: begin
          view.fill_low = int'(write.value & 'hffff);
          view.fill = minimum(65535, view.fill_low + write.added);
          view.fill_written = 1;
        end
        FIELD_PRODUCERS: begin
          view.producers_low = int'(write.value & 'hff);
          view.producers_high = view.producers_low;
        end
        FIELD_DEPTH: view.depth = 8'(write.value);
        FIELD_BASE: view.base = 40'(write.value);
        FIELD_STRIDE: view.stride = 16'(write.value);
        default: ;
      endcase
      return view;
    endfunction

    function int level_of(int registers[BANK_REGISTER_COUNT]);
      return pressure_level(pressure, registers[PRESSURE_LEVEL1], registers[PRESSURE_LEVEL2],
                            registers[PRESSURE_LEVEL3]);
    endfunction

    // Without the threshold key the threshold stays at its reset value 0, so depth always dominates.
    function bit fill_first(int registers[BANK_REGISTER_COUNT]);
      return pressure < registers[PRESSURE_THRESHOLD];
    endfunction

    function int register_count();
      return threshold_key ? PRESSURE_THRESHOLD + 1 : PRESSURE_THRESHOLD;
    endfunction

    function int key_high(node_view view, int registers[BANK_REGISTER_COUNT]);
      return build_key(view.fill, view.producers_low, view.depth, registers[DEPTH_SHIFT],
                       registers[FILL_CAP], registers[PRODUCER_LIMIT], level_of(registers), fill_first(registers));
    endfunction

    function int key_low(node_view view, int registers[BANK_REGISTER_COUNT]);
      return build_key(view.fill_low, view.producers_high, view.depth, registers[DEPTH_SHIFT],
                       registers[FILL_CAP], registers[PRODUCER_LIMIT], level_of(registers), fill_first(registers));
    endfunction

    function int key_now(int node);
      int registers[BANK_REGISTER_COUNT];
      int bank = node / NODES_PER_BANK;
      foreach (registers[a]) registers[a] = bank_register[bank][a];
      return key_high(current_view(node), registers);
    endfunction

    function bit bank_possibly_enabled(int bank);
      if (bank_enable[bank]) return 1;
      foreach (top_writes[i]) if (top_writes[i].value[bank]) return 1;
      return 0;
    endfunction

    function bit cluster_possibly_enabled(int cluster);
      if (cluster_enable[cluster]) return 1;
      foreach (dispatch_writes[i]) begin
        if (dispatch_writes[i].field == CLUSTER_ENABLE && dispatch_writes[i].value[cluster]) return 1;
      end
      return 0;
    endfunction

    function int cluster_limit_high(int cluster);
      int limit = cluster_limit[cluster];
      foreach (dispatch_writes[i]) begin
        if (dispatch_writes[i].field == CLUSTER_LIMIT0 + cluster) limit = maximum(limit, int'(dispatch_writes[i].value));
      end
      return limit;
    endfunction

    function bit dispatch_settled();
      return dispatch_writes.size() == 0;
    endfunction

    function bit cluster_surely_qualifies(int cluster, longint now);
      longint sure_credits;
      if (!dispatch_settled()) return 0;
      if (!cluster_enable[cluster]) return 0;
      sure_credits = launch_credits[cluster] - credit_times[cluster].size() - launches_to[cluster];
      if (sure_credits < 1) return 0;
      if (inflight_high[cluster] >= cluster_limit[cluster]) return 0;
      return 1;
    endfunction

    // fills from one source reach the bank in order, so the fill at the pick is the settled
    // fill plus a prefix of each source's unsettled fills
    function bit count_possible(int node, int count, int batch, int room);
      int settled_fill = fill[node] - unsettled_fill[node];
      int sources[$];
      int amounts[$];
      bit reach[];
      bit next_reach[];
      int total = 0;
      sources.delete();
      amounts.delete();
      foreach (updates[i]) begin
        if (updates[i].node == node && !updates[i].is_done && updates[i].amount > 0) begin
          sources.push_back(updates[i].cluster);
          amounts.push_back(updates[i].amount);
          total += updates[i].amount;
        end
      end
      reach = new[total + 1];
      foreach (reach[s]) reach[s] = (s == 0);
      for (int source = -1; source < CLUSTER_COUNT; source++) begin
        int prefix;
        prefix = 0;
        next_reach = new[total + 1];
        foreach (next_reach[s]) next_reach[s] = reach[s];
        foreach (amounts[j]) begin
          if (sources[j] == source) begin
            prefix += amounts[j];
            for (int s = total - prefix; s >= 0; s--) if (reach[s]) next_reach[s + prefix] = 1;
          end
        end
        reach = next_reach;
      end
      foreach (reach[s]) begin
        if (reach[s] && minimum(minimum(settled_fill + s, batch), room) == count) return 1;
      end
      return 0;
    endfunction

    function string check_view(node_view view, int registers[BANK_REGISTER_COUNT], launch_record launch);
      int batch = (registers[BATCH_LIMIT] == 0) ? 1 : registers[BATCH_LIMIT];
      int room = 65536 - int'(view.head);
      int count_high = minimum(minimum(view.fill, batch), room);
      int count_low = minimum(minimum(view.fill_low, batch), room);
      longint address = longint'(view.base) + longint'(view.head) * longint'(view.stride);
      address = address & 48'hffff_ffff_ffff;
      if (launch.head != int'(view.head)) return $sformatf("head %0d, expected %0d", launch.head, view.head);
      if (launch.depth != int'(view.depth)) return $sformatf("depth %0d, expected %0d", launch.depth, view.depth);
      if (launch.stride != int'(view.stride)) return $sformatf("stride %0d, expected %0d", launch.stride, view.stride);
      if (launch.address != address) return $sformatf("record address 0x%0h, expected 0x%0h", launch.address, address);
      if (launch.count < 1) return "count 0";
      if (launch.count > count_high || launch.count < count_low
          || (!view.fill_written && view.fill_low != view.fill
              && !count_possible(launch.node, launch.count, batch, room))) begin
        return $sformatf("count %0d, expected %0d to %0d (fill %0d to %0d, batch limit %0d, %0d slots to the wrap)",
                         launch.count, count_low, count_high, view.fill_low, view.fill, batch, room);
      end
      if (view.producers_low >= registers[PRODUCER_LIMIT]) begin
        return $sformatf("producer count %0d is at the producer limit %0d", view.producers_low,
                         registers[PRODUCER_LIMIT]);
      end
      return "";
    endfunction

    // no node of the bank may surely hold a higher key than the launched one
    function string check_order(int bank, int node, node_view view, int registers[BANK_REGISTER_COUNT]);
      int picked = key_high(view, registers);
      for (int i = 0; i < active_nodes[bank].size(); i++) begin
        int other = active_nodes[bank][i];
        if (other != node) begin
          int rival = key_low(current_view(other), registers);
          if (rival > picked || (rival == picked && rival > 0 && other < node)) begin
            return $sformatf("node %0d was picked with key %0d while node %0d held key %0d",
                             node, picked, other, rival);
          end
        end
      end
      return "";
    endfunction

    function string check_cluster(int cluster, longint now);
      if (!cluster_possibly_enabled(cluster)) return $sformatf("cluster %0d is disabled", cluster);
      if (launch_credits[cluster] - launches_to[cluster] < 1) return $sformatf("cluster %0d holds no launch credit", cluster);
      if (inflight_low[cluster] >= cluster_limit_high(cluster)) begin
        return $sformatf("cluster %0d has %0d launches in flight, at its limit", cluster, inflight_low[cluster]);
      end
      if (last_cluster >= 0) begin
        for (int step = 1; step < CLUSTER_COUNT; step++) begin
          int skipped = (last_cluster + step) % CLUSTER_COUNT;
          if (skipped == cluster) break;
          if (cluster_surely_qualifies(skipped, now)) begin
            return $sformatf("cluster %0d was chosen after cluster %0d, but cluster %0d qualified", cluster,
                             last_cluster, skipped);
          end
        end
      end
      return "";
    endfunction

    // a launch is checked against every order in which pending writes may have reached the bank
    function string launch(int cluster, bit [127:0] packet, longint now);
      launch_record record;
      int node = int'(packet[124:112]);
      int bank = node / NODES_PER_BANK;
      int node_write_count;
      int register_write_count;
      string problem = "";
      string first_problem = "";
      bit found = 0;
      int chosen_node_writes = 0;
      int chosen_register_writes = 0;
      node_view view;
      node_view chosen_view;
      int registers[BANK_REGISTER_COUNT];
      int chosen_registers[BANK_REGISTER_COUNT];

      settle(now);
      foreach (returned[i]) if (returned[i].tag == int'(packet[111:104])) return resend(cluster, packet, now, i);
      last_launch_resent = 0;
      record.time_seen = now;
      record.cluster = cluster;
      record.node = node;
      record.tag = int'(packet[111:104]);
      record.depth = int'(packet[103:96]);
      record.head = int'(packet[95:80]);
      record.stride = int'(packet[79:64]);
      record.count = int'(packet[63:48]);
      record.address = longint'(packet[47:0]);
      last_launch = record;

      if (packet[127:125] != 0) problem = "bits [127:125] of the launch packet are not 0";
      else if (tag_busy[record.tag]) problem = $sformatf("tag %0d is already in flight for node %0d", record.tag,
                                                         tag_node[record.tag]);
      else if (tags_in_flight >= TAG_COUNT) problem = "more than 256 launches in flight";
      else problem = check_cluster(cluster, now);
      if (problem == "" && !bank_possibly_enabled(bank)) problem = $sformatf("bank %0d is disabled", bank);
      foreach (returned[i]) begin
        if (problem == "" && returned[i].taken_time >= 0 && now > returned[i].taken_time + return_settle) begin
          problem = $sformatf("a new launch went out %0d cycles after the return of tag %0d was taken, ahead of it",
                              now - returned[i].taken_time, returned[i].tag);
        end
      end
      tag_packet[record.tag] = packet;

      node_write_count = node_writes.exists(node) ? node_writes[node].size() : 0;
      register_write_count = register_writes[bank].size();
      for (int total = 0; total <= node_write_count + register_write_count && !found; total++) begin
        for (int applied = 0; applied <= total && !found; applied++) begin
          if (applied <= node_write_count && total - applied <= register_write_count) begin
            string view_problem;
            view = current_view(node);
            for (int a = 0; a < BANK_REGISTER_COUNT; a++) registers[a] = bank_register[bank][a];
            for (int w = 0; w < applied; w++) view = apply_to_view(view, node_writes[node][w]);
            for (int w = 0; w < total - applied; w++) begin
              registers[register_writes[bank][w].field] = int'(register_writes[bank][w].value);
            end
            view_problem = check_view(view, registers, record);
            if (view_problem == "") begin
              found = 1;
              chosen_node_writes = applied;
              chosen_register_writes = total - applied;
              chosen_view = view;
              for (int a = 0; a < BANK_REGISTER_COUNT; a++) chosen_registers[a] = registers[a];
            end else if (first_problem == "") begin
              first_problem = view_problem;
            end
          end
        end
      end
      if (problem == "" && !found) problem = $sformatf("launch of node %0d: %s", node, first_problem);
      if (problem == "" && order_check[bank]) problem = check_order(bank, node, chosen_view, chosen_registers);

      // the launch is booked as the block made it, so one fault is reported once
      for (int w = 0; w < chosen_node_writes; w++) apply_node_write(node_writes[node].pop_front());
      for (int w = 0; w < chosen_register_writes; w++) begin
        model_write write = register_writes[bank].pop_front();
        bank_register[bank][write.field] = int'(write.value);
      end
      if (!found) head[node] = 16'(record.head);
      head[node] += 16'(record.count);
      fill[node] -= record.count;
      records_out[node] += record.count;
      producers[node]++;
      if (!tag_busy[record.tag]) tags_in_flight++;
      tag_busy[record.tag] = 1;
      tag_node[record.tag] = node;
      tag_cluster[record.tag] = cluster;
      tag_ever_used[record.tag] = 1;
      launches_to[cluster]++;
      inflight_low[cluster]++;
      inflight_high[cluster]++;
      last_cluster = cluster;
      return problem;
    endfunction

    // nothing may be left once traffic has stopped
    function string drain_check();
      for (int b = 0; b < BANK_COUNT; b++) begin
        for (int i = 0; i < active_nodes[b].size(); i++) begin
          int node = active_nodes[b][i];
          if (fill[node] != 0 && producers[node] < bank_register[b][PRODUCER_LIMIT] && bank_enable[b]) begin
            return $sformatf("node %0d still holds %0d records with key %0d and was not launched", node,
                             fill[node], key_now(node));
          end
        end
      end
      return "";
    endfunction

    function string conservation_check();
      for (int b = 0; b < BANK_COUNT; b++) begin
        for (int i = 0; i < active_nodes[b].size(); i++) begin
          int node = active_nodes[b][i];
          if (!fill_written[node] && records_in[node] != records_out[node]) begin
            return $sformatf("node %0d: %0d records reported, %0d launched", node, records_in[node],
                             records_out[node]);
          end
          if (producers[node] != 0 && !fill_written[node]) begin
            return $sformatf("node %0d: producer count %0d after every launch ended", node, producers[node]);
          end
        end
      end
      if (returned.size() != 0) return $sformatf("the returned launch of tag %0d was not sent again", returned[0].tag);
      if (tags_in_flight != 0) return $sformatf("%0d tags still in flight", tags_in_flight);
      return "";
    endfunction

    function bit settled();
      if (updates.size() != 0 || top_writes.size() != 0 || dispatch_writes.size() != 0) return 0;
      foreach (node_writes[node]) if (node_writes[node].size() != 0) return 0;
      for (int b = 0; b < BANK_COUNT; b++) if (register_writes[b].size() != 0) return 0;
      return 1;
    endfunction

  endclass

endpackage
