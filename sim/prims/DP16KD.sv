`timescale 1ns / 1ps

// The installed library has DP16KD only as an empty black box. This model
// covers 9 or 18 bits on either port, with byte enables on AD[1:0] at 18, and
// the output register of such a port. Any other setting stops elaboration,
// the 36-bit pseudo dual port included, because yosys and nextpnr place its
// read halves on opposite ports and no memory of the design uses it.
// Synthesis reads the file as the declaration of the cell because of the
// black-box attribute, which simulators ignore.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Settings check. Synthesis would pass a localparam on to the cell as a
  // parameter, so the settings are spelled out here and held in wires below.
  if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") ||
      !(RESETMODE == "SYNC" || RESETMODE == "ASYNC") || ASYNC_RESET_RELEASE != RESETMODE ||
      CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
      !(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE") ||
      !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE") ||
      !(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) || !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18) ||
      (INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
       INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
       INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
       INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
       INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
       INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
       INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
       INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 0) begin : unmodelled
    $fatal(1, "DP16KD: a setting outside the modelled set");

    // The run stops at time zero as well, because an elaboration $fatal is
    // only a warning in Verilator.
    initial $fatal(1, "DP16KD %m: a setting outside the modelled set");
  end

  wire outreg_a = REGMODE_A == "OUTREG";
  wire outreg_b = REGMODE_B == "OUTREG";

  // 2,048 bytes of 9 bits, all zero at start as INITVAL
  logic [8:0] memory [2048];

  initial
    for (int address = 0; address < 2048; address++) memory[address] = 9'd0;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  function automatic logic [17:0] read_port(input int width, input logic [13:0] address);
    if (width == 9) return {9'd0, memory[address[13:3]]};
    return {memory[{address[13:4], 1'b1}], memory[{address[13:4], 1'b0}]};
  endfunction

  task automatic write_port(input int width, input logic [13:0] address, input logic [17:0] data);
    if (width == 9) begin
      memory[address[13:3]] = data[8:0];
    end else begin
      if (address[0]) memory[{address[13:4], 1'b0}] = data[8:0];
      if (address[1]) memory[{address[13:4], 1'b1}] = data[17:9];
    end
  endtask

  // array latches and output registers
  logic [17:0] latch_a = 18'd0, latch_b = 18'd0, register_a = 18'd0, register_b = 18'd0;

  // port A
  always @(posedge CLKA) begin
    if (CEA && !(RSTA && RESETMODE == "SYNC")) begin
      if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_port(DATA_WIDTH_A, address_a);
        write_port(DATA_WIDTH_A, address_a, data_a);
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_port(DATA_WIDTH_A, address_a);
      end else begin
        latch_a <= read_port(DATA_WIDTH_A, address_a);
      end
    end else if (CEA && RSTA) begin
      latch_a <= 18'd0;
    end

    if (OCEA) register_a <= latch_a;
    if (outreg_a && RSTA) $error("DP16KD %m: a reset of port A with its output register is not modelled");
  end

  // port B
  always @(posedge CLKB) begin
    if (CEB && !(RSTB && RESETMODE == "SYNC")) begin
      if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_port(DATA_WIDTH_B, address_b);
        write_port(DATA_WIDTH_B, address_b, data_b);
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_port(DATA_WIDTH_B, address_b);
      end else begin
        latch_b <= read_port(DATA_WIDTH_B, address_b);
      end
    end else if (CEB && RSTB) begin
      latch_b <= 18'd0;
    end

    if (OCEB) register_b <= latch_b;
    if (outreg_b && RSTB) $error("DP16KD %m: a reset of port B with its output register is not modelled");
  end

  // outputs; an asynchronous reset clears them at once
  wire [17:0] held_a = outreg_a ? register_a : latch_a;
  wire [17:0] held_b = outreg_b ? register_b : latch_b;
  wire [17:0] shown_a = RESETMODE == "ASYNC" && RSTA ? 18'd0 : held_a;
  wire [17:0] shown_b = RESETMODE == "ASYNC" && RSTB ? 18'd0 : held_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = shown_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = shown_b;

endmodule
