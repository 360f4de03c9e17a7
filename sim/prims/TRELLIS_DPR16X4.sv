`timescale 1ns / 1ps

// 16 x 4 LUT RAM of the ECP5 slice pair: a synchronous write on the rising
// edge of WCK while WRE is high, and an asynchronous read at RAD. Only the
// settings the design uses are modelled (WCKMUX "WCK", WREMUX "WRE").
//
// The black-box attribute lets synthesis read this file as the declaration of
// the cell, which nextpnr places as it is; Verilator ignores the attribute and
// simulates the body.
(* blackbox *)
module TRELLIS_DPR16X4 #(
  parameter WCKMUX = "WCK",
  parameter WREMUX = "WRE",
  parameter logic [63:0] INITVAL = 64'h0
) (
  input  wire [3:0] DI,
  input  wire [3:0] WAD,
  input  wire WRE,
  input  wire WCK,
  input  wire [3:0] RAD,
  output wire [3:0] DO
);

  reg [3:0] entry [16];

  initial begin
    if (WCKMUX != "WCK" || WREMUX != "WRE")
      $fatal(1, "TRELLIS_DPR16X4: only WCKMUX \"WCK\" and WREMUX \"WRE\" are modelled");
    for (int address = 0; address < 16; address++) entry[address] = INITVAL[4*address +: 4];
  end

  always @(posedge WCK)
    if (WRE) entry[WAD] <= DI;

  assign DO = entry[RAD];

endmodule
