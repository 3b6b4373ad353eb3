// Filter of recently issued lines.
// A candidate's row is read at the edge after cand_valid, and in the next cycle we compare both tags of the
// row with the candidate's. A miss whose core queue has room is pushed and inserted at the following edge,
// into the first free tag of the row, so any later candidate sees it.
module prefetch_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_row,
  input  logic        cand_valid,
  input  logic [45:0] cand_line,
  input  logic [1:0]  cand_core,
  input  logic [1:0]  cand_source,
  input  logic [3:0]  queue_full,
  output logic        push,
  output logic [1:0]  push_core,
  output logic [45:0] push_line,
  output logic [1:0]  push_source,
  output logic        filter_hit,
  output logic        queue_drop
);

  // Row index of the candidate
  logic [7:0] cand_index;

  assign cand_index = cand_line[7:0] ^ cand_line[15:8] ^ cand_line[23:16] ^ cand_line[31:24] ^ cand_line[39:32]
                      ^ {2'b00, cand_line[45:40]};

  // Lookup register
  logic        lookup_valid;
  logic [45:0] lookup_line;
  logic [1:0]  lookup_core;
  logic [1:0]  lookup_source;
  logic [7:0]  lookup_index;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= cand_valid;
  end

  always_ff @(posedge clk) begin
    lookup_line <= cand_line;
    lookup_core <= cand_core;
    lookup_source <= cand_source;
    lookup_index <= cand_index;
  end

  // Tag compare in both banks
  // Both banks' rows are compared before the bank select, so that the write enable waits only for the compare.
  logic [63:0] read_data [2];
  logic [31:0] lookup_tag;
  logic        lookup_bank;
  logic        room;
  logic [1:0]  bank_hit;
  logic [1:0]  bank_insert;
  logic [1:0]  insert_high;
  logic        hit;

  assign lookup_tag = {1'b1, lookup_line[38:8]};
  assign lookup_bank = lookup_index[0];
  assign room = !queue_full[lookup_core];

  for (genvar m = 0; m < 2; m++) begin : g_compare
    assign bank_hit[m] = read_data[m][31:0] == lookup_tag || read_data[m][63:32] == lookup_tag;
    assign bank_insert[m] = lookup_valid && lookup_bank == 1'(m) && room && !bank_hit[m];

    // First invalid tag, else tag L[0]
    always_comb begin
      if (!read_data[m][31])
        insert_high[m] = 1'b0;
      else if (!read_data[m][63])
        insert_high[m] = 1'b1;
      else
        insert_high[m] = lookup_line[0];
    end
  end

  assign hit = bank_hit[lookup_bank];

  assign filter_hit = lookup_valid && hit;
  assign queue_drop = lookup_valid && !hit && !room;

  assign push = |bank_insert;
  assign push_core = lookup_core;
  assign push_line = lookup_line;
  assign push_source = lookup_source;

  // Banks
  for (genvar m = 0; m < 2; m++) begin : g_bank
    regfile_128x64 u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_enable  (cand_valid && cand_index[0] == 1'(m)),
      .read_row     (cand_index[7:1]),
      .read_data    (read_data[m]),
      .write_enable (bank_insert[m]),
      .write_row    (lookup_index[7:1]),
      .write_data   ({lookup_tag, lookup_tag}),
      .write_mask   (insert_high[m] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
      .clear_enable (sweep_active),
      .clear_row    (sweep_row)
    );
  end

endmodule
