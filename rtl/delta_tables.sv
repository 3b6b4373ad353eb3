// The three delta tables behind one lookup port and one update port. A lookup presents the newest three
// deltas as one key, hashed here to each table's row, and the tables answer in the next cycle. An update
// request is registered with the history's kept words and written one cycle later, and every write is also
// sent out so that the history can patch the words it keeps. The sweep clears one row of every macro a cycle.
module delta_tables #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // lookup, read at the coming edge; key is {oldest, middle, newest delta}
  input  logic                   lookup_dt1,
  input  logic                   lookup_dt2,
  input  logic                   lookup_dt3,
  input  logic                   lookup_first,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic [20:0]            lookup_key,

  // lookup result, in the following cycle
  output logic                   dt1_hit,
  output logic [6:0]             dt1_delta,
  output logic                   dt2_hit,
  output logic [6:0]             dt2_delta,
  output logic                   dt3_hit,
  output logic [6:0]             dt3_delta,

  // update request, written one cycle later
  input  logic                   update_dt1,
  input  logic                   update_dt2,
  input  logic                   update_dt3,
  input  logic [20:0]            update_key,
  input  logic [6:0]             update_delta,
  input  logic [20:0]            update_dt1_word,
  input  logic                   update_dt2_macro,
  input  logic [63:0]            update_dt2_word,
  input  logic [1:0]             update_dt3_macro,
  input  logic [63:0]            update_dt3_word,

  // writes of this cycle
  output logic                   write_dt1_valid,
  output logic [6:0]             write_dt1_key,
  output logic [20:0]            write_dt1_word,
  output logic                   write_dt2_valid,
  output logic                   write_dt2_macro,
  output logic [7:0]             write_dt2_row,
  output logic [63:0]            write_dt2_word,
  output logic                   write_dt3_valid,
  output logic [1:0]             write_dt3_macro,
  output logic [7:0]             write_dt3_row,
  output logic [63:0]            write_dt3_word,

  // words of the last first lookup, to be kept by its history entry
  output logic [INDEX_WIDTH-1:0] keep_index,
  output logic                   keep_dt1_valid,
  output logic [20:0]            keep_dt1_word,
  output logic                   keep_dt2_valid,
  output logic                   keep_dt2_macro,
  output logic [63:0]            keep_dt2_word,
  output logic                   keep_dt3_valid,
  output logic [1:0]             keep_dt3_macro,
  output logic [63:0]            keep_dt3_word,

  input  logic                   sweep_active,
  input  logic [7:0]             sweep_row
);

  // rows
  logic [7:0] lookup_dt2_row;
  logic [7:0] lookup_dt3_row;
  logic [7:0] update_dt2_row;
  logic [7:0] update_dt3_row;

  assign lookup_dt2_row = lookup_key[7:0] ^ {2'b00, lookup_key[13:8]};
  assign lookup_dt3_row = lookup_key[7:0] ^ lookup_key[15:8] ^ {3'b000, lookup_key[20:16]};
  assign update_dt2_row = update_key[7:0] ^ {2'b00, update_key[13:8]};
  assign update_dt3_row = update_key[7:0] ^ update_key[15:8] ^ {3'b000, update_key[20:16]};

  // entry of the first lookup, two stages
  logic [INDEX_WIDTH-1:0] looked_index;

  always_ff @(posedge clk) begin
    looked_index <= lookup_index;
    keep_index <= looked_index;
  end

  direct_table u_dt1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (lookup_dt1),
    .read_first    (lookup_first),
    .read_key      (lookup_key[6:0]),
    .hit           (dt1_hit),
    .delta         (dt1_delta),
    .update_enable (update_dt1),
    .update_key    (update_key[6:0]),
    .update_delta  (update_delta),
    .update_word   (update_dt1_word),
    .write_valid   (write_dt1_valid),
    .write_key     (write_dt1_key),
    .write_word    (write_dt1_word),
    .keep_valid    (keep_dt1_valid),
    .keep_word     (keep_dt1_word),
    .clear_enable  (sweep_active),
    .clear_row     (sweep_row[5:0])
  );

  associative_table #(
    .MACROS    (2),
    .KEY_WIDTH (14)
  ) u_dt2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (lookup_dt2),
    .read_first    (lookup_first),
    .read_row      (lookup_dt2_row),
    .read_key      (lookup_key[13:0]),
    .hit           (dt2_hit),
    .delta         (dt2_delta),
    .update_enable (update_dt2),
    .update_macro  (update_dt2_macro),
    .update_row    (update_dt2_row),
    .update_key    (update_key[13:0]),
    .update_delta  (update_delta),
    .update_word   (update_dt2_word),
    .write_valid   (write_dt2_valid),
    .write_macro   (write_dt2_macro),
    .write_row     (write_dt2_row),
    .write_word    (write_dt2_word),
    .keep_valid    (keep_dt2_valid),
    .keep_macro    (keep_dt2_macro),
    .keep_word     (keep_dt2_word),
    .clear_enable  (sweep_active),
    .clear_row     (sweep_row)
  );

  associative_table #(
    .MACROS    (4),
    .KEY_WIDTH (21)
  ) u_dt3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (lookup_dt3),
    .read_first    (lookup_first),
    .read_row      (lookup_dt3_row),
    .read_key      (lookup_key),
    .hit           (dt3_hit),
    .delta         (dt3_delta),
    .update_enable (update_dt3),
    .update_macro  (update_dt3_macro),
    .update_row    (update_dt3_row),
    .update_key    (update_key),
    .update_delta  (update_delta),
    .update_word   (update_dt3_word),
    .write_valid   (write_dt3_valid),
    .write_macro   (write_dt3_macro),
    .write_row     (write_dt3_row),
    .write_word    (write_dt3_word),
    .keep_valid    (keep_dt3_valid),
    .keep_macro    (keep_dt3_macro),
    .keep_word     (keep_dt3_word),
    .clear_enable  (sweep_active),
    .clear_row     (sweep_row)
  );

endmodule
