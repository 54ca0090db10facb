module part_lists
  import pifo_pkg::*;
#(
  localparam int ENTRY_BITS = RANK_BITS + PTR_BITS
) (
  input  logic                                       clk,
  input  logic [SUBLIST_ENTRIES-1:0]                 head_insert,
  input  logic [SUBLIST_ENTRIES-1:0]                 next_insert,
  input  logic [SUBLIST_ENTRIES-1:0]                 flop_split,
  input  logic [SUBLIST_ENTRIES-1:0]                 dequeue,
  input  logic [SUBLIST_ENTRIES-1:0]                 head_empty,
  input  logic                                       head_enable,
  input  logic                                       next_enable,
  input  logic                                       load_next,
  input  logic [SUBLIST_ENTRIES:0][ENTRY_BITS-1:0]   merged,
  input  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] upper,
  input  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] prefetched,
  output logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] head,
  output logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] next
);

  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] head_d;
  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] next_d;

  // every entry decodes its own selects from its own copies of the slot controls

  // head: insert, then pop, then refill from next when it runs empty
  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      if (head_empty[i]) begin
        head_d[i] = next_insert[i] ? merged[i] : next[i];
      end else if (dequeue[i]) begin
        head_d[i] = head_insert[i] ? merged[i+1] : head[(i + 1 < SUBLIST_ENTRIES) ? i + 1 : i];
      end else begin
        head_d[i] = merged[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_enable) begin
      head <= head_d;
    end
  end

  // next: prefetch and bypass loads in phase 0, inserts and split halves in phase 2
  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      if (load_next) begin
        next_d[i] = merged[i];
      end else if (!next_insert[i] && !head_insert[i]) begin
        next_d[i] = prefetched[i];
      end else if (next_insert[i] && !(flop_split[i] && head_empty[i])) begin
        next_d[i] = merged[i];
      end else begin
        next_d[i] = upper[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_enable) begin
      next <= next_d;
    end
  end

endmodule
