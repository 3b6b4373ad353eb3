// Delta prefetcher of one L2 slice.
// Training events pass the input register and the training queue into the prediction core, whose candidates
// are filtered, queued per core and offered on the request port. The throttle turns feedback and memory
// pressure into each event's degree, and the register port on cfg_clk reaches the registers on clk.
module delta_prefetcher #(
  parameter int HISTORY_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trn_valid,
  input  logic [1:0]  trn_core,
  input  logic [45:0] trn_line,
  input  logic        trn_prefetch_hit,
  input  logic        fb_valid,
  input  logic [1:0]  fb_core,
  input  logic [1:0]  fb_source,
  input  logic [1:0]  fb_outcome,
  input  logic [1:0]  fb_count,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [45:0] pf_line,
  output logic [1:0]  pf_core,
  output logic [1:0]  pf_source,
  input  logic [1:0]  mem_pressure,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic rst;
  logic cfg_rst;

  reset_sync u_clk_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_cfg_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // Sweep
  logic       sweep_busy;
  logic       sweep_active;
  logic [7:0] sweep_row;

  table_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .sweep_busy   (sweep_busy),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row)
  );

  // Training queue
  logic        admit;
  logic [1:0]  admit_core;
  logic [45:0] admit_line;
  logic [2:0]  admit_degree;
  logic        admit_prefetch_hit;
  logic        train_drop;
  logic        skip_hits;

  training_queue u_training (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sweep_busy         (sweep_busy),
    .trn_valid          (trn_valid),
    .trn_core           (trn_core),
    .trn_line           (trn_line),
    .trn_prefetch_hit   (trn_prefetch_hit),
    .skip_hits          (skip_hits),
    .admit_degree       (admit_degree),
    .admit              (admit),
    .admit_core         (admit_core),
    .admit_line         (admit_line),
    .admit_prefetch_hit (admit_prefetch_hit),
    .train_drop         (train_drop)
  );

  // Prediction
  logic [3:0]  source_enable;
  logic        cand_valid;
  logic [45:0] cand_line;
  logic [1:0]  cand_core;
  logic [1:0]  cand_source;

  prediction_core #(
    .HISTORY_ENTRIES (HISTORY_ENTRIES)
  ) u_core (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .admit         (admit),
    .admit_core    (admit_core),
    .admit_line    (admit_line),
    .admit_degree  (admit_degree),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .source_enable (source_enable),
    .cand_valid    (cand_valid),
    .cand_line     (cand_line),
    .cand_core     (cand_core),
    .cand_source   (cand_source)
  );

  // Filter and issue
  logic        push;
  logic [1:0]  push_core;
  logic [45:0] push_line;
  logic [1:0]  push_source;
  logic [3:0]  queue_full;
  logic        filter_hit;
  logic        queue_drop;
  logic        transfer;

  prefetch_filter u_filter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row[6:0]),
    .cand_valid   (cand_valid),
    .cand_line    (cand_line),
    .cand_core    (cand_core),
    .cand_source  (cand_source),
    .queue_full   (queue_full),
    .push         (push),
    .push_core    (push_core),
    .push_line    (push_line),
    .push_source  (push_source),
    .filter_hit   (filter_hit),
    .queue_drop   (queue_drop)
  );

  request_issue u_issue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (push),
    .push_core   (push_core),
    .push_line   (push_line),
    .push_source (push_source),
    .queue_full  (queue_full),
    .pf_ready    (pf_ready),
    .pf_valid    (pf_valid),
    .pf_line     (pf_line),
    .pf_core     (pf_core),
    .pf_source   (pf_source),
    .transfer    (transfer)
  );

  // Throttle
  logic        throttle_enable;
  logic [15:0] epoch_length;
  logic        degree_write;
  logic [15:0] degree_wdata;
  logic [15:0] degree_value;
  logic [1:0]  pressure;
  logic [5:0]  feedback_index;
  logic [15:0] feedback_count;

  throttle u_throttle (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fb_valid        (fb_valid),
    .fb_core         (fb_core),
    .fb_source       (fb_source),
    .fb_outcome      (fb_outcome),
    .fb_count        (fb_count),
    .mem_pressure    (mem_pressure),
    .throttle_enable (throttle_enable),
    .epoch_length    (epoch_length),
    .degree_write    (degree_write),
    .degree_wdata    (degree_wdata),
    .admit_core      (admit_core),
    .admit_degree    (admit_degree),
    .degree_value    (degree_value),
    .pressure        (pressure),
    .feedback_index  (feedback_index),
    .feedback_count  (feedback_count)
  );

  // Register port
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;

  register_port u_register_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata)
  );

  register_bank u_registers (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .throttle_enable (throttle_enable),
    .source_enable   (source_enable),
    .epoch_length    (epoch_length),
    .degree_write    (degree_write),
    .degree_wdata    (degree_wdata),
    .degree_value    (degree_value),
    .sweep_busy      (sweep_busy),
    .pressure        (pressure),
    .feedback_index  (feedback_index),
    .feedback_count  (feedback_count),
    .train_drop      (train_drop),
    .filter_hit      (filter_hit),
    .queue_drop      (queue_drop),
    .issued          (transfer),
    .prefetch_hit    (admit && admit_prefetch_hit),
    .skip_hits       (skip_hits)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
