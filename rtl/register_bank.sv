// Register bank on clk: the clk side of the register handshake, the configuration and the event counters.
// The cfg side's request is synchronized here. We perform an access once, when the request is seen high with
// the acknowledge low and the domain out of reset, then hold the acknowledge and read data until the request
// falls. The handshake flops have no reset and clear by flushing while a reset holds the request low.
module register_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        throttle_enable,
  output logic [3:0]  source_enable,
  output logic [15:0] epoch_length,
  output logic        degree_write,
  output logic [15:0] degree_wdata,
  input  logic [15:0] degree_value,
  input  logic        sweep_busy,
  input  logic [1:0]  pressure,
  output logic [5:0]  feedback_index,
  input  logic [15:0] feedback_count,
  input  logic        train_drop,
  input  logic        filter_hit,
  input  logic        queue_drop,
  input  logic        issued,
  input  logic        prefetch_hit,
  output logic        skip_hits
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] EPOCH_LENGTH = 8'h01;
  localparam logic [7:0] DEGREE = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] TRAIN_DROPS = 8'h04;
  localparam logic [7:0] FILTER_HITS = 8'h05;
  localparam logic [7:0] QUEUE_DROPS = 8'h06;
  localparam logic [7:0] ISSUED = 8'h07;
  localparam logic [7:0] PREFETCH_HITS = 8'h08;
  localparam logic [7:0] TRAINING = 8'h0A;

  // Handshake
  logic request_seen;
  logic perform;
  logic [31:0] read_value;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign perform = request_seen && !acknowledge && !rst;

  always_ff @(posedge clk) begin
    if (!request_seen)
      acknowledge <= 1'b0;
    else if (perform)
      acknowledge <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (perform)
      response_rdata <= read_value;
  end

  // Configuration registers
  logic write_strobe;
  logic control_write;
  logic epoch_write;
  logic config_load;
  logic config_clk;

  assign write_strobe = perform && request_write;
  assign control_write = write_strobe && request_address == CONTROL;
  assign epoch_write = write_strobe && request_address == EPOCH_LENGTH;
  assign degree_write = write_strobe && request_address == DEGREE;
  assign degree_wdata = request_wdata[15:0];
  assign config_load = rst || control_write || epoch_write;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      throttle_enable <= 1'b1;
      source_enable <= 4'b1111;
      epoch_length <= 16'd1023;
    end else begin
      if (control_write) begin
        throttle_enable <= request_wdata[0];
        source_enable <= request_wdata[7:4];
      end
      if (epoch_write)
        epoch_length <= request_wdata[15:0];
    end
  end

  // Training register
  logic training_write;

  assign training_write = write_strobe && request_address == TRAINING;

  always_ff @(posedge clk) begin
    if (rst)
      skip_hits <= 1'b0;
    else if (training_write)
      skip_hits <= request_wdata[0];
  end

  // Event counters
  logic [4:0]  event_pulse;
  logic [31:0] event_count [5];

  assign event_pulse = {prefetch_hit, issued, queue_drop, filter_hit, train_drop};

  for (genvar e = 0; e < 5; e++) begin : g_event
    always_ff @(posedge clk) begin
      if (rst)
        event_count[e] <= 32'd0;
      else if (event_pulse[e] && !(&event_count[e]))
        event_count[e] <= event_count[e] + 32'd1;
    end
  end

  // Read mux
  assign feedback_index = request_address[5:0];

  always_comb begin
    case (request_address)
      CONTROL:       read_value = {24'd0, source_enable, 3'd0, throttle_enable};
      EPOCH_LENGTH:  read_value = {16'd0, epoch_length};
      DEGREE:        read_value = {16'd0, degree_value};
      STATUS:        read_value = {26'd0, pressure, 3'd0, sweep_busy};
      TRAIN_DROPS:   read_value = event_count[0];
      FILTER_HITS:   read_value = event_count[1];
      QUEUE_DROPS:   read_value = event_count[2];
      ISSUED:        read_value = event_count[3];
      PREFETCH_HITS: read_value = event_count[4];
      TRAINING:      read_value = {31'd0, skip_hits};
      default:       read_value = request_address[7:6] == 2'b01 ? {16'd0, feedback_count} : 32'd0;
    endcase
  end

endmodule
