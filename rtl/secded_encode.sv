module secded_encode
  import secded_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      check = check ^ (data_column(i) & {CHECK_BITS{data[i]}});
    end
  end

  assign code = {check, data};

endmodule
