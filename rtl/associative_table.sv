// DT2 and DT3: 256 sets of 2 x MACROS ways, one 256 x 64 macro per pair of ways, every macro read at
// the set's row. A lookup hits in the lowest valid way that holds the key. A first lookup also registers,
// per macro, its word (patched by its own update), whether it hit and its lowest way rank, and the keep
// stage picks the kept macro from those a cycle later, off the lookup path.
module associative_table #(
  parameter int MACROS      = 4,
  parameter int KEY_WIDTH   = 21,
  localparam int MACRO_WIDTH = $clog2(MACROS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // lookup, read at the coming edge
  input  logic                     read_enable,
  input  logic                     read_first,
  input  logic [7:0]               read_row,
  input  logic [KEY_WIDTH-1:0]     read_key,
  output logic                     hit,
  output logic [6:0]               delta,

  // update request, written one cycle later
  input  logic                     update_enable,
  input  logic [MACRO_WIDTH-1:0]   update_macro,
  input  logic [7:0]               update_row,
  input  logic [KEY_WIDTH-1:0]     update_key,
  input  logic [6:0]               update_delta,
  input  logic [63:0]              update_word,

  // write of this cycle
  output logic                     write_valid,
  output logic [MACRO_WIDTH-1:0]   write_macro,
  output logic [7:0]               write_row,
  output logic [63:0]              write_word,

  // keep stage
  output logic                     keep_valid,
  output logic [MACRO_WIDTH-1:0]   keep_macro,
  output logic [63:0]              keep_word,

  input  logic                     clear_enable,
  input  logic [7:0]               clear_row
);

  localparam int WAYS = 2 * MACROS;

  // lookup registers
  logic                 looked;
  logic                 looked_first;
  logic [KEY_WIDTH-1:0] looked_key;
  logic [20:0]          wide_key;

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
    looked_key <= read_key;
  end

  assign wide_key = 21'(looked_key);

  // update registers
  logic                   pending;
  logic [MACRO_WIDTH-1:0] pending_macro;
  logic [7:0]             pending_row;
  logic [20:0]            pending_key;
  logic [6:0]             pending_delta;
  logic [63:0]            pending_word;
  logic                   pending_same_row;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= update_enable;
  end

  always_ff @(posedge clk) begin
    pending_macro <= update_macro;
    pending_row <= update_row;
    pending_key <= 21'(update_key);
    pending_delta <= update_delta;
    pending_word <= update_word;
    pending_same_row <= read_row == update_row;
  end

  // trained word
  logic [31:0] low_way;
  logic [31:0] high_way;
  logic        low_holds;
  logic        high_holds;
  logic [2:0]  low_rank;
  logic [2:0]  high_rank;

  assign low_way = pending_word[31:0];
  assign high_way = pending_word[63:32];
  assign low_holds = low_way[31] & (low_way[30:10] == pending_key);
  assign high_holds = high_way[31] & (high_way[30:10] == pending_key);
  assign low_rank = low_way[31] ? low_way[2:0] : 3'd0;
  assign high_rank = high_way[31] ? high_way[2:0] : 3'd0;

  function automatic logic [31:0] trained(input logic [31:0] way, input logic [6:0] new_delta);
    logic [31:0] result;
    result = way;
    if (way[9:3] == new_delta) begin
      if (way[2:0] != 3'd7)
        result[2:0] = way[2:0] + 3'd1;
    end else if (way[2:0] >= 3'd2) begin
      result[2:0] = way[2:0] - 3'd1;
    end else begin
      result[9:0] = {new_delta, 3'd1};
    end
    return result;
  endfunction

  always_comb begin
    write_word = pending_word;
    if (low_holds)
      write_word[31:0] = trained(low_way, pending_delta);
    else if (high_holds)
      write_word[63:32] = trained(high_way, pending_delta);
    else if (low_rank <= high_rank)
      write_word[31:0] = {1'b1, pending_key, pending_delta, 3'd1};
    else
      write_word[63:32] = {1'b1, pending_key, pending_delta, 3'd1};
  end

  assign write_valid = pending;
  assign write_macro = pending_macro;
  assign write_row = pending_row;

  // macros
  logic [63:0] macro_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .write_enable (pending & (pending_macro == MACRO_WIDTH'(m))),
      .write_row    (pending_row),
      .write_data   (write_word),
      .clear_enable (clear_enable),
      .clear_row    (clear_row),
      .read_data    (macro_data[m])
    );
  end

  // way compare
  logic [31:0] way_entry [WAYS];
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] first_hit;
  logic [2:0]  way_rank [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = macro_data[w / 2][32 * (w % 2) +: 32];
      way_hit[w] = way_entry[w][31] & (way_entry[w][30:10] == wide_key);
      way_rank[w] = way_entry[w][31] ? way_entry[w][2:0] : 3'd0;
    end
  end

  // lowest hitting way
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first_hit[w] = way_hit[w] & ~seen;
      seen = seen | way_hit[w];
    end
  end

  always_comb begin
    delta = '0;
    for (int w = 0; w < WAYS; w++)
      delta = delta | (way_entry[w][9:3] & {7{first_hit[w]}});
  end

  assign hit = looked & (|way_hit);

  // per-macro summary for the keep stage
  logic [MACROS-1:0] macro_hit;
  logic [2:0]        macro_rank [MACROS];
  logic [63:0]       patched_word [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_hit[m] = way_hit[2 * m] | way_hit[2 * m + 1];
      macro_rank[m] = (way_rank[2 * m + 1] < way_rank[2 * m]) ? way_rank[2 * m + 1] : way_rank[2 * m];
      patched_word[m] = macro_data[m];
      if (pending && pending_same_row && pending_macro == MACRO_WIDTH'(m))
        patched_word[m] = write_word;
    end
  end

  // keep stage
  logic              keep_clk;
  logic [MACROS-1:0] kept_hit;
  logic [2:0]        kept_rank [MACROS];
  logic [63:0]       kept_word [MACROS];

  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (looked_first),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    kept_hit <= macro_hit;
    kept_rank <= macro_rank;
    kept_word <= patched_word;
  end

  always_ff @(posedge clk) begin
    if (rst)
      keep_valid <= 1'b0;
    else
      keep_valid <= looked_first;
  end

  // The choice uses the words as read: the lowest macro with a hit, else the lowest one holding a way of
  // the lowest rank. An invalid way has rank 0, so it wins over any valid one.
  always_comb begin
    keep_macro = '0;
    for (int m = 1; m < MACROS; m++) begin
      if (!kept_hit[keep_macro] && (kept_hit[m] || kept_rank[m] < kept_rank[keep_macro]))
        keep_macro = MACRO_WIDTH'(m);
    end
  end

  assign keep_word = kept_word[keep_macro];

endmodule
