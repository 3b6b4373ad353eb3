// Chain control turns each table answer into a candidate and, while the event's degree allows, starts the
// next lookup from the speculative history extended by the predicted delta. A candidate cycle (the
// prediction registered, candidate line out) alternates with a lookup cycle (the tables answer), so the
// tables are read every second cycle. The chain stops at a lookup that finds nothing, at a candidate that
// leaves the page, and after the event's degree.
module chain_control (
  input  logic        clk,
  input  logic        rst,

  // first lookup answered this cycle
  input  logic        start,
  input  logic        start_new_page,
  input  logic [1:0]  start_core,
  input  logic [39:0] start_page,
  input  logic [5:0]  start_offset,
  input  logic [2:0]  start_degree,
  input  logic [13:0] start_history,
  input  logic [1:0]  start_count,
  input  logic        offset_hit,
  input  logic [6:0]  offset_delta,

  // table answers
  input  logic        dt1_hit,
  input  logic [6:0]  dt1_delta,
  input  logic        dt2_hit,
  input  logic [6:0]  dt2_delta,
  input  logic        dt3_hit,
  input  logic [6:0]  dt3_delta,
  input  logic [3:0]  source_enable,

  // chained lookup, read at the coming edge
  output logic        lookup_dt1,
  output logic        lookup_dt2,
  output logic        lookup_dt3,
  output logic [20:0] lookup_key,

  output logic        cand_valid,
  output logic [45:0] cand_line,
  output logic [1:0]  cand_core,
  output logic [1:0]  cand_source
);

  // chain state
  logic        candidate;
  logic        waiting;
  logic [1:0]  remaining;
  logic [1:0]  count;
  logic        predicted_hit;
  logic [6:0]  predicted_delta;
  logic [1:0]  predicted_source;
  logic [39:0] page;
  logic [1:0]  core;
  logic [5:0]  base_offset;
  logic [13:0] history;

  // longest match
  logic       answer;
  logic       next_hit;
  logic [6:0] next_delta;
  logic [1:0] next_source;

  assign answer = start | waiting;

  // A source switched off counts as no hit. Each enable meets its hit ahead of the priority select, so the
  // table loop gains one gate and the select keeps its shape.
  logic offset_enabled_hit;
  logic dt1_enabled_hit;
  logic dt2_enabled_hit;
  logic dt3_enabled_hit;

  assign offset_enabled_hit = offset_hit & source_enable[0];
  assign dt1_enabled_hit = dt1_hit & source_enable[1];
  assign dt2_enabled_hit = dt2_hit & source_enable[2];
  assign dt3_enabled_hit = dt3_hit & source_enable[3];

  always_comb begin
    if (start && start_new_page) begin
      next_hit = offset_enabled_hit;
      next_delta = offset_delta;
      next_source = 2'd0;
    end else if (dt3_enabled_hit) begin
      next_hit = 1'b1;
      next_delta = dt3_delta;
      next_source = 2'd3;
    end else if (dt2_enabled_hit) begin
      next_hit = 1'b1;
      next_delta = dt2_delta;
      next_source = 2'd2;
    end else begin
      next_hit = dt1_enabled_hit;
      next_delta = dt1_delta;
      next_source = 2'd1;
    end
  end

  // candidate and page check
  logic [7:0] sum;
  logic       in_page;
  logic       continue_chain;
  logic [1:0] next_count;

  assign sum = {2'b00, base_offset} + {predicted_delta[6], predicted_delta};
  assign in_page = sum[7:6] == 2'b00;

  assign cand_valid = candidate & predicted_hit & in_page;
  assign cand_line = {page, sum[5:0]};
  assign cand_core = core;
  assign cand_source = predicted_source;

  // next lookup
  assign continue_chain = cand_valid & (remaining != 2'd0);
  assign next_count = (count == 2'd3) ? 2'd3 : count + 2'd1;

  assign lookup_dt1 = continue_chain;
  assign lookup_dt2 = continue_chain & next_count[1];
  assign lookup_dt3 = continue_chain & (next_count == 2'd3);
  assign lookup_key = {history, predicted_delta};

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 1'b0;
      waiting <= 1'b0;
      remaining <= 2'd0;
      count <= 2'd0;
      predicted_hit <= 1'b0;
    end else begin
      candidate <= answer;
      waiting <= continue_chain;
      if (answer)
        predicted_hit <= next_hit;
      if (start) begin
        remaining <= 2'(start_degree - 3'd1);
        count <= start_count;
      end else if (continue_chain) begin
        remaining <= remaining - 2'd1;
        count <= next_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      predicted_delta <= next_delta;
      predicted_source <= next_source;
    end
    if (start) begin
      page <= start_page;
      core <= start_core;
      base_offset <= start_offset;
      history <= start_history;
    end else if (continue_chain) begin
      base_offset <= sum[5:0];
      history <= {history[6:0], predicted_delta};
    end
  end

endmodule
