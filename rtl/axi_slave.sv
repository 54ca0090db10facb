module axi_slave
  import pifo_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_rst_axi_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        req_toggle,
  output logic        req_write,
  output logic        req_global,
  output logic [1:0]  req_port,
  output logic        req_flow,
  output logic [10:0] req_index,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_tag,

  input  logic        rsp_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic [1:0]  rsp_resp,
  input  logic [3:0]  rsp_tag,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        is_write;
  logic        have_address;
  logic        have_data;
  logic [15:0] address;
  logic [31:0] data;
  logic        full_strobe;
  logic        rsp_toggle_q;
  logic        rsp_seen;
  logic        core_ready_q;

  // handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;

  // core side view
  logic outstanding;
  logic allowed;
  logic response_arrived;
  logic response_match;

  always_ff @(posedge axi_clk) begin
    if (!core_rst_axi_n) begin
      rsp_toggle_q <= 1'b0;
      rsp_seen <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      rsp_toggle_q <= rsp_toggle;
      rsp_seen <= rsp_toggle_q;
      core_ready_q <= core_ready;
    end
  end

  assign outstanding = req_toggle != rsp_seen;
  assign allowed = core_rst_axi_n && core_ready_q && !outstanding;
  assign response_arrived = rsp_toggle_q != rsp_seen;
  assign response_match = response_arrived && rsp_tag == req_tag;

  // address decode
  logic        decode_global;
  logic        decode_port_register;
  logic        decode_flow;
  logic        decode_error;
  logic        strobe_error;

  assign decode_global = address[15:4] == 12'h000;
  assign decode_port_register = address[15:8] == 8'h01;
  assign decode_flow = address[15];
  assign decode_error = address[1:0] != 2'b00 || !(decode_global || decode_port_register || decode_flow);
  assign strobe_error = is_write && !full_strobe;

  // transaction state
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (allowed && (axi_awvalid || axi_wvalid)) begin
          state_next = WRITE;
        end else if (allowed && axi_arvalid) begin
          state_next = READ;
        end
      end
      WRITE: begin
        if ((have_address || aw_take) && (have_data || w_take)) begin
          state_next = ISSUE;
        end
      end
      READ: begin
        if (ar_take) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (decode_error || strobe_error || !core_rst_axi_n) begin
          state_next = RESPOND;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_rst_axi_n || response_match) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ready outputs
  logic write_ready_next;

  assign write_ready_next = allowed && (state_next == WRITE);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= write_ready_next && !have_address && !aw_take;
      axi_wready <= write_ready_next && !have_data && !w_take;
      axi_arready <= allowed && state_next == READ && !ar_take;
    end
  end

  // captured request
  always_ff @(posedge axi_clk) begin
    if (!rst_n || state != WRITE) begin
      have_address <= 1'b0;
      have_data <= 1'b0;
    end else begin
      have_address <= have_address || aw_take;
      have_data <= have_data || w_take;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      is_write <= 1'b0;
    end else if (state == IDLE) begin
      is_write <= state_next == WRITE;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      address <= axi_awaddr;
    end else if (ar_take) begin
      address <= axi_araddr;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_take) begin
      data <= axi_wdata;
      full_strobe <= axi_wstrb == 4'hF;
    end
  end

  // request to the core
  logic send;

  assign send = state == ISSUE && state_next == WAIT;

  always_ff @(posedge axi_clk) begin
    if (!core_rst_axi_n) begin
      req_toggle <= 1'b0;
      req_tag <= 4'd0;
    end else if (send) begin
      req_toggle <= !req_toggle;
      req_tag <= req_tag + 4'd1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (send) begin
      req_write <= is_write;
      req_global <= decode_global;
      req_port <= decode_flow ? address[14:13] : address[7:6];
      req_flow <= decode_flow;
      req_index <= decode_flow ? address[12:2] : {7'd0, address[5:2]};
      req_wdata <= data;
    end
  end

  // response to the master
  logic        respond;
  logic [1:0]  response_next;
  logic [31:0] read_data_next;

  assign respond = state != RESPOND && state_next == RESPOND;

  always_comb begin
    response_next = RESP_SLVERR;
    read_data_next = 32'd0;
    if (state == ISSUE && decode_error) begin
      response_next = RESP_DECERR;
    end else if (state == WAIT && core_rst_axi_n) begin
      response_next = rsp_resp;
      read_data_next = rsp_rdata;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else if (state == RESPOND) begin
      axi_bvalid <= axi_bvalid && !axi_bready;
      axi_rvalid <= axi_rvalid && !axi_rready;
    end else if (respond) begin
      axi_bvalid <= is_write;
      axi_rvalid <= !is_write;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_bresp <= RESP_OKAY;
    end else if (respond && is_write) begin
      axi_bresp <= response_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end else if (respond && !is_write) begin
      axi_rresp <= response_next;
      axi_rdata <= read_data_next;
    end
  end

endmodule
