module reset_sweep
  import pifo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 active,
  output logic [FLOW_BITS-1:0] index,
  output logic                 done
);

  always_ff @(posedge clk) begin
    if (!rst_n || !done) begin
      index <= rst_n ? index + 1'b1 : '0;
      done <= rst_n && &index;
    end
  end

  assign active = rst_n && !done;

endmodule
