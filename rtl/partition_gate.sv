module partition_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic part_busy,
  input  logic insert_pending,
  input  logic dequeue_pending,
  output logic part_clk,
  output logic part_rst_n,
  output logic gate_enable
);

  // launched from a flop because the root gate sees the clock early
  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || part_busy || insert_pending || dequeue_pending;
  end

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gated_clk(part_clk)
  );

endmodule
