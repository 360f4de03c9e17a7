// 18-bit ports, because yosys and nextpnr lower the 36-bit form with the
// halves of the read word on opposite ports. a read of the word written in the
// same cycle returns undefined data.
module block_ram_sdp #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input  logic clk,

  input  logic write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int BANKS = (WIDTH + 17) / 18;

  if (ADDRESS_BITS > 10) begin : too_deep
    $fatal(1, "block_ram_sdp: more than 1,024 words");
  end

  // at 18 bits AD[13:4] is the word address and AD[1:0] are the byte enables
  logic [13:0] write_select, read_select;
  logic [18*BANKS-1:0] written;
  // the bits above WIDTH of the last bank are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18*BANKS-1:0] stored;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_select = {10'(write_address), 4'b0011};
  assign read_select = {10'(read_address), 4'b0000};
  assign written = (18 * BANKS)'(write_data);
  assign read_data = stored[WIDTH-1:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    logic [17:0] bank_in, bank_out;

    assign bank_in = written[18*bank +: 18];
    assign stored[18*bank +: 18] = bank_out;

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
      .CLKA(clk), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b0), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_select[13]), .ADA12(write_select[12]), .ADA11(write_select[11]), .ADA10(write_select[10]), .ADA9(write_select[9]),
      .ADA8(write_select[8]), .ADA7(write_select[7]), .ADA6(write_select[6]), .ADA5(write_select[5]), .ADA4(write_select[4]),
      .ADA3(write_select[3]), .ADA2(write_select[2]), .ADA1(write_select[1]), .ADA0(write_select[0]),
      .DIA17(bank_in[17]), .DIA16(bank_in[16]), .DIA15(bank_in[15]), .DIA14(bank_in[14]), .DIA13(bank_in[13]), .DIA12(bank_in[12]),
      .DIA11(bank_in[11]), .DIA10(bank_in[10]), .DIA9(bank_in[9]), .DIA8(bank_in[8]), .DIA7(bank_in[7]), .DIA6(bank_in[6]),
      .DIA5(bank_in[5]), .DIA4(bank_in[4]), .DIA3(bank_in[3]), .DIA2(bank_in[2]), .DIA1(bank_in[1]), .DIA0(bank_in[0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
      .CLKB(clk), .CEB(read_enable), .OCEB(1'b0), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_select[13]), .ADB12(read_select[12]), .ADB11(read_select[11]), .ADB10(read_select[10]), .ADB9(read_select[9]),
      .ADB8(read_select[8]), .ADB7(read_select[7]), .ADB6(read_select[6]), .ADB5(read_select[5]), .ADB4(read_select[4]),
      .ADB3(read_select[3]), .ADB2(read_select[2]), .ADB1(read_select[1]), .ADB0(read_select[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
      .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(bank_out[17]), .DOB16(bank_out[16]), .DOB15(bank_out[15]), .DOB14(bank_out[14]), .DOB13(bank_out[13]), .DOB12(bank_out[12]),
      .DOB11(bank_out[11]), .DOB10(bank_out[10]), .DOB9(bank_out[9]), .DOB8(bank_out[8]), .DOB7(bank_out[7]), .DOB6(bank_out[6]),
      .DOB5(bank_out[5]), .DOB4(bank_out[4]), .DOB3(bank_out[3]), .DOB2(bank_out[2]), .DOB1(bank_out[1]), .DOB0(bank_out[0])
    );
  end

endmodule
