module ring_node
  import pifo_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_write,
  input  logic [1:0]  in_port,
  input  logic        in_flow,
  input  logic [10:0] in_index,
  input  logic [31:0] in_wdata,
  input  logic [3:0]  in_tag,

  output logic        out_valid,
  output logic        out_write,
  output logic [1:0]  out_port,
  output logic        out_flow,
  output logic [10:0] out_index,
  output logic [31:0] out_wdata,
  output logic [3:0]  out_tag,

  input  logic        ret_in_valid,
  input  logic [31:0] ret_in_rdata,
  input  logic [1:0]  ret_in_resp,
  input  logic [3:0]  ret_in_tag,

  output logic        ret_out_valid,
  output logic [31:0] ret_out_rdata,
  output logic [1:0]  ret_out_resp,
  output logic [3:0]  ret_out_tag,

  input  logic        ready_in,
  input  logic [PORTS-1:0] busy_in,
  output logic        ready_out,
  output logic [PORTS-1:0] busy_out,

  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic        reg_req_flow,
  output logic [10:0] reg_req_index,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [1:0]  reg_rsp_resp,
  input  logic        sweep_done,
  input  logic        busy
);

  // eastbound stage
  logic       stage_valid;
  logic       stage_hit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      stage_hit <= in_port == 2'(PORT);
      out_write <= in_write;
      out_port <= in_port;
      out_flow <= in_flow;
      out_index <= in_index;
      out_wdata <= in_wdata;
      out_tag <= in_tag;
    end
  end

  assign out_valid = stage_valid && !stage_hit;

  assign reg_req_valid = stage_valid && stage_hit;
  assign reg_req_write = out_write;
  assign reg_req_flow = out_flow;
  assign reg_req_index = out_index;
  assign reg_req_wdata = out_wdata;

  // westbound stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ret_out_valid <= 1'b0;
    end else begin
      ret_out_valid <= reg_rsp_valid || ret_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_rsp_valid) begin
      ret_out_rdata <= reg_rsp_rdata;
      ret_out_resp <= reg_rsp_resp;
      ret_out_tag <= out_tag;
    end else if (ret_in_valid) begin
      ret_out_rdata <= ret_in_rdata;
      ret_out_resp <= ret_in_resp;
      ret_out_tag <= ret_in_tag;
    end
  end

  // status toward the west edge
  logic [PORTS-1:0] busy_next;

  always_comb begin
    busy_next = busy_in;
    busy_next[PORT] = busy;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_out <= 1'b0;
      busy_out <= '0;
    end else begin
      ready_out <= ready_in && sweep_done;
      busy_out <= busy_next;
    end
  end

endmodule
