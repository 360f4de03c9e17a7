// one 16 x 4 truth table of the engine loop, in the LUT RAM of a slice pair
//
// The cell is instantiated rather than inferred: inferring 2,048 small
// memories made the memory mapping of the flattened design take over twenty
// minutes, against seconds for the instances.
module engine_table (
  input  logic clk,

  input  logic write_enable,
  input  logic [3:0] write_address,
  input  logic [3:0] write_data,

  input  logic [3:0] read_address,
  output logic [3:0] read_data
);

  TRELLIS_DPR16X4 #(
    .WCKMUX("WCK"),
    .WREMUX("WRE"),
    .INITVAL(64'h0)
  ) entry (
    .DI(write_data),
    .WAD(write_address),
    .WRE(write_enable),
    .WCK(clk),
    .RAD(read_address),
    .DO(read_data)
  );

endmodule
