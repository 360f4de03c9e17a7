// one DP16KD with both ports at 18 bits, port A holding bits 15:0 of a word
// at {0, row} and port B bits 31:16 at {1, row}. the 36-bit form is avoided,
// because yosys and nextpnr lower it with the halves of the read word on
// opposite ports.
module engine_class_ram (
  input  logic clk,

  input  logic write_enable,
  input  logic [8:0] write_row,
  input  logic [31:0] write_data,

  input  logic read_enable,
  input  logic [8:0] read_row,
  output logic [31:0] read_data
);

  // a write takes the address of both ports for its cycle. under WRITEMODE
  // NORMAL the output latches keep the last word read, so a write never
  // disturbs a word that the read side holds.
  logic [8:0] row;
  logic enable;
  logic [13:0] select_low, select_high;
  logic [17:0] low_in, high_in;
  // bits 17 and 16 of each port are written as zero and not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] low_out, high_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row = write_enable ? write_row : read_row;
  assign enable = read_enable || write_enable;

  // at 18 bits AD[13:4] is the word address and AD[1:0] are the byte enables
  assign select_low = {1'b0, row, 4'b0011};
  assign select_high = {1'b1, row, 4'b0011};
  assign low_in = {2'b00, write_data[15:0]};
  assign high_in = {2'b00, write_data[31:16]};
  assign read_data = {high_out[15:0], low_out[15:0]};

  DP16KD #(
    .DATA_WIDTH_A(18),
    .DATA_WIDTH_B(18),
    .REGMODE_A("NOREG"),
    .REGMODE_B("NOREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) memory (
    .CLKA(clk), .CEA(enable), .WEA(write_enable), .OCEA(1'b0), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(select_low[13]), .ADA12(select_low[12]), .ADA11(select_low[11]), .ADA10(select_low[10]), .ADA9(select_low[9]),
    .ADA8(select_low[8]), .ADA7(select_low[7]), .ADA6(select_low[6]), .ADA5(select_low[5]), .ADA4(select_low[4]),
    .ADA3(select_low[3]), .ADA2(select_low[2]), .ADA1(select_low[1]), .ADA0(select_low[0]),
    .DIA17(low_in[17]), .DIA16(low_in[16]), .DIA15(low_in[15]), .DIA14(low_in[14]), .DIA13(low_in[13]), .DIA12(low_in[12]),
    .DIA11(low_in[11]), .DIA10(low_in[10]), .DIA9(low_in[9]), .DIA8(low_in[8]), .DIA7(low_in[7]), .DIA6(low_in[6]),
    .DIA5(low_in[5]), .DIA4(low_in[4]), .DIA3(low_in[3]), .DIA2(low_in[2]), .DIA1(low_in[1]), .DIA0(low_in[0]),
    .DOA17(low_out[17]), .DOA16(low_out[16]), .DOA15(low_out[15]), .DOA14(low_out[14]), .DOA13(low_out[13]), .DOA12(low_out[12]),
    .DOA11(low_out[11]), .DOA10(low_out[10]), .DOA9(low_out[9]), .DOA8(low_out[8]), .DOA7(low_out[7]), .DOA6(low_out[6]),
    .DOA5(low_out[5]), .DOA4(low_out[4]), .DOA3(low_out[3]), .DOA2(low_out[2]), .DOA1(low_out[1]), .DOA0(low_out[0]),
    .CLKB(clk), .CEB(enable), .WEB(write_enable), .OCEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(select_high[13]), .ADB12(select_high[12]), .ADB11(select_high[11]), .ADB10(select_high[10]), .ADB9(select_high[9]),
    .ADB8(select_high[8]), .ADB7(select_high[7]), .ADB6(select_high[6]), .ADB5(select_high[5]), .ADB4(select_high[4]),
    .ADB3(select_high[3]), .ADB2(select_high[2]), .ADB1(select_high[1]), .ADB0(select_high[0]),
    .DIB17(high_in[17]), .DIB16(high_in[16]), .DIB15(high_in[15]), .DIB14(high_in[14]), .DIB13(high_in[13]), .DIB12(high_in[12]),
    .DIB11(high_in[11]), .DIB10(high_in[10]), .DIB9(high_in[9]), .DIB8(high_in[8]), .DIB7(high_in[7]), .DIB6(high_in[6]),
    .DIB5(high_in[5]), .DIB4(high_in[4]), .DIB3(high_in[3]), .DIB2(high_in[2]), .DIB1(high_in[1]), .DIB0(high_in[0]),
    .DOB17(high_out[17]), .DOB16(high_out[16]), .DOB15(high_out[15]), .DOB14(high_out[14]), .DOB13(high_out[13]), .DOB12(high_out[12]),
    .DOB11(high_out[11]), .DOB10(high_out[10]), .DOB9(high_out[9]), .DOB8(high_out[8]), .DOB7(high_out[7]), .DOB6(high_out[6]),
    .DOB5(high_out[5]), .DOB4(high_out[4]), .DOB3(high_out[3]), .DOB2(high_out[2]), .DOB1(high_out[1]), .DOB0(high_out[0])
  );

endmodule
