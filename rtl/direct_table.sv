// DT1 keeps two candidate deltas for each one-delta key, direct-mapped over two 64 x 21 macros
// (macro key[0], row key[6:1]), so a lookup reads only one macro. The update rewrites the history's
// kept word one cycle after the update request. A first lookup captures the word it read into the keep
// stage, taking the written word instead when its own update hits the same entry.
module direct_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // lookup, read at the coming edge
  input  logic        read_enable,
  input  logic        read_first,
  input  logic [6:0]  read_key,
  output logic        hit,
  output logic [6:0]  delta,

  // update request, written one cycle later
  input  logic        update_enable,
  input  logic [6:0]  update_key,
  input  logic [6:0]  update_delta,
  input  logic [20:0] update_word,

  // write of this cycle
  output logic        write_valid,
  output logic [6:0]  write_key,
  output logic [20:0] write_word,

  // keep stage
  output logic        keep_valid,
  output logic [20:0] keep_word,

  input  logic        clear_enable,
  input  logic [5:0]  clear_row
);

  // lookup registers
  logic looked;
  logic looked_first;
  logic looked_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      looked <= 1'b0;
      looked_first <= 1'b0;
    end else begin
      looked <= read_enable;
      looked_first <= read_enable & read_first;
    end
  end

  always_ff @(posedge clk) begin
    looked_macro <= read_key[0];
  end

  // update registers
  logic        pending;
  logic [6:0]  pending_key;
  logic [6:0]  pending_delta;
  logic [20:0] pending_word;
  logic        pending_same_entry;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= update_enable;
  end

  always_ff @(posedge clk) begin
    pending_key <= update_key;
    pending_delta <= update_delta;
    pending_word <= update_word;
    pending_same_entry <= read_key == update_key;
  end

  // trained word
  logic       old_valid;
  logic [6:0] old_delta0;
  logic [2:0] old_confidence0;
  logic [6:0] old_delta1;
  logic [2:0] old_confidence1;

  assign old_valid = pending_word[20];
  assign old_delta0 = pending_word[19:13];
  assign old_confidence0 = pending_word[12:10];
  assign old_delta1 = pending_word[9:3];
  assign old_confidence1 = pending_word[2:0];

  always_comb begin
    write_word = pending_word;
    if (!old_valid) begin
      write_word = {1'b1, pending_delta, 3'd1, 7'd0, 3'd0};
    end else if (old_confidence0 != 3'd0 && old_delta0 == pending_delta) begin
      if (old_confidence0 != 3'd7)
        write_word[12:10] = old_confidence0 + 3'd1;
    end else if (old_confidence1 != 3'd0 && old_delta1 == pending_delta) begin
      if (old_confidence1 != 3'd7)
        write_word[2:0] = old_confidence1 + 3'd1;
    end else if (old_confidence1 <= old_confidence0) begin
      write_word[9:0] = {pending_delta, 3'd1};
    end else begin
      write_word[19:10] = {pending_delta, 3'd1};
    end
  end

  assign write_valid = pending;
  assign write_key = pending_key;

  // macros
  logic [20:0] macro_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_64x21 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable & (read_key[0] == m[0])),
      .read_row     (read_key[6:1]),
      .write_enable (pending & (pending_key[0] == m[0])),
      .write_row    (pending_key[6:1]),
      .write_data   (write_word),
      .clear_enable (clear_enable),
      .clear_row    (clear_row),
      .read_data    (macro_data[m])
    );
  end

  // lookup result
  logic [20:0] read_word;
  logic [2:0]  confidence0;
  logic [2:0]  confidence1;

  assign read_word = looked_macro ? macro_data[1] : macro_data[0];
  assign confidence0 = read_word[12:10];
  assign confidence1 = read_word[2:0];
  assign hit = looked & read_word[20] & ((confidence0 != 3'd0) | (confidence1 != 3'd0));
  assign delta = (confidence0 >= confidence1) ? read_word[19:13] : read_word[9:3];

  // keep stage
  logic        keep_clk;
  logic [20:0] patched_word;

  assign patched_word = (pending & pending_same_entry) ? write_word : read_word;

  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (looked_first),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    keep_word <= patched_word;
  end

  always_ff @(posedge clk) begin
    if (rst)
      keep_valid <= 1'b0;
    else
      keep_valid <= looked_first;
  end

endmodule
