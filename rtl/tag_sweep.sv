module tag_sweep
  import pifo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sweep_slot,
  input  logic [RANK_BITS-1:0] vtime,

  input  logic [CODE_BITS-1:0] read_corrected,
  input  logic                 read_single,
  input  logic                 read_double,
  input  logic                 commit_write,
  input  logic [FLOW_BITS-1:0] commit_flow,
  input  logic                 commit_next,
  input  logic                 read_held,
  input  logic                 read_held_write,
  input  logic [FLOW_BITS-1:0] read_held_flow,

  output logic                 sweep_read,
  output logic                 sweep_write,
  output logic [FLOW_BITS-1:0] sweep_flow,
  output logic [CODE_BITS-1:0] sweep_code,
  output logic                 sweep_corrected
);

  logic visiting;
  logic read_wait;
  logic capture;
  logic superseded;
  logic [CODE_BITS-1:0] held_code;
  logic held_single;
  logic held_double;

  // one visit reads in one dequeue slot and writes in the next
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_slot) begin
      visiting <= rst_n && !visiting;
      sweep_flow <= rst_n ? sweep_flow + FLOW_BITS'(visiting) : '0;
    end
  end

  assign sweep_read = sweep_slot && !visiting;

  // decoded word arrives two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      capture <= 1'b0;
    end else begin
      read_wait <= sweep_read;
      capture <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_code <= read_corrected;
      held_single <= read_single;
      held_double <= read_double;
    end
  end

  // a packet or access that writes the word after the sweep read makes the held copy old
  always_ff @(posedge clk) begin
    if (!rst_n || sweep_read || (visiting && commit_write && commit_flow == sweep_flow)) begin
      superseded <= rst_n && !sweep_read;
    end
  end

  // refresh a tag that has fallen behind vtime
  logic [RANK_BITS-1:0] distance;
  logic stale;
  logic [CODE_BITS-1:0] refreshed_code;

  assign distance = held_code[WORD_BITS-1:WORD_BITS-RANK_BITS] - vtime;
  assign stale = distance[RANK_BITS-1];

  secded_encode u_encode (
    .data({vtime, FRACTION_BITS'(0), held_code[COST_BITS-1:0]}),
    .code(refreshed_code)
  );

  // an operation that has read the word and writes it after the sweep cancels
  // the sweep's write too, so that one error is counted once. an AXI read
  // writes back only after an error.
  logic overtaken;

  assign overtaken = (commit_next && commit_flow == sweep_flow)
                  || (read_held && read_held_flow == sweep_flow && (read_held_write || held_single));

  assign sweep_code = stale ? refreshed_code : held_code;
  assign sweep_write = sweep_slot && visiting && !superseded && !overtaken && !held_double && (stale || held_single);
  assign sweep_corrected = sweep_write && held_single;

endmodule
