// Chain control turns each table answer into a candidate and, while the event's degree allows, the next
// lookup from the speculative history extended by the predicted delta. A lookup cycle (the tables answer)
// alternates with a candidate cycle (candidate out, chained read), so the tables are read every second cycle.
// Each table registers its answer and page check at the end of the lookup cycle, so the longest match, the
// candidate and the next lookup are all formed from registers in the candidate cycle. The chain stops at a
// lookup that finds nothing, at a candidate that leaves the page, and after the event's degree.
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
  input  logic [3:0]  source_enable,

  // offset that the tables' page checks add their deltas to, in the lookup cycle
  output logic [5:0]  answer_offset,

  // table answers, registered at the end of the lookup cycle
  input  logic        dt1_hit,
  input  logic [6:0]  dt1_delta,
  input  logic        dt1_in_page,
  input  logic        dt2_hit,
  input  logic [6:0]  dt2_delta,
  input  logic        dt2_in_page,
  input  logic        dt3_hit,
  input  logic [6:0]  dt3_delta,
  input  logic        dt3_in_page,

  // chained lookup, read at the coming edge
  output logic [3:0]  lookup_select,
  output logic [1:0]  lookup_dt1,
  output logic        lookup_dt2,
  output logic        lookup_dt3,
  output logic [20:0] lookup_key,
  output logic [7:0]  lookup_dt2_row,
  output logic [7:0]  lookup_dt3_row,

  output logic        cand_valid,
  output logic [45:0] cand_line,
  output logic [1:0]  cand_core,
  output logic [1:0]  cand_source
);

  // chain state
  logic        waiting;
  logic [1:0]  remaining;
  logic [1:0]  count;
  logic [39:0] page;
  logic [1:0]  core;
  logic [13:0] chain_history;
  logic [5:0]  chain_offset;

  // lookup cycle
  logic        answer;
  logic        more;
  logic [6:0]  offset_sum;

  assign answer = start | waiting;
  assign answer_offset = start ? start_offset : chain_offset;
  assign more = start ? (2'(start_degree - 3'd1) != 2'd0) : (remaining != 2'd0);
  assign offset_sum = {1'b0, start_offset} + {1'b0, offset_delta[5:0]};

  // Registered for the candidate cycle. The source enables are held as they stood in the lookup cycle, and the
  // offset table answers only a new page's first lookup, for which no delta table was read.
  logic        offset_answer;
  logic [6:0]  offset_answer_delta;
  logic        offset_answer_in_page;
  logic [3:0]  enable;
  logic [13:0] history;
  logic [5:0]  base_offset;

  // The row and key select has a copy for each table and one for the keys. It is high in every candidate cycle
  // in which the degree allows one more read, whether or not the chain goes on, and a first lookup never falls
  // into such a cycle: an event admitted at edge a with degree D makes its last chained read at edge
  // a + 2D - 1, while the slot timer admits the next event at edge a + 2D at the earliest, which reads at
  // a + 2D + 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_answer <= 1'b0;
      lookup_select <= 4'd0;
    end else begin
      offset_answer <= start & start_new_page & offset_hit;
      lookup_select <= {4{answer & more}};
    end
  end

  always_ff @(posedge clk) begin
    offset_answer_delta <= offset_delta;
    offset_answer_in_page <= offset_sum[6] == offset_delta[6];
    enable <= source_enable;
    history <= start ? start_history : chain_history;
    base_offset <= answer_offset;
    if (start) begin
      page <= start_page;
      core <= start_core;
    end
  end

  // longest match, one-hot, then one AND-OR
  logic       dt3_select;
  logic       dt2_select;
  logic       dt1_select;
  logic       offset_select;
  logic [6:0] delta;
  logic       in_page;

  assign dt3_select = dt3_hit & enable[3];
  assign dt2_select = dt2_hit & enable[2] & ~dt3_select;
  assign dt1_select = dt1_hit & enable[1] & ~dt3_select & ~(dt2_hit & enable[2]);
  assign offset_select = offset_answer & enable[0];

  assign delta = (dt3_delta & {7{dt3_select}}) | (dt2_delta & {7{dt2_select}}) | (dt1_delta & {7{dt1_select}})
                 | (offset_answer_delta & {7{offset_select}});
  assign in_page = (dt3_in_page & dt3_select) | (dt2_in_page & dt2_select) | (dt1_in_page & dt1_select)
                   | (offset_answer_in_page & offset_select);

  // candidate
  logic [6:0] sum;

  assign sum = {1'b0, base_offset} + {1'b0, delta[5:0]};

  assign cand_valid = in_page;
  assign cand_line = {page, sum[5:0]};
  assign cand_core = core;
  assign cand_source = {dt3_select | dt2_select, dt3_select | dt1_select};

  // next lookup; the delta is the key's low seven bits, so it XORs into the history's part of each row
  logic        continue_chain;
  logic [20:0] history_key;
  logic [7:0]  history_dt2_row;
  logic [7:0]  history_dt3_row;

  assign continue_chain = in_page & (remaining != 2'd0);

  assign lookup_dt1 = {continue_chain & delta[0], continue_chain & ~delta[0]};
  assign lookup_dt2 = continue_chain & (count != 2'd0);
  assign lookup_dt3 = continue_chain & count[1];

  assign history_key = {history, 7'd0};
  assign history_dt2_row = history_key[7:0] ^ {2'b00, history_key[13:8]};
  assign history_dt3_row = history_key[7:0] ^ history_key[15:8] ^ {3'b000, history_key[20:16]};

  assign lookup_key = {history, delta};
  assign lookup_dt2_row = history_dt2_row ^ {1'b0, delta};
  assign lookup_dt3_row = history_dt3_row ^ {1'b0, delta};

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      remaining <= 2'd0;
      count <= 2'd0;
    end else begin
      waiting <= continue_chain;
      if (start) begin
        remaining <= 2'(start_degree - 3'd1);
        count <= start_count;
      end else if (continue_chain) begin
        remaining <= remaining - 2'd1;
        count <= (count == 2'd3) ? 2'd3 : count + 2'd1;
      end
    end
  end

  // what the next chained lookup cycle extends
  always_ff @(posedge clk) begin
    chain_history <= {history[6:0], delta};
    chain_offset <= sum[5:0];
  end

endmodule
