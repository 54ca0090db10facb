module part_serial_compare
  import pifo_pkg::*;
(
  input  logic [RANK_BITS-1:0] rank,
  input  logic [RANK_BITS-1:0] other,
  output logic                 earlier
);

  localparam int LOW = RANK_BITS - 1;
  localparam int GROUP = 4;
  localparam int GROUPS = (LOW + GROUP - 1) / GROUP;

  // the top bit of rank - other is the top bits' xor with the borrow out of the low bits.
  // the borrow is a two-level tree over kept 4-bit group results, because abc sees no
  // input delay on ins_rank and would otherwise fold the compare into one ripple chain.
  (* keep *) logic [GROUPS-1:0] group_less;
  (* keep *) logic [GROUPS-1:1] group_equal;
  (* keep *) logic [1:0] pair_less;
  logic borrow;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_less[g] = 1'b0;
      for (int b = 0; b < GROUP; b++) begin
        if (g * GROUP + b < LOW) begin
          group_less[g] = (~rank[g*GROUP+b] & other[g*GROUP+b]) | (~(rank[g*GROUP+b] ^ other[g*GROUP+b]) & group_less[g]);
        end
      end
    end
    for (int g = 1; g < GROUPS; g++) begin
      group_equal[g] = 1'b1;
      for (int b = 0; b < GROUP; b++) begin
        if (g * GROUP + b < LOW) begin
          group_equal[g] = group_equal[g] & ~(rank[g*GROUP+b] ^ other[g*GROUP+b]);
        end
      end
    end
  end

  always_comb begin
    pair_less[0] = group_less[1] | (group_equal[1] & group_less[0]);
    pair_less[1] = group_less[3] | (group_equal[3] & group_less[2]);
    borrow = pair_less[1] | (group_equal[3] & group_equal[2] & pair_less[0]);
  end

  assign earlier = rank[LOW] ^ other[LOW] ^ borrow;

endmodule
