module part_free_list
  import pifo_pkg::*;
#(
  localparam int ROW_BITS = $clog2(SRAM_ROWS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                allocate,
  input  logic                release_row,
  input  logic [ROW_BITS-1:0] released,
  output logic [ROW_BITS-1:0] candidate
);

  localparam int GROUP = 8;
  localparam int GROUPS = SRAM_ROWS / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP);

  logic [SRAM_ROWS-1:0] free_q;
  logic [ROW_BITS-1:0] lowest;
  (* keep *) logic [GROUPS-1:0] group_any;
  (* keep *) logic [GROUPS-1:0][GROUP_BITS-1:0] group_lowest;
  logic [SRAM_ROWS-1:0] free_d;

  always_comb begin
    free_d = free_q;
    if (allocate) begin
      free_d[candidate] = 1'b0;
    end
    if (release_row) begin
      free_d[released] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
    end else if (allocate || release_row) begin
      free_q <= free_d;
    end
  end

  // lowest free row, registered a cycle ahead of its use. the search runs in
  // groups of eight with kept group results so that it does not become a 64-stage chain.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_q[g*GROUP +: GROUP];
      group_lowest[g] = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (free_q[g*GROUP+i]) begin
          group_lowest[g] = GROUP_BITS'(i);
        end
      end
    end
  end

  always_comb begin
    lowest = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        lowest = {(ROW_BITS-GROUP_BITS)'(g), group_lowest[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!allocate || free_q[candidate]);
      assert (!release_row || !free_q[released]);
      assert (!(allocate && release_row && candidate == released));
    end
  end

endmodule
