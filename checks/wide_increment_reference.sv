// Reference for the proof of make increment-proof: the counter increment as
// the register map states it, value + 1 wrapping at 2^WIDTH.
module wide_increment_reference #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] incremented
);

  assign incremented = value + 1'b1;

endmodule
