// Wrapper of one 128 x 64 filter register file, with the insert and the sweep sharing its write port
module regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        clear_enable,
  input  logic [6:0]  clear_row
);

  logic        macro_write;
  logic [6:0]  macro_write_row;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  assign macro_write = write_enable || clear_enable;
  assign macro_write_row = clear_enable ? clear_row : write_row;
  assign macro_write_data = clear_enable ? 64'd0 : write_data;
  assign macro_write_mask = clear_enable ? {64{1'b1}} : write_mask;

  // Each port draws its clock power at every edge, enabled or not, so its clock stops between accesses.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_row),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

  // Port checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_enable && clear_enable))
        else $error("filter write port used by an insert and the sweep in one cycle");
      assert (!(read_enable && macro_write && read_row == macro_write_row))
        else $error("filter row read and written at one edge");
    end
  end

endmodule
