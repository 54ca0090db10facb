module secded_decode
  import secded_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [CODE_BITS-1:0] corrected,
  output logic                 single_error,
  output logic                 double_error
);

  logic [CHECK_BITS-1:0] syndrome;
  logic [CODE_BITS-1:0] flip;

  always_comb begin
    syndrome = code[CODE_BITS-1:DATA_BITS];
    for (int i = 0; i < DATA_BITS; i++) begin
      syndrome = syndrome ^ (data_column(i) & {CHECK_BITS{code[i]}});
    end
  end

  // locate the flipped bit
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      flip[i] = syndrome == data_column(i);
    end
    for (int j = 0; j < CHECK_BITS; j++) begin
      flip[DATA_BITS+j] = syndrome == CHECK_BITS'(1 << j);
    end
  end

  assign corrected = code ^ flip;
  assign single_error = |flip;
  assign double_error = (syndrome != '0) && !single_error;

endmodule
