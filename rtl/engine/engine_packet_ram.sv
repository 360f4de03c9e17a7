// The 512 x 64 packet buffer on two PDPW16KD, the one RAM of the design in the
// 36-bit form, because an engine may not take more block RAMs than release
// 1.0 gave it and 18-bit ports would need four. Its bit order rests on
// nextpnr's lowering of PDPW16KD alone. a word read while it is written
// returns undefined data.
module engine_packet_ram (
  input  logic clk,

  input  logic write_enable,
  input  logic [8:0] write_address,
  input  logic [63:0] write_data,

  input  logic read_enable,
  input  logic [8:0] read_address,
  output logic [63:0] read_data
);

  logic [71:0] written;
  // bits 71 to 64 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] stored;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] read_select;

  assign written = {8'd0, write_data};
  assign read_data = stored[63:0];

  // at 36 bits ADR[13:5] is the word address
  assign read_select = {read_address, 5'd0};

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic [35:0] bank_in, bank_out;

    assign bank_in = written[36*bank +: 36];
    assign stored[36*bank +: 36] = bank_out;

    PDPW16KD #(
      .DATA_WIDTH_W(36),
      .DATA_WIDTH_R(36),
      .REGMODE("NOREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_W("0b000"),
      .CSDECODE_R("0b000"),
      .GSR("DISABLED")
    ) memory (
      .DI35(bank_in[35]), .DI34(bank_in[34]), .DI33(bank_in[33]), .DI32(bank_in[32]), .DI31(bank_in[31]),
      .DI30(bank_in[30]), .DI29(bank_in[29]), .DI28(bank_in[28]), .DI27(bank_in[27]), .DI26(bank_in[26]),
      .DI25(bank_in[25]), .DI24(bank_in[24]), .DI23(bank_in[23]), .DI22(bank_in[22]), .DI21(bank_in[21]),
      .DI20(bank_in[20]), .DI19(bank_in[19]), .DI18(bank_in[18]), .DI17(bank_in[17]), .DI16(bank_in[16]),
      .DI15(bank_in[15]), .DI14(bank_in[14]), .DI13(bank_in[13]), .DI12(bank_in[12]), .DI11(bank_in[11]),
      .DI10(bank_in[10]), .DI9(bank_in[9]), .DI8(bank_in[8]), .DI7(bank_in[7]), .DI6(bank_in[6]), .DI5(bank_in[5]),
      .DI4(bank_in[4]), .DI3(bank_in[3]), .DI2(bank_in[2]), .DI1(bank_in[1]), .DI0(bank_in[0]),
      .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]), .ADW4(write_address[4]),
      .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1), .CEW(write_enable), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(read_select[13]), .ADR12(read_select[12]), .ADR11(read_select[11]), .ADR10(read_select[10]), .ADR9(read_select[9]),
      .ADR8(read_select[8]), .ADR7(read_select[7]), .ADR6(read_select[6]), .ADR5(read_select[5]), .ADR4(read_select[4]),
      .ADR3(read_select[3]), .ADR2(read_select[2]), .ADR1(read_select[1]), .ADR0(read_select[0]),
      .CER(read_enable), .OCER(1'b0), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
      .DO35(bank_out[35]), .DO34(bank_out[34]), .DO33(bank_out[33]), .DO32(bank_out[32]), .DO31(bank_out[31]),
      .DO30(bank_out[30]), .DO29(bank_out[29]), .DO28(bank_out[28]), .DO27(bank_out[27]), .DO26(bank_out[26]),
      .DO25(bank_out[25]), .DO24(bank_out[24]), .DO23(bank_out[23]), .DO22(bank_out[22]), .DO21(bank_out[21]),
      .DO20(bank_out[20]), .DO19(bank_out[19]), .DO18(bank_out[18]), .DO17(bank_out[17]), .DO16(bank_out[16]),
      .DO15(bank_out[15]), .DO14(bank_out[14]), .DO13(bank_out[13]), .DO12(bank_out[12]), .DO11(bank_out[11]),
      .DO10(bank_out[10]), .DO9(bank_out[9]), .DO8(bank_out[8]), .DO7(bank_out[7]), .DO6(bank_out[6]), .DO5(bank_out[5]),
      .DO4(bank_out[4]), .DO3(bank_out[3]), .DO2(bank_out[2]), .DO1(bank_out[1]), .DO0(bank_out[0])
    );
  end

endmodule
