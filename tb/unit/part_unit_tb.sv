`timescale 1ns/1ps

module part_unit_tb;

  import pifo_pkg::*;

  localparam int LIMIT = CAPACITY;
  localparam int WINDOW = 16'h4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable = 1'b1;
  logic part_clk;
  logic [1:0] slot_phase = 2'd0;
  logic ins_valid = 1'b0;
  logic [15:0] ins_rank = '0;
  logic [15:0] ins_ptr = '0;
  logic deq_valid = 1'b0;
  logic deq_ptr_valid;
  logic [15:0] deq_ptr;
  logic [15:0] deq_rank;
  logic busy;
  logic [15:0] scan_out;

  real half_period = 0.56;

  always #(half_period) clk = ~clk;

  ICGx1_ASAP7_75t_R u_root_gate (
    .GCLK(part_clk),
    .ENA(gate_enable),
    .SE(1'b0),
    .CLK(clk)
  );

  pifo_partition dut (
    .core_clk(part_clk),
    .core_rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .slot_phase(slot_phase),
    .ins_valid(ins_valid),
    .ins_rank(ins_rank),
    .ins_ptr(ins_ptr),
    .deq_valid(deq_valid),
    .deq_ptr_valid(deq_ptr_valid),
    .deq_ptr(deq_ptr),
    .deq_rank(deq_rank),
    .busy(busy)
  );

  // reference model: unordered store, smallest serial rank wins, ties by arrival
  logic [15:0] model_rank [1024];
  logic [15:0] model_ptr [1024];
  int unsigned model_order [1024];
  int model_size = 0;
  int unsigned arrivals = 0;
  logic [15:0] virtual_time = '0;

  function automatic bit rank_before(logic [15:0] a, logic [15:0] b);
    logic [15:0] gap;
    gap = a - b;
    return gap[15];
  endfunction

  function automatic int model_smallest();
    int best;
    best = 0;
    for (int i = 1; i < model_size; i++) begin
      if (rank_before(model_rank[i], model_rank[best]) ||
          (model_rank[i] == model_rank[best] && model_order[i] < model_order[best])) begin
        best = i;
      end
    end
    return best;
  endfunction

  // slot plan, decided one slot ahead so the root gate can open in time
  typedef enum int {RANDOM, ASCENDING, DESCENDING, EQUAL, SAWTOOTH, CLUSTER, NARROW} pattern_t;

  pattern_t pattern = RANDOM;
  int insert_percent = 50;
  int dequeue_percent = 50;
  int idle_percent = 0;
  int sequence_step = 0;
  logic [15:0] pattern_base = '0;

  bit plan_insert = 1'b0;
  bit plan_dequeue = 1'b0;
  logic [15:0] plan_rank;
  bit expect_valid = 1'b0;
  logic [15:0] expect_ptr;
  logic [15:0] expect_rank;
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned dequeues = 0;
  int unsigned inserts = 0;
  int unsigned gated_cycles = 0;

  function automatic logic [15:0] next_rank();
    logic [15:0] offset;
    case (pattern)
      ASCENDING: offset = 16'(sequence_step % WINDOW);
      DESCENDING: offset = 16'(WINDOW - 1 - (sequence_step % WINDOW));
      EQUAL: offset = 16'h0100;
      SAWTOOTH: offset = 16'((sequence_step % 23) * 97 + (sequence_step / 23) % 5);
      CLUSTER: offset = 16'(($urandom % 4) * 1000);
      NARROW: offset = 16'($urandom % 24);
      default: offset = 16'($urandom % WINDOW);
    endcase
    sequence_step++;
    // keep every queued rank within the serial window
    if (pattern == RANDOM || pattern == CLUSTER || pattern == NARROW) begin
      return virtual_time + offset;
    end
    return pattern_base + offset;
  endfunction

  // directed slots: offset from the scenario base, or -1 for no insert
  int script_offset [$];
  bit script_dequeue [$];

  task automatic plan_slot(input int slot_occupancy);
    int occupancy;
    occupancy = slot_occupancy;
    plan_insert = 1'b0;
    plan_dequeue = 1'b0;
    if (script_offset.size() > 0) begin
      int offset;
      offset = script_offset.pop_front();
      plan_dequeue = script_dequeue.pop_front();
      if (offset >= 0) begin
        plan_insert = 1'b1;
        plan_rank = pattern_base + 16'(offset);
      end
      return;
    end
    if (($urandom % 100) < idle_percent) begin
      return;
    end
    if (occupancy < LIMIT && ($urandom % 100) < insert_percent) begin
      plan_insert = 1'b1;
      plan_rank = next_rank();
      occupancy++;
    end
    if (occupancy > 0 && ($urandom % 100) < dequeue_percent) begin
      plan_dequeue = 1'b1;
    end
  endtask

  // drive and check at the falling edge, away from both clocks' rising edges
  always @(negedge clk) begin
    if (rst_n) begin
      if (deq_ptr_valid !== expect_valid) begin
        $display("BENCH FAIL cycle %0d: deq_ptr_valid %b, expected %b", cycle, deq_ptr_valid, expect_valid);
        errors++;
      end else if (expect_valid && (deq_ptr !== expect_ptr || deq_rank !== expect_rank)) begin
        $display("BENCH FAIL cycle %0d: dequeued ptr %h rank %h, expected ptr %h rank %h",
                 cycle, deq_ptr, deq_rank, expect_ptr, expect_rank);
        errors++;
      end
    end
    expect_valid = 1'b0;

    ins_valid = 1'b0;
    deq_valid = 1'b0;
    if (rst_n) begin
      slot_phase = 2'(cycle % 3);
      if (slot_phase == 2'd0 && plan_insert) begin
        ins_valid = 1'b1;
        ins_rank = plan_rank;
        ins_ptr = 16'(arrivals);
        model_rank[model_size] = plan_rank;
        model_ptr[model_size] = 16'(arrivals);
        model_order[model_size] = arrivals;
        model_size++;
        arrivals++;
        inserts++;
      end
      if (slot_phase == 2'd1 && plan_dequeue) begin
        int best;
        deq_valid = 1'b1;
        best = model_smallest();
        expect_valid = 1'b1;
        expect_ptr = model_ptr[best];
        expect_rank = model_rank[best];
        virtual_time = model_rank[best];
        model_size--;
        model_rank[best] = model_rank[model_size];
        model_ptr[best] = model_ptr[model_size];
        model_order[best] = model_order[model_size];
        dequeues++;
      end
      if (slot_phase == 2'd2) begin
        plan_slot(model_size);
      end
      cycle++;
    end
  end

  // root gate as the slice keeps it: open for reset, busy, and the cycle before and of each request
  always @(posedge clk) begin
    gate_enable <= !rst_n || busy || ins_valid || deq_valid ||
                   (slot_phase == 2'd2 && plan_insert) || (slot_phase == 2'd0 && plan_dequeue);
    if (!gate_enable) begin
      gated_cycles++;
    end
  end

  // hazard and corner coverage, read from inside the partition
  int unsigned hit_sram_split_lower = 0;
  int unsigned hit_sram_split_upper = 0;
  int unsigned hit_head_split_spill = 0;
  int unsigned hit_head_split_alone = 0;
  int unsigned hit_next_split = 0;
  int unsigned hit_next_split_refill = 0;
  int unsigned hit_prefetch = 0;
  int unsigned hit_prefetch_offset = 0;
  int unsigned hit_collision_plain = 0;
  int unsigned hit_collision_lower = 0;
  int unsigned hit_collision_upper = 0;
  int unsigned hit_spill_loading = 0;
  int unsigned hit_next_loading = 0;
  int unsigned hit_offset_insert = 0;
  int unsigned hit_read_after_write = 0;
  int unsigned hit_read_new_row = 0;
  int unsigned max_positions = 0;
  logic [5:0] last_write_row;
  logic [5:0] last_split_row;
  int unsigned last_write_cycle = 0;
  int unsigned last_split_cycle = 0;

  always @(posedge part_clk) begin
    if (rst_n) begin
      if (dut.insert_c && dut.split_c && dut.sram_c) begin
        if (dut.lower_half) hit_sram_split_lower++;
        else hit_sram_split_upper++;
      end
      if (dut.spill_b) hit_head_split_spill++;
      if (dut.insert_head && dut.full && !dut.valid[1]) hit_head_split_alone++;
      if (dut.upper_b) hit_next_split++;
      if (dut.insert_next && dut.full && dut.head_empty) hit_next_split_refill++;
      if (dut.prefetch) hit_prefetch++;
      if (dut.prefetch && dut.offset[2]) hit_prefetch_offset++;
      if (dut.collision && !dut.split_c) hit_collision_plain++;
      if (dut.collision && dut.split_c && dut.lower_half) hit_collision_lower++;
      if (dut.collision && dut.split_c && !dut.lower_half) hit_collision_upper++;
      if (dut.spill_b && dut.loading) hit_spill_loading++;
      if (dut.insert_next && dut.loading) hit_next_loading++;
      if (dut.read_b && dut.selected_offset) hit_offset_insert++;
      if (dut.read_b && dut.selected_row == last_write_row && cycle - last_write_cycle <= 3) hit_read_after_write++;
      if (dut.read_b && dut.selected_row == last_split_row && cycle - last_split_cycle <= 3) hit_read_new_row++;
      if (dut.ram_enable && dut.ram_write) begin
        last_write_row = dut.ram_address;
        last_write_cycle = cycle;
        if (dut.write_b || dut.split_c) begin
          last_split_row = dut.ram_address;
          last_split_cycle = cycle;
        end
      end
      if ($countones(dut.valid) > max_positions) max_positions = $countones(dut.valid);
    end
  end

  task automatic run_slots(input int slots);
    repeat (slots * 3) @(negedge clk);
  endtask

  task automatic drain();
    insert_percent = 0;
    dequeue_percent = 100;
    while (model_size > 0) begin
      run_slots(1);
    end
    run_slots(3);
  endtask

  task automatic fill(input pattern_t fill_pattern);
    pattern = fill_pattern;
    pattern_base = virtual_time;
    sequence_step = 0;
    insert_percent = 100;
    dequeue_percent = 0;
    while (model_size < LIMIT) begin
      run_slots(1);
    end
    run_slots(2);
  endtask

  task automatic script(input int offset, input bit dequeue);
    script_offset.push_back(offset);
    script_dequeue.push_back(dequeue);
  endtask

  task automatic run_script();
    while (script_offset.size() > 0) begin
      run_slots(1);
    end
    run_slots(2);
  endtask

  // head 1, next 8, position 2 (in sram) full, then one slot that inserts into position 2 and empties the head
  task automatic refill_scenario(input int last_offset, input bit fill_second);
    pattern_base = virtual_time;
    for (int i = 0; i <= 32; i++) begin
      script(10 * i, 1'b0);
    end
    if (fill_second) begin
      for (int i = 1; i <= 8; i++) begin
        script(230 + i, 1'b0);
      end
    end
    for (int i = 0; i < 7; i++) begin
      script(-1, 1'b1);
    end
    script(last_offset, 1'b1);
    run_script();
    drain();
  endtask

  // split of a row in sram, then an insert into the new row in the next slot
  task automatic split_scenario(input int split_offset, input int follow_offset);
    pattern_base = virtual_time;
    for (int i = 0; i <= 32; i++) begin
      script(10 * i, 1'b0);
    end
    for (int i = 1; i <= 8; i++) begin
      script(230 + i, 1'b0);
    end
    script(split_offset, 1'b0);
    script(follow_offset, 1'b0);
    script(follow_offset, 1'b0);
    run_script();
    drain();
  endtask

  // next full and the head down to one entry, then an insert that splits next while the head empties
  task automatic next_split_scenario();
    pattern_base = virtual_time;
    for (int i = 0; i <= 23; i++) begin
      script(10 * i, 1'b0);
    end
    for (int i = 0; i < 7; i++) begin
      script(-1, 1'b1);
    end
    script(235, 1'b1);
    run_script();
    drain();
  endtask

  // the head empties into a full next, and the following insert splits the head while next still loads
  task automatic spill_scenario();
    pattern_base = virtual_time;
    for (int i = 0; i <= 32; i++) begin
      script(10 * i, 1'b0);
    end
    for (int i = 1; i <= 8; i++) begin
      script(150 + i, 1'b0);
    end
    for (int i = 0; i < 7; i++) begin
      script(-1, 1'b1);
    end
    script(-1, 1'b1);
    script(155, 1'b0);
    run_script();
    drain();
  endtask

  int unsigned seed = 1;
  int unsigned sustained_cycles = 100000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sustained=%d", sustained_cycles));
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_slots(2);

    // directed hazards
    refill_scenario(165, 1'b1);
    refill_scenario(235, 1'b1);
    refill_scenario(165, 1'b0);
    split_scenario(165, 232);
    split_scenario(235, 236);
    split_scenario(165, 160);
    next_split_scenario();
    spill_scenario();
    $display("directed: collision plain %0d lower %0d upper %0d, sram split lower %0d upper %0d, read of new row %0d, offset row insert %0d, next split with refill %0d, spill while loading %0d",
             hit_collision_plain, hit_collision_lower, hit_collision_upper, hit_sram_split_lower,
             hit_sram_split_upper, hit_read_new_row, hit_offset_insert, hit_next_split_refill, hit_spill_loading);

    // adversarial fills to capacity, each drained in order
    for (int p = RANDOM; p <= NARROW; p++) begin
      fill(pattern_t'(p));
      drain();
    end

    // at capacity, one insert and one extract in every slot
    for (int p = RANDOM; p <= NARROW; p++) begin
      fill(pattern_t'(p));
      pattern = pattern_t'(p);
      pattern_base = virtual_time;
      insert_percent = 100;
      dequeue_percent = 100;
      run_slots(1500);
      drain();
    end

    // random traffic with idle gaps so the root gate closes
    pattern = RANDOM;
    for (int round = 0; round < 6; round++) begin
      insert_percent = 55 + round * 5;
      dequeue_percent = 50;
      idle_percent = 30;
      run_slots(3000);
      insert_percent = 45;
      dequeue_percent = 70;
      run_slots(2000);
    end
    idle_percent = 0;
    pattern = NARROW;
    insert_percent = 70;
    dequeue_percent = 60;
    run_slots(4000);
    drain();

    // sustained full rate with random ranks
    pattern = RANDOM;
    fill(RANDOM);
    pattern = RANDOM;
    insert_percent = 100;
    dequeue_percent = 100;
    run_slots(int'(sustained_cycles / 3));
    drain();

    $display("inserts %0d dequeues %0d gated cycles %0d most positions %0d", inserts, dequeues, gated_cycles, max_positions);
    $display("sram split lower %0d upper %0d, head split spill %0d alone %0d, next split %0d with refill %0d",
             hit_sram_split_lower, hit_sram_split_upper, hit_head_split_spill, hit_head_split_alone,
             hit_next_split, hit_next_split_refill);
    $display("prefetch %0d offset %0d, collision plain %0d lower %0d upper %0d",
             hit_prefetch, hit_prefetch_offset, hit_collision_plain, hit_collision_lower, hit_collision_upper);
    $display("spill while loading %0d, next insert while loading %0d, offset row insert %0d, read after write %0d, read of new row %0d",
             hit_spill_loading, hit_next_loading, hit_offset_insert, hit_read_after_write, hit_read_new_row);

    if (hit_sram_split_lower == 0 || hit_sram_split_upper == 0 || hit_head_split_spill == 0 ||
        hit_head_split_alone == 0 || hit_next_split == 0 || hit_next_split_refill == 0 ||
        hit_prefetch == 0 || hit_prefetch_offset == 0 || hit_collision_plain == 0 ||
        hit_collision_lower == 0 || hit_collision_upper == 0 || hit_spill_loading == 0 ||
        hit_next_loading == 0 || hit_offset_insert == 0 || hit_read_after_write == 0 ||
        hit_read_new_row == 0) begin
      $display("BENCH FAIL: a corner case was never reached");
      errors++;
    end
    if (gated_cycles == 0) begin
      $display("BENCH FAIL: the root gate never closed");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
