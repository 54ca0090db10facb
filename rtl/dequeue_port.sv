module dequeue_port
  import pifo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          slot_phase,
  input  logic                port_open,
  input  logic                insert_commit,

  input  logic                deq_req_valid,
  output logic                deq_req_ready,
  output logic                deq_ptr_valid,
  output logic [PTR_BITS-1:0] deq_ptr,
  output logic                deq_accept,

  output logic                part_deq_valid,
  input  logic                part_deq_ptr_valid,
  input  logic [PTR_BITS-1:0] part_deq_ptr
);

  logic [9:0] unclaimed;

  assign deq_accept = deq_req_valid && deq_req_ready;

  // descriptors visible and not yet requested. a request is counted in the cycle
  // after its handshake, still before deq_req_ready is decided in phase 2.
  always_ff @(posedge clk) begin
    if (!rst_n || insert_commit || part_deq_valid) begin
      unclaimed <= rst_n ? unclaimed + insert_commit - part_deq_valid : '0;
    end
  end

  // an insert committed now reaches the partition in the next phase 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_req_ready <= 1'b0;
    end else begin
      deq_req_ready <= slot_phase == 2'd2 && port_open && (unclaimed != '0 || insert_commit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_deq_valid <= 1'b0;
    end else begin
      part_deq_valid <= deq_accept;
    end
  end

  // north-edge port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_ptr_valid <= 1'b0;
    end else begin
      deq_ptr_valid <= part_deq_ptr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || part_deq_ptr_valid) begin
      deq_ptr <= rst_n ? part_deq_ptr : '0;
    end
  end

endmodule
