package secded_pkg;

  localparam int DATA_BITS = 32;
  localparam int CHECK_BITS = 7;
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;

  // hsiao code with weight-three data columns and weight-one check columns, so an odd
  // syndrome that matches no column is reported as uncorrectable
  function automatic logic [CHECK_BITS-1:0] data_column(input int index);
    logic [CHECK_BITS-1:0] column;
    case (index)
      0: column = 7'b0001011;
      1: column = 7'b0010011;
      2: column = 7'b0100011;
      3: column = 7'b1000011;
      4: column = 7'b0001101;
      5: column = 7'b0010101;
      6: column = 7'b0100101;
      7: column = 7'b1000101;
      8: column = 7'b0011001;
      9: column = 7'b0101001;
      10: column = 7'b0110001;
      11: column = 7'b1010001;
      12: column = 7'b1100001;
      13: column = 7'b0001110;
      14: column = 7'b0010110;
      15: column = 7'b0100110;
      16: column = 7'b1000110;
      17: column = 7'b0011010;
      18: column = 7'b0101010;
      19: column = 7'b1001010;
      20: column = 7'b0110010;
      21: column = 7'b1010010;
      22: column = 7'b1100010;
      23: column = 7'b0011100;
      24: column = 7'b0101100;
      25: column = 7'b1001100;
      26: column = 7'b0110100;
      27: column = 7'b1010100;
      28: column = 7'b1100100;
      29: column = 7'b1011000;
      30: column = 7'b1101000;
      31: column = 7'b1110000;
      default: column = 7'b0000000;
    endcase
    return column;
  endfunction

endpackage
