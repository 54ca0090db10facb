module part_lists
  import pifo_pkg::*;
#(
  localparam int ENTRY_BITS = RANK_BITS + PTR_BITS
) (
  input  logic                                       clk,
  input  logic                                       insert_head,
  input  logic                                       insert_next,
  input  logic                                       split,
  input  logic                                       dequeue,
  input  logic                                       head_empty,
  input  logic                                       load_next,
  input  logic                                       loading,
  input  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] read_view,
  input  logic [SUBLIST_ENTRIES:0][ENTRY_BITS-1:0]   merged,
  input  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] upper,
  output logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] head,
  output logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] next_view,
  output logic [ENTRY_BITS-1:0]                      head_first
);

  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] next_q;
  logic [SUBLIST_ENTRIES:0][ENTRY_BITS-1:0] head_grown;
  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] head_d;
  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] next_d;
  logic head_enable;
  logic next_enable;

  // a prefetched sublist is used straight from the read register in its first slot
  assign next_view = loading ? read_view : next_q;

  assign head_grown = insert_head ? merged : {head[SUBLIST_ENTRIES-1], head};
  assign head_first = head_grown[0];

  // head: insert, then pop, then refill from next when it runs empty
  always_comb begin
    if (head_empty) begin
      head_d = insert_next ? merged[SUBLIST_ENTRIES-1:0] : next_view;
    end else if (dequeue) begin
      head_d = head_grown[SUBLIST_ENTRIES:1];
    end else begin
      head_d = head_grown[SUBLIST_ENTRIES-1:0];
    end
  end

  assign head_enable = insert_head | dequeue;

  always_ff @(posedge clk) begin
    if (head_enable) begin
      head <= head_d;
    end
  end

  // next: insert, split halves, prefetch and bypass loads
  always_comb begin
    if (load_next) begin
      next_d = merged[SUBLIST_ENTRIES-1:0];
    end else if (insert_next && !(split && head_empty)) begin
      next_d = merged[SUBLIST_ENTRIES-1:0];
    end else if ((insert_next || insert_head) && split) begin
      next_d = upper;
    end else begin
      next_d = next_view;
    end
  end

  assign next_enable = load_next | insert_next | (insert_head & split) | loading;

  always_ff @(posedge clk) begin
    if (next_enable) begin
      next_q <= next_d;
    end
  end

endmodule
