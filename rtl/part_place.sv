module part_place
  import pifo_pkg::*;
#(
  localparam int ENTRY_BITS = RANK_BITS + PTR_BITS,
  localparam int COUNT_BITS = $clog2(SUBLIST_ENTRIES) + 1
) (
  input  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] row,
  input  logic [COUNT_BITS-1:0]                      count,
  input  logic [ENTRY_BITS-1:0]                      entry,
  output logic [SUBLIST_ENTRIES:0][ENTRY_BITS-1:0]   merged,
  output logic                                       lower_half
);

  logic [SUBLIST_ENTRIES-1:0] keep;

  // entries at or before the new rank stay in front of it
  for (genvar i = 0; i < SUBLIST_ENTRIES; i++) begin : g_keep
    logic below;

    part_serial_compare u_before (
      .rank(entry[ENTRY_BITS-1:PTR_BITS]),
      .other(row[i][ENTRY_BITS-1:PTR_BITS]),
      .earlier(below)
    );

    assign keep[i] = (COUNT_BITS'(i) < count) & ~below;
  end

  always_comb begin
    merged[0] = keep[0] ? row[0] : entry;
    for (int i = 1; i < SUBLIST_ENTRIES; i++) begin
      if (keep[i]) begin
        merged[i] = row[i];
      end else if (keep[i-1]) begin
        merged[i] = entry;
      end else begin
        merged[i] = row[i-1];
      end
    end
    merged[SUBLIST_ENTRIES] = keep[SUBLIST_ENTRIES-1] ? entry : row[SUBLIST_ENTRIES-1];
  end

  // a split keeps the new entry in the lower part when it sorts before entry 8
  assign lower_half = ~keep[SUBLIST_ENTRIES/2];

endmodule
