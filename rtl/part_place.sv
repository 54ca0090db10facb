module part_place
  import pifo_pkg::*;
#(
  localparam int ENTRY_BITS = RANK_BITS + PTR_BITS
) (
  input  logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] row,
  input  logic [SUBLIST_ENTRIES-1:0]                 keep,
  input  logic [ENTRY_BITS-1:0]                      entry,
  output logic [SUBLIST_ENTRIES:0][ENTRY_BITS-1:0]   merged,
  output logic [SUBLIST_ENTRIES-1:0][ENTRY_BITS-1:0] upper
);

  localparam int HALF = SUBLIST_ENTRIES / 2;

  // one-hot merge selects per entry. they are kept as nets of their own, so that each
  // keep bit drives a few gates and each select drives only its own 32 bits.
  (* keep *) logic [SUBLIST_ENTRIES:0] take_row;
  (* keep *) logic [SUBLIST_ENTRIES:0] take_entry;
  (* keep *) logic [SUBLIST_ENTRIES:0] take_prior;
  (* keep *) logic [HALF-1:0] upper_row;
  (* keep *) logic [HALF-1:0] upper_entry;
  (* keep *) logic [HALF-1:0] upper_prior;

  // entries kept in front of the new one stay, the new one follows, the rest move up
  always_comb begin
    for (int i = 0; i <= SUBLIST_ENTRIES; i++) begin
      take_row[i] = (i < SUBLIST_ENTRIES) ? keep[i%SUBLIST_ENTRIES] : 1'b0;
      take_entry[i] = ((i == 0) ? 1'b1 : keep[(i+SUBLIST_ENTRIES-1)%SUBLIST_ENTRIES]) & ~take_row[i];
      take_prior[i] = ((i == 0) ? 1'b0 : ~keep[(i+SUBLIST_ENTRIES-1)%SUBLIST_ENTRIES]) & ~take_row[i];
    end
  end

  always_comb begin
    for (int i = 0; i <= SUBLIST_ENTRIES; i++) begin
      merged[i] = ({ENTRY_BITS{take_entry[i]}} & entry);
      if (i < SUBLIST_ENTRIES) begin
        merged[i] = merged[i] | ({ENTRY_BITS{take_row[i]}} & row[i%SUBLIST_ENTRIES]);
      end
      if (i > 0) begin
        merged[i] = merged[i] | ({ENTRY_BITS{take_prior[i]}} & row[(i+SUBLIST_ENTRIES-1)%SUBLIST_ENTRIES]);
      end
    end
  end

  // upper part of a split: entries 8 to 15 when the new entry went low, else merged 8 to 16
  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      upper_row[i] = keep[i+HALF] | ~keep[HALF];
      upper_entry[i] = keep[i+HALF-1] & ~upper_row[i];
      upper_prior[i] = ~keep[i+HALF-1] & ~upper_row[i];
    end
  end

  always_comb begin
    for (int i = 0; i < SUBLIST_ENTRIES; i++) begin
      upper[i] = merged[SUBLIST_ENTRIES];
    end
    for (int i = 0; i < HALF; i++) begin
      upper[i] = ({ENTRY_BITS{upper_row[i]}} & row[i+HALF]) |
                 ({ENTRY_BITS{upper_entry[i]}} & entry) |
                 ({ENTRY_BITS{upper_prior[i]}} & row[i+HALF-1]);
    end
  end

endmodule
