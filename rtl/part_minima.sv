module part_minima
  import pifo_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(SUBLIST_ENTRIES) + 1,
  localparam int ROW_BITS = $clog2(SRAM_ROWS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                compare,
  input  logic [RANK_BITS-1:0]                rank,
  output logic                                before_next,
  output logic [SUBLISTS-1:0]                 at_or_below,
  output logic [SUBLISTS-1:0]                 valid,
  output logic [SUBLISTS-1:0][COUNT_BITS-1:0] count,
  output logic [SUBLISTS-1:0][ROW_BITS-1:0]   row,
  output logic [SUBLISTS-1:0]                 offset,
  input  logic                                update,
  input  logic                                insert,
  input  logic                                split,
  input  logic                                from_sram,
  input  logic                                lower_half,
  input  logic [RANK_BITS-1:0]                upper_minimum,
  input  logic [ROW_BITS-1:0]                 new_row,
  input  logic [ROW_BITS-1:0]                 selected_row,
  input  logic                                dequeue,
  input  logic                                head_empty
);

  localparam logic [COUNT_BITS-1:0] HALF = COUNT_BITS'(SUBLIST_ENTRIES / 2);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(SUBLIST_ENTRIES);

  logic [RANK_BITS-1:0] minimum [SUBLISTS];
  logic [SUBLISTS-1:1] rank_not_below;
  logic [SUBLISTS-1:1] not_below_q;
  logic compare_b;
  logic [SUBLISTS-1:0] at_or_below_c;

  logic [SUBLISTS:0] after_valid;
  logic [COUNT_BITS-1:0] after_count [SUBLISTS+1];
  logic [RANK_BITS-1:0] after_minimum [SUBLISTS+1];
  logic [ROW_BITS-1:0] after_row [SUBLISTS+1];
  logic [SUBLISTS:0] after_offset;

  logic [SUBLISTS-1:0] next_valid;
  logic [COUNT_BITS-1:0] next_count [SUBLISTS];
  logic [RANK_BITS-1:0] next_minimum [SUBLISTS];
  logic [ROW_BITS-1:0] next_row [SUBLISTS];
  logic [SUBLISTS-1:0] next_offset;

  logic [SUBLISTS-1:0] ordered;
  logic chosen;
  logic opened;
  logic moved;
  logic beyond;
  logic previous;

  function automatic logic rank_before(input logic [RANK_BITS-1:0] a, input logic [RANK_BITS-1:0] b);
    logic [RANK_BITS-1:0] gap;
    gap = a - b;
    return gap[RANK_BITS-1];
  endfunction

  // flat compare against every minimum
  for (genvar i = 1; i < SUBLISTS; i++) begin : g_compare
    logic below;

    part_serial_compare u_before (
      .rank(rank),
      .other(minimum[i]),
      .earlier(below)
    );

    assign rank_not_below[i] = ~below;
  end

  // the compare goes straight into a register with no enable, reset or valid gating,
  // because the rank arrives late in its cycle. valid cannot change before the insert
  // uses the result in the next cycle, and a copy holds it for the update after that.
  always_ff @(posedge clk) begin
    not_below_q <= rank_not_below;
  end

  assign before_next = ~(valid[1] & rank_not_below[1]);
  assign at_or_below = {valid[SUBLISTS-1:1] & not_below_q, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_b <= 1'b0;
    end else begin
      compare_b <= compare;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_b) begin
      at_or_below_c <= at_or_below;
    end
  end

  // insert step: the chosen position grows or splits, a split opens the next position
  always_comb begin
    for (int i = 0; i < SUBLISTS; i++) begin
      beyond = (i + 1 < SUBLISTS) ? at_or_below_c[(i+1)%SUBLISTS] : 1'b0;
      previous = (i > 0) ? at_or_below_c[(i+SUBLISTS-1)%SUBLISTS] : 1'b1;
      chosen = insert & at_or_below_c[i] & ~beyond;
      opened = insert & split & ~at_or_below_c[i] & previous;
      moved = insert & split & ~at_or_below_c[i] & ~previous;

      after_valid[i] = valid[i];
      after_count[i] = count[i];
      after_minimum[i] = minimum[i];
      after_row[i] = row[i];
      after_offset[i] = offset[i];

      if (chosen) begin
        after_valid[i] = 1'b1;
        after_offset[i] = 1'b0;
        if (!split) begin
          after_count[i] = count[i] + 1'b1;
        end else if (lower_half) begin
          after_count[i] = HALF + 1'b1;
        end else begin
          after_count[i] = HALF;
        end
        if (split && from_sram && lower_half) begin
          after_row[i] = new_row;
        end
      end

      if (opened) begin
        after_valid[i] = 1'b1;
        after_count[i] = lower_half ? HALF : HALF + 1'b1;
        after_minimum[i] = upper_minimum;
        after_row[i] = (from_sram && lower_half) ? selected_row : new_row;
        after_offset[i] = from_sram & lower_half;
      end

      if (moved && i > 0) begin
        after_valid[i] = valid[(i+SUBLISTS-1)%SUBLISTS];
        after_count[i] = count[(i+SUBLISTS-1)%SUBLISTS];
        after_minimum[i] = minimum[(i+SUBLISTS-1)%SUBLISTS];
        after_row[i] = row[(i+SUBLISTS-1)%SUBLISTS];
        after_offset[i] = offset[(i+SUBLISTS-1)%SUBLISTS];
        // a head split pushes the next sublist into the row just allocated for it
        if (i == 2) begin
          after_row[i] = new_row;
          after_offset[i] = 1'b0;
        end
      end
    end

    after_valid[SUBLISTS] = 1'b0;
    after_count[SUBLISTS] = '0;
    after_minimum[SUBLISTS] = '0;
    after_row[SUBLISTS] = '0;
    after_offset[SUBLISTS] = 1'b0;
  end

  // dequeue step: an empty head drops out and every position moves down
  always_comb begin
    for (int i = 0; i < SUBLISTS; i++) begin
      if (head_empty) begin
        next_valid[i] = after_valid[i+1];
        next_count[i] = after_count[i+1];
        next_minimum[i] = after_minimum[i+1];
        next_row[i] = after_row[i+1];
        next_offset[i] = after_offset[i+1];
      end else begin
        next_valid[i] = after_valid[i];
        next_count[i] = after_count[i];
        next_minimum[i] = after_minimum[i];
        next_row[i] = after_row[i];
        next_offset[i] = after_offset[i];
      end
    end
    if (dequeue && !head_empty) begin
      next_count[0] = after_count[0] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int i = 0; i < SUBLISTS; i++) begin
        count[i] <= '0;
      end
    end else if (update) begin
      valid <= next_valid;
      for (int i = 0; i < SUBLISTS; i++) begin
        count[i] <= next_count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      offset <= next_offset;
      for (int i = 0; i < SUBLISTS; i++) begin
        minimum[i] <= next_minimum[i];
        row[i] <= next_row[i];
      end
    end
  end

  // invariants
  always_comb begin
    ordered[0] = 1'b1;
    for (int i = 1; i < SUBLISTS; i++) begin
      ordered[i] = (i < 2) || !valid[i] || !rank_before(minimum[i], minimum[(i+SUBLISTS-1)%SUBLISTS]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < SUBLISTS; i++) begin
        assert (count[i] <= FULL);
        assert (valid[i] == (count[i] != '0));
      end
      for (int i = 1; i + 1 < SUBLISTS; i++) begin
        assert (!valid[i+1] || valid[i]);
      end
      assert (&ordered);
      assert (!(update && insert && split && valid[SUBLISTS-1]));
    end
  end

endmodule
