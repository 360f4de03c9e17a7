module reset_gen (
  input  logic ref_clk,
  input  logic link_pll_locked,
  input  logic core_pll_locked,
  input  logic core_clk,
  input  logic sdram_clk,
  input  logic reg_clk,
  input  logic core_reset_request,
  input  logic sdram_reset_request,
  input  logic reg_reset_request,
  input  logic tx_reset_request_soft,
  output logic pll_reset,
  output logic ref_reset,
  output logic core_reset,
  output logic [kk_pkg::CORE_UNITS-1:0] core_unit_reset,
  output logic sdram_reset,
  output logic reg_reset,
  output logic tx_reset_request
);

  // power-on hold in the reference domain, from the configuration values
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on_count = '0;
  logic power_on = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk)
    if (power_on_count != 8'hFF) power_on_count <= power_on_count + 1'b1;
    else power_on <= 1'b0;

  assign pll_reset = power_on_count < 8'd16;
  assign ref_reset = power_on;

  // lock loss resets every domain that the pll clocks
  logic core_lost, link_lost;
  assign core_lost = power_on | ~core_pll_locked;
  assign link_lost = power_on | ~link_pll_locked;

  // one copy of the core reset for each unit of the core and one for the top
  reset_sync #(.COPIES(kk_pkg::CORE_UNITS + 1)) core_sync (
    .clk(core_clk),
    .reset_in(core_lost | core_reset_request),
    .reset_out({core_unit_reset, core_reset})
  );
  reset_sync sdram_sync (.clk(sdram_clk), .reset_in(link_lost | sdram_reset_request), .reset_out(sdram_reset));
  reset_sync reg_sync (.clk(reg_clk), .reset_in(link_lost | reg_reset_request), .reset_out(reg_reset));

  assign tx_reset_request = link_lost | tx_reset_request_soft;

endmodule
