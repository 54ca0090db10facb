module pifo_partition
  import pifo_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched by the flow
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                  slot_phase,
  input  logic                        ins_valid,
  input  logic [RANK_BITS-1:0]        ins_rank,
  input  logic [PTR_BITS-1:0]         ins_ptr,
  input  logic                        deq_valid,
  output logic                        deq_ptr_valid,
  output logic [PTR_BITS-1:0]         deq_ptr,
  output logic [RANK_BITS-1:0]        deq_rank,
  output logic                        busy
);

  localparam int ENTRY_BITS = RANK_BITS + PTR_BITS;
  localparam int ROW_DATA_BITS = SUBLIST_ENTRIES * ENTRY_BITS;
  localparam int COUNT_BITS = $clog2(SUBLIST_ENTRIES) + 1;
  localparam int ROW_BITS = $clog2(SRAM_ROWS);
  localparam int HALF = SUBLIST_ENTRIES / 2;

  typedef logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] row_t;
  typedef logic [SUBLIST_ENTRIES:0][ENTRY_BITS-1:0] merged_t;

  assign scan_out = '0;

  // minima array
  logic before_next;
  logic [SUBLISTS-1:0] at_or_below;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUBLISTS-1:0] valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [SUBLISTS-1:0][COUNT_BITS-1:0] count;
  logic [SUBLISTS-1:0][ROW_BITS-1:0] row;
  logic [SUBLISTS-1:0] offset;

  // insert pipeline
  logic [ENTRY_BITS-1:0] entry_q;
  logic [1:0][RANK_BITS-1:0] compare_rank;
  logic insert_b;
  logic insert_c;
  logic insert_w;
  logic dequeue_c;
  logic head_empty_c;
  logic split_c;
  logic sram_c;
  logic at_next_c;
  logic at_second_c;
  logic [ROW_BITS-1:0] row_c;
  logic offset_c;
  logic [ROW_BITS-1:0] new_row_c;
  logic lower_half_c;
  logic [RANK_BITS-1:0] upper_minimum_c;
  logic load_next_w;
  logic cancel_w;
  logic prefetch_a;
  logic loading;
  logic prefetch_offset;

  // insert selects with one copy per entry
  logic [SUBLIST_ENTRIES-1:0] pick_head;
  logic [SUBLIST_ENTRIES-1:0] pick_head_c;
  logic [SUBLIST_ENTRIES-1:0] insert_copy;
  logic [SUBLIST_ENTRIES-1:0] head_insert;
  logic [SUBLIST_ENTRIES-1:0] next_insert;
  logic [SUBLIST_ENTRIES-1:0] upper_select;
  logic [SUBLIST_ENTRIES-1:0] head_insert_c;
  logic [SUBLIST_ENTRIES-1:0] next_insert_c;
  logic [SUBLIST_ENTRIES-1:0] flop_split_c;
  logic [SUBLIST_ENTRIES-1:0] dequeue_copy_c;
  logic [SUBLIST_ENTRIES-1:0] head_empty_copy_c;
  logic [SUBLIST_ENTRIES-1:0] spill_c;
  logic [SUBLIST_ENTRIES-1:0] upper_c;
  (* keep *) logic [SUBLIST_ENTRIES-1:0] write_next;
  (* keep *) logic [SUBLIST_ENTRIES-1:0] write_upper;
  (* keep *) logic [SUBLIST_ENTRIES-1:0] write_merged;

  // stage b decode
  logic [SUBLISTS-1:0] selected;
  logic [COUNT_BITS-1:0] selected_count;
  logic [ROW_BITS-1:0] selected_row;
  logic selected_offset;
  logic at_head;
  logic at_next;
  logic in_sram;
  logic at_second;
  logic full;
  logic insert_head;
  logic insert_next;
  logic head_empty;
  logic allocate;
  logic read_b;
  logic spill_b;
  logic upper_b;
  logic write_b;
  logic write_c;
  logic insert_head_c;
  logic insert_next_c;

  // stage c and w
  logic [RANK_BITS-1:0] stored_middle;
  logic [SUBLIST_ENTRIES-1:0][RANK_BITS-1:0] stored_rank;
  logic [SUBLIST_ENTRIES-1:0] compare_sram;
  logic [SUBLIST_ENTRIES-1:0][RANK_BITS-1:0] compare_other;
  logic [SUBLIST_ENTRIES-1:0] compare_filled;
  logic [SUBLIST_ENTRIES-1:0] below;
  logic [SUBLIST_ENTRIES-1:0] keep_now;
  logic [SUBLIST_ENTRIES-1:0] keep_q;
  logic stored_lower;
  logic first_below;
  logic [SUBLIST_ENTRIES-1:0] filled_sram;
  logic [SUBLIST_ENTRIES-1:0] pick_sram;
  logic [HALF-1:0] view_high;
  logic [SUBLIST_ENTRIES-1:0] upper_write_w;
  logic lower_half;
  logic [RANK_BITS-1:0] upper_minimum;
  logic prefetch;
  logic collision;
  logic release_row;
  logic [ROW_BITS-1:0] released;
  logic write_w;

  // datapath
  logic [ROW_BITS-1:0] candidate;
  row_t head;
  row_t next_q;
  row_t sram_view;
  row_t place_row;
  merged_t merged;
  logic place_lower;
  row_t upper;
  logic [ENTRY_BITS-1:0] head_first;
  row_t prefetched;

  logic ram_enable;
  logic ram_write;
  logic [ROW_BITS-1:0] ram_address;
  row_t ram_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [ROW_DATA_BITS-1:0] macro_data;
  // verilator lint_on UNUSEDSIGNAL
  row_t read_data;

  part_minima u_minima (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .compare(ins_valid),
    .rank(ins_rank),
    .before_next(before_next),
    .at_or_below(at_or_below),
    .valid(valid),
    .count(count),
    .row(row),
    .offset(offset),
    .update(insert_c | dequeue_c),
    .insert(insert_c),
    .split(split_c),
    .from_sram(sram_c),
    .lower_half(lower_half),
    .upper_minimum(upper_minimum),
    .new_row(new_row_c),
    .selected_row(row_c),
    .dequeue(dequeue_c),
    .head_empty(head_empty_c)
  );

  // stage a: the minima compare runs in part_minima, the entry waits here. the row
  // compares have their own copies of the rank, one for each half of the row.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (ins_valid) begin
      entry_q <= {ins_rank, ins_ptr};
      compare_rank <= {2{ins_rank}};
    end
  end

  // stage b: selected position
  always_comb begin
    selected_count = '0;
    selected_row = '0;
    selected_offset = 1'b0;
    for (int i = 0; i < SUBLISTS; i++) begin
      selected[i] = at_or_below[i] & ((i + 1 < SUBLISTS) ? ~at_or_below[(i+1)%SUBLISTS] : 1'b1);
      selected_count = selected_count | (count[i] & {COUNT_BITS{selected[i]}});
      selected_row = selected_row | (row[i] & {ROW_BITS{selected[i]}});
      selected_offset = selected_offset | (offset[i] & selected[i]);
    end
  end

  assign at_head = ~at_or_below[1];
  assign at_next = at_or_below[1] & ~at_or_below[2];
  assign in_sram = at_or_below[2];
  assign at_second = at_or_below[2] & ~at_or_below[3];
  assign full = selected_count[COUNT_BITS-1];
  assign insert_head = insert_b & at_head;
  assign insert_next = insert_b & at_next;

  assign head_empty = deq_valid & (insert_head ? (count[0] == '0) : (count[0] == COUNT_BITS'(1)));

  // the head or next choice is registered from the compare in phase 0, one copy per
  // entry, so that no single flop steers the whole 512-bit row
  for (genvar k = 0; k < SUBLIST_ENTRIES; k++) begin : g_select
    (* keep *)
    always_ff @(posedge core_clk) begin
      pick_head[k] <= before_next;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        insert_copy[k] <= 1'b0;
        compare_sram[k] <= 1'b0;
        pick_sram[k] <= 1'b0;
        upper_write_w[k] <= 1'b0;
      end else begin
        insert_copy[k] <= ins_valid;
        compare_sram[k] <= insert_b & in_sram;
        pick_sram[k] <= insert_c & sram_c;
        upper_write_w[k] <= insert_c & sram_c & split_c & ~stored_lower;
      end
    end

    // phase 2 controls of the flop insert and the dequeue
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        head_insert_c[k] <= 1'b0;
        next_insert_c[k] <= 1'b0;
        dequeue_copy_c[k] <= 1'b0;
        head_empty_copy_c[k] <= 1'b0;
        spill_c[k] <= 1'b0;
        upper_c[k] <= 1'b0;
      end else begin
        head_insert_c[k] <= head_insert[k];
        next_insert_c[k] <= next_insert[k];
        dequeue_copy_c[k] <= deq_valid;
        head_empty_copy_c[k] <= head_empty;
        spill_c[k] <= head_insert[k] & count[0][COUNT_BITS-1] & valid[1];
        upper_c[k] <= next_insert[k] & count[1][COUNT_BITS-1];
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (insert_b) begin
        pick_head_c[k] <= pick_head[k];
        flop_split_c[k] <= pick_head[k] ? count[0][COUNT_BITS-1] : count[1][COUNT_BITS-1];
      end
    end

    assign head_insert[k] = insert_copy[k] & pick_head[k];
    assign next_insert[k] = insert_copy[k] & ~pick_head[k] & ~at_or_below[2];
    assign upper_select[k] = upper_c[k] | upper_write_w[k];
  end

  // row compares: the flop sublists in phase 1, the stored row as it leaves the macro
  // in phase 2. the results are registered, so the merge in the next cycle only selects.
  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      if (compare_sram[i]) begin
        compare_other[i] = stored_rank[i];
        compare_filled[i] = filled_sram[i];
      end else if (pick_head[i]) begin
        compare_other[i] = head[i][ENTRY_BITS-1:PTR_BITS];
        compare_filled[i] = COUNT_BITS'(i) < count[0];
      end else begin
        compare_other[i] = next_q[i][ENTRY_BITS-1:PTR_BITS];
        compare_filled[i] = COUNT_BITS'(i) < count[1];
      end
    end
  end

  for (genvar i = 0; i < SUBLIST_ENTRIES; i++) begin : g_compare
    part_serial_compare u_before (
      .rank(compare_rank[i/HALF]),
      .other(compare_other[i]),
      .earlier(below[i])
    );
  end

  assign keep_now = compare_filled & ~below;
  assign place_lower = ~keep_now[HALF];

  // the dequeue and the split boundary of a stored row have compares of their own, which
  // keeps the macro outputs and the compare select off the dequeue and minima paths
  part_serial_compare u_first (
    .rank(entry_q[ENTRY_BITS-1:PTR_BITS]),
    .other(head[0][ENTRY_BITS-1:PTR_BITS]),
    .earlier(first_below)
  );

  assign head_first = (head_insert[0] && (count[0] == '0 || first_below)) ? entry_q : head[0];

  always_ff @(posedge core_clk) begin
    if (insert_b || (insert_c && sram_c)) begin
      keep_q <= keep_now;
    end
  end

  // one merge unit: the flop sublists in phase 2, the stored row in the write cycle
  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      sram_view[i] = read_data[i];
      if (i < HALF && view_high[i%HALF]) begin
        sram_view[i] = read_data[i+HALF];
      end
      if (pick_sram[i]) begin
        place_row[i] = sram_view[i];
      end else if (pick_head_c[i]) begin
        place_row[i] = head[i];
      end else begin
        place_row[i] = next_q[i];
      end
    end
  end

  part_place u_place (
    .row(place_row),
    .keep(keep_q),
    .entry(entry_q),
    .merged(merged),
    .upper(upper)
  );

  part_lists u_lists (
    .clk(core_clk),
    .head_insert(head_insert_c),
    .next_insert(next_insert_c),
    .flop_split(flop_split_c),
    .dequeue(dequeue_copy_c),
    .head_empty(head_empty_copy_c),
    .head_enable(insert_head_c | dequeue_c),
    .next_enable(load_next_w | prefetch_a | insert_next_c | (insert_head_c & split_c)),
    .load_next(load_next_w),
    .merged(merged),
    .upper(upper),
    .prefetched(prefetched),
    .head(head),
    .next(next_q)
  );

  // flop splits write their spilled half in phase 2, a cycle that never has a prefetch
  // for them because the head cannot empty in their slot
  assign read_b = insert_b & in_sram;
  assign spill_b = insert_head & full & valid[1];
  assign upper_b = insert_next & full & ~head_empty;
  assign write_b = spill_b | upper_b;
  assign allocate = read_b & full | write_b;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      insert_b <= 1'b0;
      insert_c <= 1'b0;
      insert_head_c <= 1'b0;
      insert_next_c <= 1'b0;
      write_c <= 1'b0;
      dequeue_c <= 1'b0;
      head_empty_c <= 1'b0;
    end else begin
      insert_b <= ins_valid;
      insert_c <= insert_b;
      insert_head_c <= insert_head;
      insert_next_c <= insert_next;
      write_c <= write_b;
      dequeue_c <= deq_valid;
      head_empty_c <= head_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (insert_b) begin
      split_c <= full;
      sram_c <= in_sram;
      at_next_c <= at_next;
      at_second_c <= at_second;
      row_c <= selected_row;
      offset_c <= selected_offset;
      lower_half_c <= place_lower;
      upper_minimum_c <= at_head ? head[HALF][ENTRY_BITS-1:PTR_BITS] : next_q[HALF][ENTRY_BITS-1:PTR_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (insert_b) begin
      for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
        filled_sram[i] <= COUNT_BITS'(i) < selected_count;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      new_row_c <= candidate;
    end
  end

  // stage c: the row compares on the macro outputs feed registers only, because the
  // test bypass of the store would otherwise close a loop from the write data back to
  // the read data
  assign stored_middle = macro_data[HALF*ENTRY_BITS+PTR_BITS +: RANK_BITS];

  part_serial_compare u_middle (
    .rank(entry_q[ENTRY_BITS-1:PTR_BITS]),
    .other(stored_middle),
    .earlier(stored_lower)
  );

  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      if (offset_c && i < HALF) begin
        stored_rank[i] = macro_data[(i+HALF)*ENTRY_BITS+PTR_BITS +: RANK_BITS];
      end else begin
        stored_rank[i] = macro_data[i*ENTRY_BITS+PTR_BITS +: RANK_BITS];
      end
    end
  end

  assign lower_half = sram_c ? stored_lower : lower_half_c;
  assign upper_minimum = sram_c ? stored_middle : upper_minimum_c;

  for (genvar k = 0; k < HALF; k++) begin : g_view
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (insert_b) begin
        view_high[k] <= selected_offset;
      end
    end
  end

  // the row the slot's own insert is rewriting is taken from the insert instead of the sram
  assign collision = head_empty_c & insert_c & sram_c & at_second_c;
  assign prefetch = head_empty_c & valid[2] & ~(insert_c & split_c & at_next_c) & ~collision;

  assign release_row = prefetch | collision;
  assign released = (collision && split_c && lower_half) ? new_row_c : (collision ? row_c : row[2]);

  part_free_list u_free_list (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .allocate(allocate),
    .release_row(release_row),
    .released(released),
    .candidate(candidate)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      insert_w <= 1'b0;
      load_next_w <= 1'b0;
      cancel_w <= 1'b0;
      prefetch_a <= 1'b0;
      loading <= 1'b0;
    end else begin
      insert_w <= insert_c & sram_c;
      load_next_w <= collision;
      cancel_w <= collision & (~split_c | lower_half);
      prefetch_a <= prefetch;
      loading <= prefetch_a;
    end
  end

  always_ff @(posedge core_clk) begin
    if (prefetch) begin
      prefetch_offset <= offset[2];
    end
  end

  // stage w
  assign write_w = insert_w & ~cancel_w;

  // sram port: read in stage b, flop split write or prefetch in stage c, write in stage w
  always_comb begin
    ram_enable = read_b | write_c | prefetch | write_w;
    ram_write = write_c | write_w;
    if (read_b) begin
      ram_address = selected_row;
    end else if (write_c) begin
      ram_address = new_row_c;
    end else if (prefetch) begin
      ram_address = row[2];
    end else begin
      ram_address = split_c ? new_row_c : row_c;
    end
  end

  // flop splits write in phase 2, the stored row in the write cycle
  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      write_next[i] = spill_c[i];
      write_upper[i] = ~spill_c[i] & upper_select[i];
      write_merged[i] = ~spill_c[i] & ~upper_select[i];
      ram_write_data[i] = ({ENTRY_BITS{write_next[i]}} & next_q[i]) |
                          ({ENTRY_BITS{write_upper[i]}} & upper[i]) |
                          ({ENTRY_BITS{write_merged[i]}} & merged[i]);
    end
  end

  sublist_store u_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .chip_enable(ram_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .macro_data(macro_data),
    .read_data(read_data)
  );

  // a prefetched row goes straight from the macro into next. a row stored at offset 8
  // holds its sublist in the high macro.
  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      if (prefetch_offset && i < HALF) begin
        prefetched[i] = macro_data[(i+HALF)*ENTRY_BITS +: ENTRY_BITS];
      end else begin
        prefetched[i] = macro_data[i*ENTRY_BITS +: ENTRY_BITS];
      end
    end
  end

  // dequeue port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_ptr_valid <= 1'b0;
    end else begin
      deq_ptr_valid <= deq_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_ptr <= '0;
      deq_rank <= '0;
    end else if (deq_valid) begin
      deq_ptr <= head_first[PTR_BITS-1:0];
      deq_rank <= head_first[ENTRY_BITS-1:PTR_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ins_valid | insert_b | deq_valid;
    end
  end

  // slot rules and sram sharing
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!ins_valid || slot_phase == 2'd0);
      assert (!deq_valid || slot_phase == 2'd1);
      assert (!deq_valid || !(count[0] == '0 && !insert_head));
      assert (!(read_b && prefetch) && !(read_b && write_w) && !(prefetch && write_w));
      assert (!(write_c && prefetch) && !(write_c && write_w) && !(write_c && read_b));
      assert (!insert_b || (selected != '0 && (selected & (selected - 1'b1)) == '0));
      assert (!(write_b && read_b));
      assert (!loading || valid[1]);
    end
  end

endmodule
