// Wrapper of the 256 x 64 single-port macro with separate read, write and clear requests
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        clear_enable,
  input  logic [7:0]  clear_row,
  output logic [63:0] read_data
);

  logic        chip_enable;
  logic        write_mode;
  logic [7:0]  row;
  logic [63:0] data_in;

  assign chip_enable = read_enable | write_enable | clear_enable;

  // The macro draws its clock power at every edge, enabled or not, so its clock stops between accesses.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );
  assign write_mode = write_enable | clear_enable;

  // read row last, it arrives late
  assign row = read_enable ? read_row : (clear_enable ? clear_row : write_row);
  assign data_in = write_data & {64{~clear_enable}};

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write_mode),
    .wd_in   (data_in),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

  // one access a cycle
  always @(posedge clk) begin
    assert ($countones({read_enable, write_enable, clear_enable}) <= 1)
      else $error("sram_256x64: more than one access in one cycle");
  end

endmodule
