// Training queue and admission.
// Every event is registered, then admitted straight from the input register when the slot is free and the
// queue is empty, or else pushed into an 8-entry FIFO whose entry 0 is always the head. After an event of
// effective degree D is admitted, a slot timer keeps the next admission 2D edges away, so that its table
// reads never meet those of the event before. An event that finds no room, or arrives during the sweep, is dropped.
// While skip_hits is set, a prefetch-hit event is not registered at all, as if trn_valid were low.
module training_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_busy,
  input  logic        trn_valid,
  input  logic [1:0]  trn_core,
  input  logic [45:0] trn_line,
  input  logic        trn_prefetch_hit,
  input  logic        skip_hits,
  input  logic [2:0]  admit_degree,
  output logic        admit,
  output logic [1:0]  admit_core,
  output logic [45:0] admit_line,
  output logic        admit_prefetch_hit,
  output logic        train_drop
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 49;

  // Input register
  logic             input_valid;
  logic [1:0]       input_core;
  logic [45:0]      input_line;
  logic             input_prefetch_hit;
  logic [WIDTH-1:0] input_event;

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= trn_valid && !(trn_prefetch_hit && skip_hits);
  end

  always_ff @(posedge clk) begin
    input_core <= trn_core;
    input_line <= trn_line;
    input_prefetch_hit <= trn_prefetch_hit;
  end

  assign input_event = {input_core, input_line, input_prefetch_hit};

  // Admission rules
  logic [3:0] count;
  logic [2:0] slot_timer;
  logic       slot_free;
  logic       queue_empty;
  logic       accepting;
  logic       take_head;
  logic       take_input;
  logic       push;
  logic [3:0] write_slot;

  assign slot_free = slot_timer == 3'd0;
  assign queue_empty = count == 4'd0;
  assign accepting = !rst && !sweep_busy;
  assign take_head = accepting && slot_free && !queue_empty;
  assign take_input = accepting && slot_free && queue_empty && input_valid;
  assign push = accepting && input_valid && !take_input && (count != 4'(DEPTH) || take_head);
  assign train_drop = input_valid && !take_input && !push;

  // FIFO entries
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] entry_next [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  assign write_slot = count - {3'd0, take_head};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             from_input;
    logic [WIDTH-1:0] stored;

    assign from_input = push && write_slot == 4'(i);
    assign entry_load[i] = from_input || (take_head && 4'(i) < write_slot);

    if (i == DEPTH - 1) begin : g_last
      assign entry_next[i] = input_event;
    end else begin : g_shift
      assign entry_next[i] = from_input ? input_event : entry[i + 1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry_next[i];
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst)
      count <= 4'd0;
    else
      count <= write_slot + {3'd0, push};
  end

  // Head or bypass
  assign admit = take_head || take_input;
  assign {admit_core, admit_line, admit_prefetch_hit} = queue_empty ? input_event : entry[0];

  // Slot timer, loaded with 2D - 1
  logic [1:0] degree_less_one;

  assign degree_less_one = admit_degree[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    if (rst)
      slot_timer <= 3'd0;
    else if (admit)
      slot_timer <= {degree_less_one, 1'b1};
    else if (!slot_free)
      slot_timer <= slot_timer - 3'd1;
  end

endmodule
