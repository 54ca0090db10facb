module slice_registers
  import pifo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 reg_req_valid,
  input  logic                 reg_req_write,
  input  logic                 reg_req_flow,
  input  logic [10:0]          reg_req_index,
  input  logic [31:0]          reg_req_wdata,
  output logic                 reg_rsp_valid,
  output logic [31:0]          reg_rsp_rdata,
  output logic [1:0]           reg_rsp_resp,

  input  logic                 access_done,
  input  logic [31:0]          access_rdata,
  input  logic [1:0]           access_resp,

  input  logic                 in_accept,
  input  logic                 deq_accept,
  input  logic [RANK_BITS-1:0] vtime,
  input  logic                 op_single,
  input  logic                 op_double,
  input  logic [FLOW_BITS-1:0] op_error_flow,
  input  logic                 sweep_corrected,
  input  logic                 inject_done,

  output logic                 port_enable,
  output logic [9:0]           occupancy,
  output logic [1:0]           inject_mode,
  output logic [5:0]           inject_first,
  output logic [5:0]           inject_second
);

  localparam logic [10:0] CTRL = 11'd0;
  localparam logic [10:0] INSERTED = 11'd1;
  localparam logic [10:0] DEQUEUED = 11'd2;
  localparam logic [10:0] OCCUPANCY = 11'd3;
  localparam logic [10:0] VTIME = 11'd4;
  localparam logic [10:0] ECC_CORRECTED = 11'd5;
  localparam logic [10:0] ECC_UNCORRECTED = 11'd6;
  localparam logic [10:0] ECC_FLOW = 11'd7;
  localparam logic [10:0] ECC_INJECT = 11'd8;

  logic request;
  logic write_ctrl;
  logic write_inject;
  logic unused_wdata;

  assign request = reg_req_valid && !reg_req_flow;
  assign write_ctrl = request && reg_req_write && reg_req_index == CTRL;
  assign write_inject = request && reg_req_write && reg_req_index == ECC_INJECT;
  assign unused_wdata = ^{reg_req_wdata[31:18], reg_req_wdata[15:14], reg_req_wdata[7:6]};

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || write_ctrl) begin
      port_enable <= rst_n && reg_req_wdata[0];
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n || write_inject) begin
      inject_first <= rst_n ? reg_req_wdata[5:0] : '0;
      inject_second <= rst_n ? reg_req_wdata[13:8] : '0;
    end
  end

  // a new setting wins over the clear of a finished injection
  always_ff @(posedge clk) begin
    if (!rst_n || write_inject || inject_done) begin
      inject_mode <= rst_n && write_inject ? reg_req_wdata[17:16] : 2'd0;
    end
  end

  // traffic counters
  logic [31:0] inserted;
  logic [31:0] dequeued;

  logic [31:0] inserted_next;
  logic [31:0] dequeued_next;

  wide_increment u_inserted_next (
    .value(inserted),
    .incremented(inserted_next)
  );

  wide_increment u_dequeued_next (
    .value(dequeued),
    .incremented(dequeued_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || in_accept) begin
      inserted <= rst_n ? inserted_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || deq_accept) begin
      dequeued <= rst_n ? dequeued_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || in_accept != deq_accept) begin
      occupancy <= !rst_n ? '0 : in_accept ? occupancy + 1'b1 : occupancy - 1'b1;
    end
  end

  // error counters
  logic [31:0] corrected;
  logic [31:0] uncorrected;
  logic [FLOW_BITS:0] error_flow;

  logic [31:0] corrected_next;
  logic [31:0] uncorrected_next;

  wide_increment u_corrected_next (
    .value(corrected),
    .incremented(corrected_next)
  );

  wide_increment u_uncorrected_next (
    .value(uncorrected),
    .incremented(uncorrected_next)
  );

  // op_single comes in phase 0 and sweep_corrected in phase 1, so they never add up
  always_ff @(posedge clk) begin
    if (!rst_n || op_single || sweep_corrected) begin
      corrected <= rst_n ? corrected_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || op_double) begin
      uncorrected <= rst_n ? uncorrected_next : '0;
      error_flow <= rst_n ? {1'b1, op_error_flow} : '0;
    end
  end

  // register read and write
  logic [31:0] read_data;
  logic [1:0] read_resp;
  logic [1:0] write_resp;

  always_comb begin
    read_data = '0;
    read_resp = RESP_OKAY;
    write_resp = RESP_SLVERR;
    case (reg_req_index)
      CTRL: begin
        read_data = {31'd0, port_enable};
        write_resp = RESP_OKAY;
      end
      INSERTED: read_data = inserted;
      DEQUEUED: read_data = dequeued;
      OCCUPANCY: read_data = {22'd0, occupancy};
      VTIME: read_data = {16'd0, vtime};
      ECC_CORRECTED: read_data = corrected;
      ECC_UNCORRECTED: read_data = uncorrected;
      ECC_FLOW: read_data = {error_flow[FLOW_BITS], 20'd0, error_flow[FLOW_BITS-1:0]};
      ECC_INJECT: begin
        read_data = {14'd0, inject_mode, 2'd0, inject_second, 2'd0, inject_first};
        write_resp = RESP_OKAY;
      end
      default: begin
        read_resp = RESP_DECERR;
        write_resp = RESP_DECERR;
      end
    endcase
  end

  // responses, flow-table accesses included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
    end else begin
      reg_rsp_valid <= request || access_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || access_done || request) begin
      if (!rst_n) begin
        reg_rsp_rdata <= '0;
        reg_rsp_resp <= RESP_OKAY;
      end else if (access_done) begin
        reg_rsp_rdata <= access_rdata;
        reg_rsp_resp <= access_resp;
      end else begin
        reg_rsp_rdata <= reg_req_write ? '0 : read_data;
        reg_rsp_resp <= reg_req_write ? write_resp : read_resp;
      end
    end
  end

endmodule
