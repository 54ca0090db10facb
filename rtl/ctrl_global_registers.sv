module ctrl_global_registers
  import pifo_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [1:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_tag,

  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic [1:0]  rsp_resp,
  output logic [3:0]  rsp_tag,

  input  logic        ready_chain,
  input  logic [PORTS-1:0] busy_chain,
  output logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5049_4630;
  localparam logic [31:0] CONFIG_VALUE = {16'(CAPACITY), 8'(PORTS), 8'(SUBLISTS)};

  logic [31:0] scratch;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_chain;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (req_valid && req_write && req_index == 2'd3) begin
      scratch <= req_wdata;
    end
  end

  // read data and response
  logic [31:0] read_data;
  logic [31:0] status;

  assign status = {24'd0, busy_chain, 3'd0, core_ready};

  always_comb begin
    case (req_index)
      2'd0: read_data = ID_VALUE;
      2'd1: read_data = CONFIG_VALUE;
      2'd2: read_data = status;
      default: read_data = scratch;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      rsp_tag <= req_tag;
      rsp_rdata <= req_write ? 32'd0 : read_data;
      rsp_resp <= (req_write && req_index != 2'd3) ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
