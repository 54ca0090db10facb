module intake
  import pifo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           slot_phase,
  input  logic                 port_open,
  input  logic                 sweep_done,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DESC_BITS-1:0] in_desc,
  output logic                 in_accept,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [FLOW_BITS-1:0] access_flow,
  input  logic [COST_BITS-1:0] access_cost,

  output logic                 op_valid,
  output logic                 op_axi,
  output logic                 op_write,
  output logic [FLOW_BITS-1:0] op_flow,
  output logic [LEN_BITS-1:0]  op_length,
  output logic [PTR_BITS-1:0]  op_ptr,
  output logic [COST_BITS-1:0] op_cost
);

  logic held_valid;
  logic held_write;
  logic [FLOW_BITS-1:0] held_flow;
  logic [COST_BITS-1:0] held_cost;
  logic access_slot;
  logic unused_flags;

  // descriptor flags are reserved
  assign unused_flags = ^in_desc[DESC_BITS-1:41];

  assign in_accept = in_valid && in_ready;

  // flow-table access waiting for a slot
  always_ff @(posedge clk) begin
    if (!rst_n || access_valid || access_slot) begin
      held_valid <= rst_n && access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      held_write <= access_write;
      held_flow <= access_flow;
      held_cost <= access_cost;
    end
  end

  // slot ownership, decided in the last phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      access_slot <= 1'b0;
    end else begin
      in_ready <= slot_phase == 2'd2 && port_open && !held_valid;
      access_slot <= slot_phase == 2'd2 && sweep_done && held_valid;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n || slot_phase == 2'd0) begin
      op_valid <= rst_n && (in_accept || access_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept || access_slot) begin
      op_axi <= access_slot;
      op_write <= access_slot && held_write;
      op_flow <= access_slot ? held_flow : in_desc[26:16];
      op_length <= in_desc[40:27];
      op_ptr <= in_desc[15:0];
      op_cost <= held_cost;
    end
  end

endmodule
