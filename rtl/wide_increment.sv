module wide_increment #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] incremented
);

  localparam int GROUP = 4;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // carries come from kept per-group all-ones terms, so that abc cannot fold the
  // increment back into one carry chain across the whole counter
  (* keep *) logic [GROUPS-1:0] group_ones;
  (* keep *) logic [GROUPS-1:0] carry_in;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_ones[g] = 1'b1;
      for (int b = 0; b < GROUP; b++) begin
        if (g * GROUP + b < WIDTH) begin
          group_ones[g] = group_ones[g] & value[g*GROUP+b];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      carry_in[g] = 1'b1;
      for (int h = 0; h < g; h++) begin
        carry_in[g] = carry_in[g] & group_ones[h];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic carry;
      carry = carry_in[g];
      for (int b = 0; b < GROUP; b++) begin
        if (g * GROUP + b < WIDTH) begin
          incremented[g*GROUP+b] = value[g*GROUP+b] ^ carry;
          carry = carry & value[g*GROUP+b];
        end
      end
    end
  end

endmodule
