package pifo_model_pkg;

  localparam int PORTS = 4;
  localparam int FLOWS = 2048;
  localparam int SUBLISTS = 40;
  localparam int CAPACITY = 320;
  localparam int VISIBLE_AFTER = 9;
  localparam int DEQUEUE_LATENCY = 3;
  localparam int DEQUEUE_LATENCY_MAX = 6;
  localparam int VTIME_LAG = 3;
  localparam int SWEEP_CYCLES = 2048;
  localparam int CODEWORD_BITS = 39;
  localparam int HISTORY_DEPTH = 1024;
  localparam longint STALE_LIMIT = 28700;

  localparam logic [31:0] ID_VALUE = 32'h5049_4630;
  localparam logic [31:0] CONFIG_VALUE = {16'(CAPACITY), 8'(PORTS), 8'(SUBLISTS)};

  typedef struct {
    logic [15:0] rank;
    logic [15:0] pointer;
    logic [10:0] flow;
    longint      accepted;
  } entry_t;

  typedef struct {
    bit          is_packet;
    logic [15:0] pointer;
    logic [10:0] flow;
    logic [13:0] length;
    logic [5:0]  cost;
    longint      accepted;
  } operation_t;

  typedef struct {
    longint      cause;
    logic [10:0] flow;
    longint      finish_before;
    logic [5:0]  cost_before;
    longint      finish_after;
    logic [5:0]  cost_after;
  } change_t;

  typedef struct {
    longint cycle;
    longint value;
  } vtime_point_t;

  // a ahead of b in 16-bit serial order
  function automatic bit serial_before(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference >= 16'h8000;
  endfunction

  function automatic longint tag_increment(logic [13:0] length, logic [5:0] cost);
    longint product;
    longint value;
    product = longint'(length) * (4 + longint'(cost[1:0]));
    value = product >> (4 + int'(cost[5:2]));
    return (value == 0) ? 1 : value;
  endfunction

  function automatic logic [38:0] flip_mask(logic [17:0] inject);
    logic [38:0] mask;
    logic [5:0] first;
    logic [5:0] second;
    mask = '0;
    first = inject[5:0];
    second = inject[13:8];
    if (inject[17:16] == 2'd1 || inject[17:16] == 2'd2) begin
      if (first < CODEWORD_BITS) mask[first] = ~mask[first];
    end
    if (inject[17:16] == 2'd2) begin
      if (second < CODEWORD_BITS) mask[second] = ~mask[second];
    end
    return mask;
  endfunction

  class port_model;

    longint      finish [FLOWS];
    logic [5:0]  cost [FLOWS];
    logic [38:0] flips [FLOWS];

    // virtual time is kept unwrapped, the port sees its low 16 bits
    longint vtime;

    entry_t       queue[$];
    operation_t   pending[$];
    longint       recent[$];
    logic [15:0]  expected[$];
    change_t      changes[$];
    vtime_point_t vtime_log[$];

    longint      inserted;
    longint      dequeued;
    longint      ecc_corrected;
    longint      ecc_uncorrected;
    logic [31:0] ecc_flow;
    logic [17:0] inject;
    bit          cost_applied;

    function new();
      clear();
    endfunction

    function void clear();
      for (int f = 0; f < FLOWS; f++) begin
        finish[f] = 0;
        cost[f] = '0;
        flips[f] = '0;
      end
      vtime = 0;
      queue.delete();
      pending.delete();
      recent.delete();
      expected.delete();
      changes.delete();
      vtime_log.delete();
      vtime_log.push_back('{cycle: 0, value: 0});
      inserted = 0;
      dequeued = 0;
      ecc_corrected = 0;
      ecc_uncorrected = 0;
      ecc_flow = '0;
      inject = '0;
      cost_applied = 0;
    endfunction

    function port_model copy();
      port_model other;
      other = new();
      for (int f = 0; f < FLOWS; f++) begin
        other.finish[f] = finish[f];
        other.cost[f] = cost[f];
        other.flips[f] = flips[f];
      end
      other.vtime = vtime;
      other.queue = queue;
      other.pending = pending;
      other.recent = recent;
      other.expected = expected;
      other.changes = changes;
      other.vtime_log = vtime_log;
      other.inserted = inserted;
      other.dequeued = dequeued;
      other.ecc_corrected = ecc_corrected;
      other.ecc_uncorrected = ecc_uncorrected;
      other.ecc_flow = ecc_flow;
      other.inject = inject;
      other.cost_applied = cost_applied;
      return other;
    endfunction

    // two candidates that can no longer be told apart
    function bit same_as(port_model other);
      if (vtime != other.vtime || inserted != other.inserted || dequeued != other.dequeued) return 0;
      if (queue.size() != other.queue.size() || pending.size() != other.pending.size()) return 0;
      if (expected.size() != other.expected.size()) return 0;
      if (ecc_corrected != other.ecc_corrected || ecc_uncorrected != other.ecc_uncorrected) return 0;
      foreach (queue[i]) begin
        if (queue[i].rank != other.queue[i].rank || queue[i].pointer != other.queue[i].pointer) return 0;
      end
      foreach (pending[i]) begin
        if (pending[i] != other.pending[i]) return 0;
      end
      foreach (expected[i]) begin
        if (expected[i] !== other.expected[i]) return 0;
      end
      // a loop, since a whole-array compare unrolls into thousands of lines of C++
      for (int f = 0; f < FLOWS; f++) begin
        if (finish[f] != other.finish[f] || cost[f] != other.cost[f] || flips[f] != other.flips[f]) return 0;
      end
      return 1;
    endfunction

    function longint occupancy();
      return inserted - dequeued;
    endfunction

    // descriptors accepted in cycle - VISIBLE_AFTER or earlier and not yet claimed
    function longint visible(longint cycle);
      while (recent.size() > 0 && recent[0] <= cycle - VISIBLE_AFTER) begin
        void'(recent.pop_front());
      end
      return inserted - longint'(recent.size()) - dequeued;
    endfunction

    function logic [15:0] vtime_at(longint cycle);
      longint value;
      value = vtime_log[0].value;
      foreach (vtime_log[i]) begin
        if (vtime_log[i].cycle <= cycle) value = vtime_log[i].value;
      end
      return value[15:0];
    endfunction

    function longint vtime_unwrapped_at(longint cycle);
      longint value;
      value = vtime_log[0].value;
      foreach (vtime_log[i]) begin
        if (vtime_log[i].cycle <= cycle) value = vtime_log[i].value;
      end
      return value;
    endfunction

    function void accept(longint cycle, logic [47:0] descriptor);
      operation_t operation;
      operation.is_packet = 1;
      operation.pointer = descriptor[15:0];
      operation.flow = descriptor[26:16];
      operation.length = descriptor[40:27];
      operation.cost = '0;
      operation.accepted = cycle;
      pending.push_back(operation);
      recent.push_back(cycle);
      inserted++;
    endfunction

    function void queue_cost_write(longint cycle, logic [10:0] flow, logic [5:0] value);
      operation_t operation;
      operation.is_packet = 0;
      operation.pointer = '0;
      operation.flow = flow;
      operation.length = '0;
      operation.cost = value;
      operation.accepted = cycle;
      pending.push_back(operation);
      cost_applied = 1;
    endfunction

    function void record(longint cause, logic [10:0] flow, longint finish_before, logic [5:0] cost_before);
      change_t change;
      change.cause = cause;
      change.flow = flow;
      change.finish_before = finish_before;
      change.cost_before = cost_before;
      change.finish_after = finish[flow];
      change.cost_after = cost[flow];
      changes.push_back(change);
      if (changes.size() > HISTORY_DEPTH) void'(changes.pop_front());
    endfunction

    // the reserved mode 3 flips nothing and stays set
    function logic [38:0] take_inject();
      logic [38:0] mask;
      mask = flip_mask(inject);
      if (inject[17:16] != 2'd3) inject[17:16] = 2'd0;
      return mask;
    endfunction

    function longint clamp(longint value);
      if ((value >>> 10) >= vtime + 32768) return (vtime + 32767) <<< 10;
      return value;
    endfunction

    // rank the packet, then write the flow word back
    function void rank_packet(operation_t operation);
      longint base;
      longint start;
      longint old_finish;
      logic [5:0] code;
      logic [5:0] old_cost;
      int errors;
      entry_t entry;
      int position;

      base = vtime <<< 10;
      old_finish = finish[operation.flow];
      old_cost = cost[operation.flow];
      code = cost[operation.flow];
      errors = $countones(flips[operation.flow]);

      if (errors >= 2) begin
        start = base;
        code = '0;
        ecc_uncorrected++;
        ecc_flow = {1'b1, 20'd0, operation.flow};
      end else begin
        if (errors == 1) ecc_corrected++;
        start = (old_finish > base) ? old_finish : base;
      end

      finish[operation.flow] = clamp(start + tag_increment(operation.length, code));
      cost[operation.flow] = code;
      flips[operation.flow] = take_inject();
      record(operation.accepted, operation.flow, old_finish, old_cost);

      entry.rank = 16'(start >>> 10);
      entry.pointer = operation.pointer;
      entry.flow = operation.flow;
      entry.accepted = operation.accepted;
      position = queue.size();
      while (position > 0 && serial_before(entry.rank, queue[position - 1].rank)) position--;
      queue.insert(position, entry);
    endfunction

    function void apply_cost(operation_t operation);
      longint old_finish;
      logic [5:0] old_cost;
      int errors;
      old_finish = finish[operation.flow];
      old_cost = cost[operation.flow];
      errors = $countones(flips[operation.flow]);
      if (errors >= 2) begin
        finish[operation.flow] = vtime <<< 10;
        ecc_uncorrected++;
        ecc_flow = {1'b1, 20'd0, operation.flow};
      end else if (errors == 1) begin
        ecc_corrected++;
      end
      cost[operation.flow] = operation.cost;
      flips[operation.flow] = take_inject();
      record(operation.accepted, operation.flow, old_finish, old_cost);
    endfunction

    // rank every packet accepted VTIME_LAG or more cycles ago, in order
    function void advance(longint cycle);
      while (pending.size() > 0) begin
        if (pending[0].is_packet && pending[0].accepted + VTIME_LAG > cycle) break;
        if (pending[0].is_packet) rank_packet(pending[0]);
        else apply_cost(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    // take the smallest visible rank, oldest first among equals
    function bit dequeue(longint cycle, output entry_t entry);
      logic [15:0] difference;
      foreach (queue[i]) begin
        if (queue[i].accepted <= cycle - VISIBLE_AFTER) begin
          entry = queue[i];
          queue.delete(i);
          dequeued++;
          expected.push_back(entry.pointer);
          difference = entry.rank - vtime[15:0];
          if (difference != 0 && difference < 16'h8000) begin
            vtime += longint'(difference);
            vtime_log.push_back('{cycle: cycle, value: vtime});
            if (vtime_log.size() > 64) void'(vtime_log.pop_front());
          end
          return 1;
        end
      end
      dequeued++;
      expected.push_back('x);
      return 0;
    endfunction

    // an AXI read of a flow word, with its error handling
    function void read_flow(logic [10:0] flow);
      int errors;
      longint old_finish;
      logic [5:0] old_cost;
      errors = $countones(flips[flow]);
      if (errors == 1) begin
        ecc_corrected++;
        flips[flow] = '0;
      end else if (errors >= 2) begin
        old_finish = finish[flow];
        old_cost = cost[flow];
        ecc_uncorrected++;
        ecc_flow = {1'b1, 20'd0, flow};
        finish[flow] = vtime <<< 10;
        cost[flow] = '0;
        flips[flow] = '0;
        record(-1, flow, old_finish, old_cost);
      end
    endfunction

    function logic [31:0] flow_word(longint value, logic [5:0] code);
      return {value[25:0], code};
    endfunction

    // a read is right when it matches the word at some packet boundary inside its window
    function bit flow_read_matches(logic [10:0] flow, logic [31:0] data, longint first, longint last);
      bit found;
      bit any;
      found = 0;
      any = 0;
      foreach (changes[i]) begin
        if (changes[i].flow == flow && changes[i].cause >= first) begin
          if (!any) found |= stale_match(data, changes[i].finish_before, changes[i].cost_before);
          any = 1;
          if (changes[i].cause <= last) found |= stale_match(data, changes[i].finish_after, changes[i].cost_after);
        end
      end
      if (!any) found = stale_match(data, finish[flow], cost[flow]);
      return found;
    endfunction

    // a finish tag behind the virtual time reads as itself or as a later refresh,
    // and every write of the word keeps it within the sweep's bound of vtime
    function bit stale_match(logic [31:0] data, longint value, logic [5:0] code);
      logic [15:0] age;
      longint tag;
      if (data[5:0] != code) return 0;
      if (value >= (vtime <<< 10)) return data == flow_word(value, code);
      age = vtime[15:0] - data[31:16];
      if (age >= 16'h8000 || longint'(age) > STALE_LIMIT) return 0;
      tag = vtime - longint'(age);
      if (tag == (value >>> 10) && data[15:6] == value[9:0]) return 1;
      return data[15:6] == 0 && tag >= (value >>> 10);
    endfunction

  endclass

endpackage
