module rank_alu
  import pifo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           slot_phase,

  input  logic                 op_valid,
  input  logic                 op_axi,
  input  logic                 op_write,
  input  logic [FLOW_BITS-1:0] op_flow,
  input  logic [LEN_BITS-1:0]  op_length,
  input  logic [PTR_BITS-1:0]  op_ptr,
  input  logic [COST_BITS-1:0] op_cost,

  input  logic                 part_deq_ptr_valid,
  input  logic [RANK_BITS-1:0] part_deq_rank,
  output logic [RANK_BITS-1:0] vtime,

  input  logic                 clear_active,
  input  logic [FLOW_BITS-1:0] clear_index,
  input  logic                 sweep_read,
  input  logic                 sweep_write,
  input  logic [FLOW_BITS-1:0] sweep_flow,
  input  logic [CODE_BITS-1:0] sweep_code,
  output logic                 table_enable,
  output logic                 table_write,
  output logic [FLOW_BITS-1:0] table_address,
  output logic [CODE_BITS-1:0] table_write_data,
  input  logic [CODE_BITS-1:0] table_read_data,

  output logic [CODE_BITS-1:0] read_corrected,
  output logic                 read_single,
  output logic                 read_double,

  input  logic [1:0]           inject_mode,
  input  logic [5:0]           inject_first,
  input  logic [5:0]           inject_second,
  output logic                 inject_done,

  output logic                 op_single,
  output logic                 op_double,
  output logic [FLOW_BITS-1:0] op_error_flow,
  output logic                 commit_write,
  output logic [FLOW_BITS-1:0] commit_flow,
  output logic                 commit_next,
  output logic                 read_held,
  output logic                 read_held_write,
  output logic [FLOW_BITS-1:0] read_held_flow,
  output logic                 insert_commit,
  output logic                 insert_pending,

  output logic                 access_done,
  output logic [31:0]          access_rdata,
  output logic [1:0]           access_resp,

  output logic                 part_ins_valid,
  output logic [RANK_BITS-1:0] part_ins_rank,
  output logic [PTR_BITS-1:0]  part_ins_ptr
);

  localparam int SCALED_BITS = LEN_BITS - 1;

  logic read_phase;
  logic sweep_phase;
  logic write_phase;

  assign read_phase = slot_phase == 2'd0;
  assign sweep_phase = slot_phase == 2'd1;
  assign write_phase = slot_phase == 2'd2;

  // virtual time. its upper bits plus one are registered with it, because synthesis would
  // otherwise share one incrementer with the finish tag's behind the late use_vtime select.
  logic [RANK_BITS-1:0] advance;
  logic [RANK_BITS-4:0] vtime_next;

  assign advance = part_deq_rank - vtime;

  always_ff @(posedge clk) begin
    if (!rst_n || (part_deq_ptr_valid && advance != '0 && !advance[RANK_BITS-1])) begin
      vtime <= rst_n ? part_deq_rank : '0;
      vtime_next <= rst_n ? part_deq_rank[RANK_BITS-1:3] + 1'b1 : (RANK_BITS-3)'(1);
    end
  end

  // length times (4 + c[1:0]), pre-shifted by the fixed 4
  logic [LEN_BITS+2:0] product [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = (LEN_BITS + 3)'(op_length) * (LEN_BITS + 3)'(4 + k);
    end
  end

  // stage one, table read in flight
  logic one_valid;
  logic one_axi;
  logic one_write;
  logic [FLOW_BITS-1:0] one_flow;
  logic [PTR_BITS-1:0] one_ptr;
  logic [COST_BITS-1:0] one_cost;
  logic [SCALED_BITS-1:0] one_scaled [4];

  always_ff @(posedge clk) begin
    if (!rst_n || read_phase) begin
      one_valid <= rst_n && op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase && op_valid) begin
      one_axi <= op_axi;
      one_write <= op_write;
      one_flow <= op_flow;
      one_ptr <= op_ptr;
      one_cost <= op_cost;
      for (int k = 0; k < 4; k++) begin
        one_scaled[k] <= product[k][LEN_BITS+2:4];
      end
    end
  end

  // stage two, finish tag and write-back
  logic two_valid;
  logic two_axi;
  logic [FLOW_BITS-1:0] two_flow;
  logic [PTR_BITS-1:0] two_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n || read_phase) begin
      two_valid <= rst_n && one_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase && one_valid) begin
      two_axi <= one_axi;
      two_flow <= one_flow;
      two_ptr <= one_ptr;
    end
  end

  // check and correct
  secded_decode u_decode (
    .code(table_read_data),
    .corrected(read_corrected),
    .single_error(read_single),
    .double_error(read_double)
  );

  logic [TAG_BITS-1:0] finish_tag;
  logic [TAG_BITS-1:0] start_tag;
  logic [COST_BITS-1:0] start_cost;
  logic forward;
  logic [WORD_BITS-1:0] word;
  logic word_single;
  logic word_double;

  // the previous operation writes after this one has read, so a match takes its word
  assign forward = two_valid && two_flow == one_flow;

  always_ff @(posedge clk) begin
    if (write_phase && one_valid) begin
      word <= forward ? {finish_tag, start_cost} : read_corrected[WORD_BITS-1:0];
      word_single <= !forward && read_single;
      word_double <= !forward && read_double;
    end
  end

  // start tag and increment
  logic one_packet;
  logic [RANK_BITS-1:0] distance;
  logic use_vtime;
  logic [COST_BITS-1:0] cost;
  logic [SCALED_BITS-1:0] shifted;
  logic [SCALED_BITS-1:0] increment;

  assign one_packet = !one_axi;
  assign distance = word[WORD_BITS-1:WORD_BITS-RANK_BITS] - vtime;
  assign use_vtime = word_double || distance[RANK_BITS-1];
  assign cost = one_write ? one_cost : word_double ? '0 : word[COST_BITS-1:0];
  assign shifted = one_scaled[cost[1:0]] >> cost[COST_BITS-1:2];
  assign increment = shifted | SCALED_BITS'(shifted == '0);

  // upper rank bits plus one and the distance to the clamp, so the next stage adds only three bits
  logic [RANK_BITS-4:0] word_next;
  logic [RANK_BITS-4:0] start_next;
  logic start_near;
  logic [2:0] start_distance;
  logic [SCALED_BITS-1:0] start_increment;
  logic [RANK_BITS-1:0] start_limit;
  logic start_write;

  assign word_next = word[WORD_BITS-1:WORD_BITS-RANK_BITS+3] + 1'b1;

  always_ff @(posedge clk) begin
    if (read_phase && one_valid) begin
      start_tag <= use_vtime ? {vtime, FRACTION_BITS'(0)} : word[WORD_BITS-1:COST_BITS];
      start_next <= use_vtime ? vtime_next : word_next;
      start_near <= one_packet && !use_vtime && &distance[RANK_BITS-2:3];
      start_distance <= distance[2:0];
      start_increment <= one_packet ? increment : '0;
      start_limit <= vtime + 16'h7fff;
      start_cost <= cost;
      start_write <= one_packet || one_write || word_single || word_double;
    end
  end

  // flow-table access results
  assign access_done = read_phase && one_valid && one_axi;
  assign access_rdata = word;
  assign access_resp = word_double && !one_write ? RESP_SLVERR : RESP_OKAY;

  assign op_single = read_phase && one_valid && word_single;
  assign op_double = read_phase && one_valid && word_double;
  assign op_error_flow = one_flow;

  // new finish tag, clamped to vtime + 0x7fff
  logic [FRACTION_BITS+2:0] fraction;
  logic [2:0] carry;
  logic [3:0] low;
  logic [RANK_BITS-1:0] finish_int;
  logic clamp;

  assign fraction = (FRACTION_BITS + 3)'(start_tag[FRACTION_BITS-1:0]) + start_increment;
  assign carry = fraction[FRACTION_BITS+2:FRACTION_BITS];
  assign low = start_tag[FRACTION_BITS+2:FRACTION_BITS] + carry;
  assign finish_int = {low[3] ? start_next : start_tag[TAG_BITS-1:FRACTION_BITS+3], low[2:0]};
  assign clamp = start_near && 4'(start_distance) + 4'(carry) > 4'd7;

  always_ff @(posedge clk) begin
    if (sweep_phase && two_valid) begin
      if (clamp) begin
        finish_tag <= {start_limit, FRACTION_BITS'(0)};
      end else begin
        finish_tag <= {finish_int, fraction[FRACTION_BITS-1:0]};
      end
    end
  end

  // encode and inject
  logic [CODE_BITS-1:0] op_code;
  logic inject_armed;
  logic [CODE_BITS-1:0] inject_mask;

  secded_encode u_encode (
    .data({finish_tag, start_cost}),
    .code(op_code)
  );

  assign inject_armed = inject_mode == 2'd1 || inject_mode == 2'd2;

  always_comb begin
    for (int b = 0; b < CODE_BITS; b++) begin
      inject_mask[b] = (inject_armed && inject_first == 6'(b)) ^ (inject_mode == 2'd2 && inject_second == 6'(b));
    end
  end

  assign commit_write = write_phase && two_valid && start_write;
  assign commit_flow = two_flow;

  // operations that have read the table and write it in a later cycle, seen by the tag sweep in phase 1
  assign commit_next = two_valid && start_write;
  assign read_held = one_valid;
  assign read_held_write = one_packet || one_write;
  assign read_held_flow = one_flow;
  assign insert_commit = write_phase && two_valid && !two_axi;
  assign inject_done = commit_write && inject_armed;

  // table port, reads in phase 0, sweep in phase 1 and writes in phase 2
  always_comb begin
    if (clear_active) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = clear_index;
    end else if (read_phase) begin
      table_enable = op_valid;
      table_write = 1'b0;
      table_address = op_flow;
    end else if (sweep_phase) begin
      table_enable = sweep_read || sweep_write;
      table_write = sweep_write;
      table_address = sweep_flow;
    end else begin
      table_enable = commit_write;
      table_write = 1'b1;
      table_address = two_flow;
    end
  end

  // an all-zero word is a valid codeword, so the reset sweep writes zeros
  always_comb begin
    if (clear_active) begin
      table_write_data = '0;
    end else if (sweep_phase) begin
      table_write_data = sweep_code;
    end else begin
      table_write_data = op_code ^ inject_mask;
    end
  end

  // partition insert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ins_valid <= 1'b0;
    end else begin
      part_ins_valid <= insert_commit;
    end
  end

  assign part_ins_rank = start_tag[TAG_BITS-1:FRACTION_BITS];
  assign part_ins_ptr = two_ptr;
  assign insert_pending = (one_valid && one_packet) || (two_valid && !two_axi) || part_ins_valid;

endmodule
