module pifo_slice
  import pifo_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DESC_BITS-1:0] in_desc,

  input  logic                 deq_req_valid,
  output logic                 deq_req_ready,
  output logic                 deq_ptr_valid,
  output logic [PTR_BITS-1:0]  deq_ptr,

  output logic                 part_clk,
  output logic                 part_rst_n,
  output logic [1:0]           part_slot_phase,
  output logic                 part_ins_valid,
  output logic [RANK_BITS-1:0] part_ins_rank,
  output logic [PTR_BITS-1:0]  part_ins_ptr,
  output logic                 part_deq_valid,
  input  logic                 part_deq_ptr_valid,
  input  logic [PTR_BITS-1:0]  part_deq_ptr,
  input  logic [RANK_BITS-1:0] part_deq_rank,
  input  logic                 part_busy,

  input  logic                 reg_req_valid,
  input  logic                 reg_req_write,
  input  logic                 reg_req_flow,
  input  logic [10:0]          reg_req_index,
  input  logic [31:0]          reg_req_wdata,
  output logic                 reg_rsp_valid,
  output logic [31:0]          reg_rsp_rdata,
  output logic [1:0]           reg_rsp_resp,

  output logic                 sweep_done,
  output logic                 busy
);

  // slot phase
  logic [1:0] slot_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n || slot_phase == 2'd2) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 1'b1;
    end
  end

  assign part_slot_phase = slot_phase;

  // flow-table reset sweep
  logic clear_active;
  logic [FLOW_BITS-1:0] clear_index;

  reset_sweep u_reset_sweep (
    .clk(core_clk),
    .rst_n(rst_n),
    .active(clear_active),
    .index(clear_index),
    .done(sweep_done)
  );

  // port registers
  logic port_enable;
  logic [9:0] occupancy;
  logic [1:0] inject_mode;
  logic [5:0] inject_first;
  logic [5:0] inject_second;
  logic in_accept;
  logic deq_accept;
  logic in_taken;
  logic [RANK_BITS-1:0] vtime;
  logic op_single;
  logic op_double;
  logic [FLOW_BITS-1:0] op_error_flow;
  logic sweep_corrected;
  logic inject_done;
  logic access_done;
  logic [31:0] access_rdata;
  logic [1:0] access_resp;

  slice_registers u_registers (
    .clk(core_clk),
    .rst_n(rst_n),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_flow(reg_req_flow),
    .reg_req_index(reg_req_index),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .reg_rsp_resp(reg_rsp_resp),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_resp(access_resp),
    .in_accept(in_taken),
    .deq_accept(part_deq_valid),
    .vtime(vtime),
    .op_single(op_single),
    .op_double(op_double),
    .op_error_flow(op_error_flow),
    .sweep_corrected(sweep_corrected),
    .inject_done(inject_done),
    .port_enable(port_enable),
    .occupancy(occupancy),
    .inject_mode(inject_mode),
    .inject_first(inject_first),
    .inject_second(inject_second)
  );

  // intake
  logic intake_open;
  logic op_valid;
  logic op_axi;
  logic op_write;
  logic [FLOW_BITS-1:0] op_flow;
  logic [LEN_BITS-1:0] op_length;
  logic [PTR_BITS-1:0] op_ptr;
  logic [COST_BITS-1:0] op_cost;

  assign intake_open = sweep_done && port_enable && occupancy < 10'(CAPACITY);

  intake u_intake (
    .clk(core_clk),
    .rst_n(rst_n),
    .slot_phase(slot_phase),
    .port_open(intake_open),
    .sweep_done(sweep_done),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .in_accept(in_accept),
    .access_valid(reg_req_valid && reg_req_flow),
    .access_write(reg_req_write),
    .access_flow(reg_req_index[FLOW_BITS-1:0]),
    .access_cost(reg_req_wdata[COST_BITS-1:0]),
    .op_valid(op_valid),
    .op_axi(op_axi),
    .op_write(op_write),
    .op_flow(op_flow),
    .op_length(op_length),
    .op_ptr(op_ptr),
    .op_cost(op_cost)
  );

  // the counters take the handshakes a cycle late, which keeps the port inputs off their adders
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_taken <= 1'b0;
    end else begin
      in_taken <= in_accept;
    end
  end

  // rank ALU
  logic sweep_read;
  logic sweep_write;
  logic [FLOW_BITS-1:0] sweep_flow;
  logic [CODE_BITS-1:0] sweep_code;
  logic table_enable;
  logic table_write;
  logic [FLOW_BITS-1:0] table_address;
  logic [CODE_BITS-1:0] table_write_data;
  logic [CODE_BITS-1:0] table_read_data;
  logic [CODE_BITS-1:0] read_corrected;
  logic read_single;
  logic read_double;
  logic commit_write;
  logic [FLOW_BITS-1:0] commit_flow;
  logic commit_next;
  logic read_held;
  logic read_held_write;
  logic [FLOW_BITS-1:0] read_held_flow;
  logic insert_commit;
  logic insert_pending;

  rank_alu u_rank_alu (
    .clk(core_clk),
    .rst_n(rst_n),
    .slot_phase(slot_phase),
    .op_valid(op_valid),
    .op_axi(op_axi),
    .op_write(op_write),
    .op_flow(op_flow),
    .op_length(op_length),
    .op_ptr(op_ptr),
    .op_cost(op_cost),
    .part_deq_ptr_valid(part_deq_ptr_valid),
    .part_deq_rank(part_deq_rank),
    .vtime(vtime),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .sweep_read(sweep_read),
    .sweep_write(sweep_write),
    .sweep_flow(sweep_flow),
    .sweep_code(sweep_code),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .read_corrected(read_corrected),
    .read_single(read_single),
    .read_double(read_double),
    .inject_mode(inject_mode),
    .inject_first(inject_first),
    .inject_second(inject_second),
    .inject_done(inject_done),
    .op_single(op_single),
    .op_double(op_double),
    .op_error_flow(op_error_flow),
    .commit_write(commit_write),
    .commit_flow(commit_flow),
    .commit_next(commit_next),
    .read_held(read_held),
    .read_held_write(read_held_write),
    .read_held_flow(read_held_flow),
    .insert_commit(insert_commit),
    .insert_pending(insert_pending),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_resp(access_resp),
    .part_ins_valid(part_ins_valid),
    .part_ins_rank(part_ins_rank),
    .part_ins_ptr(part_ins_ptr)
  );

  // tag sweep, one step in the free cycle of every slot with a dequeue
  tag_sweep u_tag_sweep (
    .clk(core_clk),
    .rst_n(rst_n),
    .sweep_slot(part_deq_valid),
    .vtime(vtime),
    .read_corrected(read_corrected),
    .read_single(read_single),
    .read_double(read_double),
    .commit_write(commit_write),
    .commit_flow(commit_flow),
    .commit_next(commit_next),
    .read_held(read_held),
    .read_held_write(read_held_write),
    .read_held_flow(read_held_flow),
    .sweep_read(sweep_read),
    .sweep_write(sweep_write),
    .sweep_flow(sweep_flow),
    .sweep_code(sweep_code),
    .sweep_corrected(sweep_corrected)
  );

  flow_table u_flow_table (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // dequeue port
  dequeue_port u_dequeue_port (
    .clk(core_clk),
    .rst_n(rst_n),
    .slot_phase(slot_phase),
    .port_open(sweep_done && port_enable),
    .insert_commit(insert_commit),
    .deq_req_valid(deq_req_valid),
    .deq_req_ready(deq_req_ready),
    .deq_ptr_valid(deq_ptr_valid),
    .deq_ptr(deq_ptr),
    .deq_accept(deq_accept),
    .part_deq_valid(part_deq_valid),
    .part_deq_ptr_valid(part_deq_ptr_valid),
    .part_deq_ptr(part_deq_ptr)
  );

  // partition root gate and reset
  partition_gate u_partition_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .part_busy(part_busy),
    .insert_pending(insert_pending),
    .dequeue_pending(deq_accept || part_deq_valid || part_deq_ptr_valid),
    .part_clk(part_clk),
    .part_rst_n(part_rst_n),
    .gate_enable(busy)
  );

endmodule
