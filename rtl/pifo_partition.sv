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
  logic [SUBLISTS-1:0] at_or_below;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUBLISTS-1:0] valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [SUBLISTS-1:0][COUNT_BITS-1:0] count;
  logic [SUBLISTS-1:0][ROW_BITS-1:0] row;
  logic [SUBLISTS-1:0] offset;

  // insert pipeline
  logic [ENTRY_BITS-1:0] entry_q;
  logic insert_b;
  logic insert_c;
  logic insert_w;
  logic dequeue_c;
  logic head_empty_c;
  logic split_c;
  logic sram_c;
  logic at_next_c;
  logic at_second_c;
  logic [COUNT_BITS-1:0] count_c;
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

  // stage c and w
  logic [RANK_BITS-1:0] stored_middle;
  logic stored_lower;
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
  row_t next_view;
  row_t read_view;
  row_t place_row;
  logic [COUNT_BITS-1:0] place_count;
  merged_t merged;
  logic place_lower;
  row_t upper;
  logic [ENTRY_BITS-1:0] head_first;
  logic view_offset;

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

  // stage a: the compare runs in part_minima, the entry waits here
  always_ff @(posedge core_clk) begin
    if (ins_valid) begin
      entry_q <= {ins_rank, ins_ptr};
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

  // one placement unit: flop sublists in stage b, the sram row in stage w
  assign place_row = insert_b ? (at_head ? head : next_view) : read_view;
  assign place_count = insert_b ? (at_head ? count[0] : count[1]) : count_c;

  part_place u_place (
    .row(place_row),
    .count(place_count),
    .entry(entry_q),
    .merged(merged),
    .lower_half(place_lower)
  );

  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      if (place_lower) begin
        upper[i] = merged[(i + HALF + 1 > SUBLIST_ENTRIES) ? SUBLIST_ENTRIES : i + HALF + 1];
      end else begin
        upper[i] = merged[(i + HALF > SUBLIST_ENTRIES) ? SUBLIST_ENTRIES : i + HALF];
      end
    end
  end

  part_lists u_lists (
    .clk(core_clk),
    .insert_head(insert_head),
    .insert_next(insert_next),
    .split(full),
    .dequeue(deq_valid),
    .head_empty(head_empty),
    .load_next(load_next_w),
    .loading(loading),
    .read_view(read_view),
    .merged(merged),
    .upper(upper),
    .head(head),
    .next_view(next_view),
    .head_first(head_first)
  );

  // flop splits write their spilled half in the read cycle, which they leave unused
  assign read_b = insert_b & in_sram;
  assign spill_b = insert_head & full & valid[1];
  assign upper_b = insert_next & full & ~head_empty;
  assign write_b = spill_b | upper_b;
  assign allocate = read_b & full | write_b;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      insert_b <= 1'b0;
      insert_c <= 1'b0;
      dequeue_c <= 1'b0;
      head_empty_c <= 1'b0;
    end else begin
      insert_b <= ins_valid;
      insert_c <= insert_b;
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
      count_c <= selected_count;
      row_c <= selected_row;
      offset_c <= selected_offset;
      lower_half_c <= place_lower;
      upper_minimum_c <= place_row[HALF][ENTRY_BITS-1:PTR_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      new_row_c <= candidate;
    end
  end

  // stage c: an sram split takes its boundary straight from the macro outputs
  assign stored_middle = macro_data[HALF*ENTRY_BITS+PTR_BITS +: RANK_BITS];

  part_serial_compare u_middle (
    .rank(entry_q[ENTRY_BITS-1:PTR_BITS]),
    .other(stored_middle),
    .earlier(stored_lower)
  );

  assign lower_half = sram_c ? stored_lower : lower_half_c;
  assign upper_minimum = sram_c ? stored_middle : upper_minimum_c;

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

  // sram port: read in stage b, prefetch in stage c, write in stage w
  always_comb begin
    ram_enable = read_b | write_b | prefetch | write_w;
    ram_write = write_b | write_w;
    if (read_b) begin
      ram_address = selected_row;
    end else if (write_b) begin
      ram_address = candidate;
    end else if (prefetch) begin
      ram_address = row[2];
    end else begin
      ram_address = split_c ? new_row_c : row_c;
    end
  end

  always_comb begin
    if (spill_b) begin
      ram_write_data = next_view;
    end else if (upper_b || (split_c && !place_lower)) begin
      ram_write_data = upper;
    end else begin
      ram_write_data = merged[SUBLIST_ENTRIES-1:0];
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

  // a row stored at offset 8 holds its sublist in the high macro
  assign view_offset = loading ? prefetch_offset : offset_c;

  always_comb begin
    read_view = read_data;
    if (view_offset) begin
      read_view[HALF-1:0] = read_data[SUBLIST_ENTRIES-1:HALF];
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
      assert (!((read_b || write_b) && prefetch) && !((read_b || write_b) && write_w) && !(prefetch && write_w));
      assert (!insert_b || (selected != '0 && (selected & (selected - 1'b1)) == '0));
      assert (!(write_b && read_b));
    end
  end

endmodule
