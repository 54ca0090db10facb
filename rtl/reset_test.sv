module reset_test
  import pifo_pkg::*;
(
  input  logic             core_clk,
  input  logic             axi_clk,
  input  logic             core_rst_n,
  input  logic             axi_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  output logic             control_rst_n,
  output logic [PORTS-1:0] slice_rst_n,
  output logic             axi_slave_rst_n,
  output logic             core_rst_axi_n,
  output logic [PORTS-1:0] port_test_mode,
  output logic [PORTS-1:0] port_scan_en
);

  // core reset, one register per slice hop
  logic core_rst_west_n;

  always_ff @(posedge core_clk) begin
    core_rst_west_n <= core_rst_n;
    control_rst_n <= core_rst_west_n;
    slice_rst_n <= {slice_rst_n[PORTS-2:0], core_rst_west_n};
  end

  // axi reset and the core reset seen on axi_clk
  logic axi_rst_west_n;

  always_ff @(posedge axi_clk) begin
    axi_rst_west_n <= axi_rst_n;
    axi_slave_rst_n <= axi_rst_west_n;
    core_rst_axi_n <= core_rst_west_n;
  end

  // test_mode and scan_en are fanned out without registers because every
  // flop is on a scan chain, and a pipeline flop would change them while shifting
  assign port_test_mode = {PORTS{test_mode}};
  assign port_scan_en = {PORTS{scan_en}};

endmodule
