// The prediction core takes one admitted training event through S1 to S4: history compare (S1), history
// read, new delta and first lookup of the three delta tables or the offset table (S2), longest match and
// the update write (S3), then candidates every second cycle (S4 on). An event admitted at edge a gives
// candidate k in cycle a + 2k, the cycle before its filter read. Events are at least 2D cycles apart, so
// one event's chained reads and update write never meet the next event's accesses.
module prediction_core #(
  parameter int HISTORY_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        admit,
  input  logic [1:0]  admit_core,
  input  logic [45:0] admit_line,
  input  logic [2:0]  admit_degree,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_row,

  input  logic [3:0]  source_enable,

  output logic        cand_valid,
  output logic [45:0] cand_line,
  output logic [1:0]  cand_core,
  output logic [1:0]  cand_source
);

  localparam int INDEX_WIDTH = $clog2(4 * HISTORY_ENTRIES);

  // S2 event
  logic        s2_valid;
  logic [1:0]  s2_core;
  logic [45:0] s2_line;
  logic [2:0]  s2_degree;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= admit;
  end

  always_ff @(posedge clk) begin
    s2_core <= admit_core;
    s2_line <= admit_line;
    s2_degree <= admit_degree;
  end

  // history
  logic                   s2_hit;
  logic                   s2_repeat;
  logic [INDEX_WIDTH-1:0] s2_index;
  logic [1:0]             s2_count;
  logic [5:0]             s2_last_offset;
  logic [20:0]            s2_deltas;
  logic [6:0]             s2_delta;
  logic [20:0]            s2_kept_dt1_word;
  logic                   s2_kept_dt2_macro;
  logic [63:0]            s2_kept_dt2_word;
  logic [1:0]             s2_kept_dt3_macro;
  logic [63:0]            s2_kept_dt3_word;

  logic                   write_dt1_valid;
  logic [6:0]             write_dt1_key;
  logic [20:0]            write_dt1_word;
  logic                   write_dt2_valid;
  logic                   write_dt2_macro;
  logic [7:0]             write_dt2_row;
  logic [63:0]            write_dt2_word;
  logic                   write_dt3_valid;
  logic [1:0]             write_dt3_macro;
  logic [7:0]             write_dt3_row;
  logic [63:0]            write_dt3_word;

  logic [INDEX_WIDTH-1:0] keep_index;
  logic                   keep_dt1_valid;
  logic [20:0]            keep_dt1_word;
  logic                   keep_dt2_valid;
  logic                   keep_dt2_macro;
  logic [63:0]            keep_dt2_word;
  logic                   keep_dt3_valid;
  logic [1:0]             keep_dt3_macro;
  logic [63:0]            keep_dt3_word;

  history_table #(
    .HISTORY_ENTRIES (HISTORY_ENTRIES)
  ) u_history (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .admit_core        (admit_core),
    .admit_tag         (admit_line[21:6]),
    .s2_valid          (s2_valid),
    .s2_core           (s2_core),
    .s2_tag            (s2_line[21:6]),
    .s2_offset         (s2_line[5:0]),
    .s2_hit            (s2_hit),
    .s2_repeat         (s2_repeat),
    .s2_index          (s2_index),
    .s2_count          (s2_count),
    .s2_last_offset    (s2_last_offset),
    .s2_deltas         (s2_deltas),
    .s2_delta          (s2_delta),
    .s2_kept_dt1_word  (s2_kept_dt1_word),
    .s2_kept_dt2_macro (s2_kept_dt2_macro),
    .s2_kept_dt2_word  (s2_kept_dt2_word),
    .s2_kept_dt3_macro (s2_kept_dt3_macro),
    .s2_kept_dt3_word  (s2_kept_dt3_word),
    .write_dt1_valid   (write_dt1_valid),
    .write_dt1_key     (write_dt1_key),
    .write_dt1_word    (write_dt1_word),
    .write_dt2_valid   (write_dt2_valid),
    .write_dt2_macro   (write_dt2_macro),
    .write_dt2_row     (write_dt2_row),
    .write_dt2_word    (write_dt2_word),
    .write_dt3_valid   (write_dt3_valid),
    .write_dt3_macro   (write_dt3_macro),
    .write_dt3_row     (write_dt3_row),
    .write_dt3_word    (write_dt3_word),
    .keep_index        (keep_index),
    .keep_dt1_valid    (keep_dt1_valid),
    .keep_dt1_word     (keep_dt1_word),
    .keep_dt2_valid    (keep_dt2_valid),
    .keep_dt2_macro    (keep_dt2_macro),
    .keep_dt2_word     (keep_dt2_word),
    .keep_dt3_valid    (keep_dt3_valid),
    .keep_dt3_macro    (keep_dt3_macro),
    .keep_dt3_word     (keep_dt3_word)
  );

  // S2 decisions; a known page with a new delta looks up and trains the tables its count allows
  logic       s2_predict;
  logic [1:0] s2_new_count;

  assign s2_predict = s2_valid & s2_hit & ~s2_repeat;
  assign s2_new_count = (s2_count == 2'd3) ? 2'd3 : s2_count + 2'd1;

  // offset table
  logic [6:0] s2_offset_delta;
  logic [1:0] s2_offset_confidence;
  logic       s3_offset_update;
  logic [5:0] s3_last_offset;
  logic [6:0] s3_delta;

  offset_table u_offset (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_index      (s2_line[5:0]),
    .read_delta      (s2_offset_delta),
    .read_confidence (s2_offset_confidence),
    .update          (s3_offset_update),
    .update_index    (s3_last_offset),
    .update_delta    (s3_delta)
  );

  // S3 event
  logic        s3_start;
  logic        s3_new_page;
  logic [1:0]  s3_core;
  logic [39:0] s3_page;
  logic [5:0]  s3_offset;
  logic [2:0]  s3_degree;
  logic [13:0] s3_history;
  logic [1:0]  s3_count;
  logic        s3_offset_hit;
  logic [6:0]  s3_offset_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_start <= 1'b0;
      s3_offset_update <= 1'b0;
    end else begin
      s3_start <= s2_valid & ~s2_repeat;
      s3_offset_update <= s2_predict & (s2_count == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    s3_new_page <= ~s2_hit;
    s3_core <= s2_core;
    s3_page <= s2_line[45:6];
    s3_offset <= s2_line[5:0];
    s3_degree <= s2_degree;
    s3_history <= {s2_deltas[6:0], s2_delta};
    s3_count <= s2_hit ? s2_new_count : 2'd0;
    s3_offset_hit <= s2_offset_confidence != 2'd0;
    s3_offset_delta <= s2_offset_delta;
    s3_last_offset <= s2_last_offset;
    s3_delta <= s2_delta;
  end

  // lookup port, shared by the first lookup (S2) and the chain (S4), which never meet
  logic        chain_dt1;
  logic        chain_dt2;
  logic        chain_dt3;
  logic [20:0] chain_key;
  logic        lookup_dt1;
  logic        lookup_dt2;
  logic        lookup_dt3;
  logic [20:0] lookup_key;

  assign lookup_dt1 = s2_predict | chain_dt1;
  assign lookup_dt2 = (s2_predict & (s2_count != 2'd0)) | chain_dt2;
  assign lookup_dt3 = (s2_predict & s2_count[1]) | chain_dt3;
  assign lookup_key = chain_dt1 ? chain_key : {s2_deltas[13:0], s2_delta};

  // delta tables
  logic       dt1_hit;
  logic [6:0] dt1_delta;
  logic       dt2_hit;
  logic [6:0] dt2_delta;
  logic       dt3_hit;
  logic [6:0] dt3_delta;

  delta_tables #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_tables (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lookup_dt1       (lookup_dt1),
    .lookup_dt2       (lookup_dt2),
    .lookup_dt3       (lookup_dt3),
    .lookup_first     (s2_predict),
    .lookup_index     (s2_index),
    .lookup_key       (lookup_key),
    .dt1_hit          (dt1_hit),
    .dt1_delta        (dt1_delta),
    .dt2_hit          (dt2_hit),
    .dt2_delta        (dt2_delta),
    .dt3_hit          (dt3_hit),
    .dt3_delta        (dt3_delta),
    .update_dt1       (s2_predict & (s2_count != 2'd0)),
    .update_dt2       (s2_predict & s2_count[1]),
    .update_dt3       (s2_predict & (s2_count == 2'd3)),
    .update_key       (s2_deltas),
    .update_delta     (s2_delta),
    .update_dt1_word  (s2_kept_dt1_word),
    .update_dt2_macro (s2_kept_dt2_macro),
    .update_dt2_word  (s2_kept_dt2_word),
    .update_dt3_macro (s2_kept_dt3_macro),
    .update_dt3_word  (s2_kept_dt3_word),
    .write_dt1_valid  (write_dt1_valid),
    .write_dt1_key    (write_dt1_key),
    .write_dt1_word   (write_dt1_word),
    .write_dt2_valid  (write_dt2_valid),
    .write_dt2_macro  (write_dt2_macro),
    .write_dt2_row    (write_dt2_row),
    .write_dt2_word   (write_dt2_word),
    .write_dt3_valid  (write_dt3_valid),
    .write_dt3_macro  (write_dt3_macro),
    .write_dt3_row    (write_dt3_row),
    .write_dt3_word   (write_dt3_word),
    .keep_index       (keep_index),
    .keep_dt1_valid   (keep_dt1_valid),
    .keep_dt1_word    (keep_dt1_word),
    .keep_dt2_valid   (keep_dt2_valid),
    .keep_dt2_macro   (keep_dt2_macro),
    .keep_dt2_word    (keep_dt2_word),
    .keep_dt3_valid   (keep_dt3_valid),
    .keep_dt3_macro   (keep_dt3_macro),
    .keep_dt3_word    (keep_dt3_word),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row)
  );

  // chain
  chain_control u_chain (
    .clk            (clk),
    .rst            (rst),
    .start          (s3_start),
    .start_new_page (s3_new_page),
    .start_core     (s3_core),
    .start_page     (s3_page),
    .start_offset   (s3_offset),
    .start_degree   (s3_degree),
    .start_history  (s3_history),
    .start_count    (s3_count),
    .offset_hit     (s3_offset_hit),
    .offset_delta   (s3_offset_delta),
    .dt1_hit        (dt1_hit),
    .dt1_delta      (dt1_delta),
    .dt2_hit        (dt2_hit),
    .dt2_delta      (dt2_delta),
    .dt3_hit        (dt3_hit),
    .dt3_delta      (dt3_delta),
    .source_enable  (source_enable),
    .lookup_dt1     (chain_dt1),
    .lookup_dt2     (chain_dt2),
    .lookup_dt3     (chain_dt3),
    .lookup_key     (chain_key),
    .cand_valid     (cand_valid),
    .cand_line      (cand_line),
    .cand_core      (cand_core),
    .cand_source    (cand_source)
  );

endmodule
