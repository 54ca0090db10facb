module flow_table (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic chip_enable;
  logic write_enable;
  logic ram_clk;
  logic [38:0] ram_data;
  logic read_pending;

  // no macro access while shifting
  assign chip_enable = enable && !scan_en;
  assign write_enable = write && !scan_en;

  clock_gate u_ram_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_mode(test_mode),
    .gated_clk(ram_clk)
  );

  fakeram7_2048x39 u_ram (
    .rd_out(ram_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(ram_clk),
    .ce_in(chip_enable)
  );

  always_ff @(posedge clk) begin
    read_pending <= chip_enable && !write_enable;
  end

  // test mode passes the write data around the macro so that scan can see it
  always_ff @(posedge clk) begin
    if (read_pending || test_mode) begin
      read_data <= test_mode ? write_data : ram_data;
    end
  end

endmodule
