`timescale 1ns / 1ps

module kk_xcheck;

  localparam real SETTLE_TIME = 60000.0;
  localparam real CHECK_TIME = 40000.0;

  logic ref_clk = 1'b0;
  logic rx_clk, rx_frame, tx_clk, tx_frame;
  logic [7:0] rx_data, tx_data;
  logic sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  logic flash_cs_n;
  wire [3:0] flash_io;
  logic qspi_sck = 1'b0, qspi_cs_n = 1'b1;
  wire [3:0] qspi_io;
  logic word_strobe;

  always #20 ref_clk = ~ref_clk;

  kk_top #(.CLEAR_CONTEXTS(64)) dut (
    .ref_clk(ref_clk),
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .flash_cs_n(flash_cs_n), .flash_io(flash_io),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io)
  );

  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  link_serializer sender (
    .clk_out(rx_clk), .frame_out(rx_frame), .data_out(rx_data),
    .word_strobe(word_strobe), .code(4'b1100), .data(32'hCCCC_CCCC)
  );

  spi_flash #(.ADDRESS_BITS(16)) flash (.clk(dut.registers.flash.clock_pin.CCLK), .cs_n(flash_cs_n), .io(flash_io));

  // the register port's pins are released by the host
  pulldown (qspi_io[0]);
  pulldown (qspi_io[1]);
  pulldown (qspi_io[2]);
  pulldown (qspi_io[3]);

  int unknown = 0;
  int samples = 0;
  string reported [$];

  task automatic check(input string name, input logic [31:0] value);
    if ((^value) === 1'bx) begin
      foreach (reported[i]) if (reported[i] == name) return;
      reported.push_back(name);
      $display("kk_xcheck: %s is %b at %0.0f ns", name, value, $realtime);
      unknown++;
    end
  endtask

  initial begin
    #(SETTLE_TIME);
    if (dut.core_reset !== 1'b0 || dut.sdram_reset !== 1'b0 || dut.reg_reset !== 1'b0 ||
        dut.rx_reset !== 1'b0 || dut.link.tx_reset !== 1'b0) begin
      $display("kk_xcheck: a domain is still in reset at %0.0f ns: core %b sdram %b reg %b rx %b tx %b",
               $realtime, dut.core_reset, dut.sdram_reset, dut.reg_reset, dut.rx_reset, dut.link.tx_reset);
      unknown++;
    end
    repeat (int'(CHECK_TIME / 40.0)) begin
      @(posedge ref_clk);
      samples++;
      check("tx_clk", {31'd0, tx_clk});
      check("tx_frame", {31'd0, tx_frame});
      check("tx_data", {24'd0, tx_data});
      check("sdram_clk", {31'd0, sdram_clk});
      check("sdram_cke", {31'd0, sdram_cke});
      check("sdram_cs_n, ras_n, cas_n, we_n", {28'd0, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n});
      check("sdram_ba", {30'd0, sdram_ba});
      check("sdram_a", {20'd0, sdram_a});
      check("sdram_dqm", {28'd0, sdram_dqm});
      check("flash_cs_n", {31'd0, flash_cs_n});
      check("flash_io output enable", {28'd0, dut.flash_io_oe});
      check("flash clock and its enable", {30'd0, dut.registers.flash.clock_pin.CCLK,
                                           dut.registers.flash.clock_pin.CCLK_ENABLE});
      check("qspi_io output enable", {31'd0, dut.qspi_io_oe});
      check("sdram_dq output enable", {31'd0, dut.sdram_dq_oe});
    end
    $display("kk_xcheck: %0d samples of every listed output", samples);
    if (unknown != 0 || samples == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "kk_xcheck: unknown control outputs after reset");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
