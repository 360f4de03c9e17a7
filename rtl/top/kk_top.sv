module kk_top
  import kk_pkg::*;
#(
  parameter int CLEAR_CONTEXTS = 262144,
  parameter int BLOCK_CAP = 256,
  parameter int SLOT_CAP = 64
) (
  input  logic ref_clk,

  input  logic rx_clk,
  input  logic rx_frame,
  input  logic [7:0] rx_data,
  output logic tx_clk,
  output logic tx_frame,
  output logic [7:0] tx_data,

  output logic sdram_clk,
  output logic sdram_cke,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic [1:0] sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0] sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic flash_cs_n,
  inout  wire  [3:0] flash_io,

  input  logic qspi_sck,
  input  logic qspi_cs_n,
  inout  wire  [3:0] qspi_io
);

  // clocks and resets
  logic tx_eclk, sdram_clock, sdram_capture_clk, reg_clk, core_clk;
  logic link_pll_locked, core_pll_locked, pll_reset;
  logic ref_reset, core_reset, sdram_reset, reg_reset, tx_reset_request;
  logic [CORE_UNITS-1:0] core_unit_reset;
  logic rx_sclk, rx_reset, tx_sclk;
  logic soft_rx_reset, soft_tx_reset, soft_core_reset, soft_sdram_reset, soft_reg_reset;

  clock_gen clocks (
    .ref_clk(ref_clk),
    .pll_reset(pll_reset),
    .tx_eclk(tx_eclk),
    .sdram_clk(sdram_clock),
    .sdram_capture_clk(sdram_capture_clk),
    .reg_clk(reg_clk),
    .core_clk(core_clk),
    .link_pll_locked(link_pll_locked),
    .core_pll_locked(core_pll_locked)
  );

  reset_gen resets (
    .ref_clk(ref_clk),
    .link_pll_locked(link_pll_locked),
    .core_pll_locked(core_pll_locked),
    .core_clk(core_clk),
    .sdram_clk(sdram_clock),
    .reg_clk(reg_clk),
    .core_reset_request(soft_core_reset),
    .sdram_reset_request(soft_sdram_reset),
    .reg_reset_request(soft_reg_reset),
    .tx_reset_request_soft(soft_tx_reset),
    .pll_reset(pll_reset),
    .ref_reset(ref_reset),
    .core_reset(core_reset),
    .core_unit_reset(core_unit_reset),
    .sdram_reset(sdram_reset),
    .reg_reset(reg_reset),
    .tx_reset_request(tx_reset_request)
  );

  // host link
  logic ingress_write_enable, ingress_link_write_enable;
  logic [BLOCK_BITS-1:0] ingress_write_block, ingress_link_block_rx, ingress_link_next_rx;
  logic [3:0] ingress_write_word;
  logic [31:0] ingress_write_data;
  logic free_valid, free_take;
  logic [BLOCK_BITS-1:0] free_block;
  logic descriptor_valid, descriptor_ready;
  descriptor_t descriptor;
  logic release_valid, release_ready;
  verdict_t release_verdict;
  logic [15:0] blocks_released, slots_released;
  logic link_restart, core_restart_done, link_up, link_trained;
  logic [15:0] link_status;
  logic [31:0] link_lane_skew;
  logic frame_event, bad_crc_event, verdict_event, refresh_event, mover_restart_event;

  host_link #(
    .BLOCK_CAP(BLOCK_CAP),
    .SLOT_CAP(SLOT_CAP)
  ) link (
    .ref_clk(ref_clk),
    .ref_reset(ref_reset),
    .rx_clk(rx_clk),
    .rx_frame(rx_frame),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .tx_eclk(tx_eclk),
    .tx_reset_request(tx_reset_request),
    .rx_reset_request(soft_rx_reset),
    .rx_sclk(rx_sclk),
    .rx_reset(rx_reset),
    .tx_sclk(tx_sclk),
    .tx_reset(),
    .write_enable(ingress_write_enable),
    .write_block(ingress_write_block),
    .write_word(ingress_write_word),
    .write_data(ingress_write_data),
    .link_write_enable(ingress_link_write_enable),
    .link_block(ingress_link_block_rx),
    .link_next(ingress_link_next_rx),
    .free_valid(free_valid),
    .free_block(free_block),
    .free_take(free_take),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_ready(descriptor_ready),
    .frame_event(frame_event),
    .bad_crc_event(bad_crc_event),
    .verdict_event(verdict_event),
    .release_valid(release_valid),
    .release_verdict(release_verdict),
    .release_ready(release_ready),
    .blocks_released(blocks_released),
    .slots_released(slots_released),
    .link_restart(link_restart),
    .core_restart_done(core_restart_done),
    .link_up(link_up),
    .link_trained(link_trained),
    .rx_status(link_status),
    .rx_lane_skew(link_lane_skew)
  );

  // ingress buffer
  logic ingress_read_enable, ingress_release_valid, ingress_rebuild, ingress_rebuild_done;
  logic [BLOCK_BITS-1:0] ingress_read_block, ingress_link_block, ingress_link_next, ingress_release_block;
  logic [2:0] ingress_read_dword;
  logic [63:0] ingress_read_data;

  ingress_buffer ingress (
    .rx_clk(rx_sclk),
    .rx_reset(rx_reset),
    .write_enable(ingress_write_enable),
    .write_block(ingress_write_block),
    .write_word(ingress_write_word),
    .write_data(ingress_write_data),
    .link_write_enable(ingress_link_write_enable),
    .link_block(ingress_link_block_rx),
    .link_next(ingress_link_next_rx),
    .free_valid(free_valid),
    .free_block(free_block),
    .free_take(free_take),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .read_enable(ingress_read_enable),
    .read_block(ingress_read_block),
    .read_dword(ingress_read_dword),
    .read_data(ingress_read_data),
    .link_read_block(ingress_link_block),
    .link_read_next(ingress_link_next),
    .release_valid(ingress_release_valid),
    .release_block(ingress_release_block),
    .blocks_released(blocks_released),
    .rebuild(ingress_rebuild),
    .rebuild_done(ingress_rebuild_done)
  );

  // core
  logic mover_request_valid, mover_request_ready, mover_response_valid, mover_response_ready;
  mover_request_t mover_request;
  mover_response_t mover_response;
  logic mover_restarted, store_ready, core_flush;
  logic port_b_enable, port_b_write;
  logic [11:0] port_b_address;
  logic [287:0] port_b_write_data, port_b_read_data;
  logic corrected_event, uncorrectable_event;
  logic inject_store_request, inject_store_done, inject_mover_request, inject_mover_done;
  logic [22:0] inject_setting;
  logic config_write;
  logic [9:0] config_address;
  logic [31:0] config_data, generation;
  logic commit_stop, engines_idle, generation_advance;

  kk_core core (
    .clk(core_clk),
    .reset(core_unit_reset),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_ready(descriptor_ready),
    .ingress_read_enable(ingress_read_enable),
    .ingress_read_block(ingress_read_block),
    .ingress_read_dword(ingress_read_dword),
    .ingress_read_data(ingress_read_data),
    .ingress_link_block(ingress_link_block),
    .ingress_link_next(ingress_link_next),
    .ingress_release_valid(ingress_release_valid),
    .ingress_release_block(ingress_release_block),
    .ingress_rebuild(ingress_rebuild),
    .ingress_rebuild_done(ingress_rebuild_done),
    .release_valid(release_valid),
    .release_verdict(release_verdict),
    .release_ready(release_ready),
    .slots_released(slots_released),
    .mover_request_valid(mover_request_valid),
    .mover_request(mover_request),
    .mover_request_ready(mover_request_ready),
    .mover_response_valid(mover_response_valid),
    .mover_response(mover_response),
    .mover_response_ready(mover_response_ready),
    .mover_restarted(mover_restarted),
    .flush(core_flush),
    .sdram_clk(sdram_clock),
    .sdram_reset(sdram_reset),
    .port_b_enable(port_b_enable),
    .port_b_write(port_b_write),
    .port_b_address(port_b_address),
    .port_b_write_data(port_b_write_data),
    .port_b_read_data(port_b_read_data),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event),
    .inject_request(inject_store_request),
    .inject_setting(inject_setting),
    .inject_done(inject_store_done),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .generation(generation),
    .commit_stop(commit_stop),
    .engines_idle(engines_idle),
    .generation_advance(generation_advance),
    .link_restart(link_restart),
    .link_trained(link_trained),
    .core_restart_done(core_restart_done)
  );

  // context store and sdram
  logic [31:0] sdram_dq_out, sdram_dq_in, sdram_dq_oe;
  logic writeback_corrected, writeback_uncorrectable;
  logic fill_event, eviction_event;

  context_store #(
    .CLEAR_CONTEXTS(CLEAR_CONTEXTS)
  ) store (
    .core_clk(core_clk),
    .core_reset(core_reset | core_flush),
    .request_valid(mover_request_valid),
    .request(mover_request),
    .request_ready(mover_request_ready),
    .response_valid(mover_response_valid),
    .response(mover_response),
    .response_ready(mover_response_ready),
    .restarted(mover_restarted),
    .store_ready(store_ready),
    .writeback_corrected(writeback_corrected),
    .writeback_uncorrectable(writeback_uncorrectable),
    .sdram_clk(sdram_clock),
    .sdram_capture_clk(sdram_capture_clk),
    .sdram_reset(sdram_reset),
    .port_b_enable(port_b_enable),
    .port_b_write(port_b_write),
    .port_b_address(port_b_address),
    .port_b_write_data(port_b_write_data),
    .port_b_read_data(port_b_read_data),
    .sdram_clk_out(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe(sdram_dq_oe),
    .sdram_dq_in(sdram_dq_in),
    .refresh_event(refresh_event),
    .restart_event(mover_restart_event),
    .fill_event(fill_event),
    .eviction_event(eviction_event),
    .inject_request(inject_mover_request),
    .inject_setting(inject_setting),
    .inject_done(inject_mover_done)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_buffers
    assign sdram_dq[bit_index] = sdram_dq_oe[bit_index] ? sdram_dq_out[bit_index] : 1'bz;
  end
  assign sdram_dq_in = sdram_dq;

  // register port
  logic [3:0] qspi_io_out;
  logic qspi_io_oe;
  logic [3:0] flash_io_out, flash_io_oe;
  logic link_restart_seen, link_restart_event, lookup_event;
  // The bring-up after configuration passes through a restart of its own,
  // which is not counted, so the count starts once the link has been up. A
  // restart is counted once until the receiver has trained again, because a
  // core reset in that time resets the link control, which raises the restart
  // again. Neither flag has a reset for the same reason.
  /* verilator lint_off PROCASSINIT */
  logic link_was_up = 1'b0;
  logic restart_counted = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Loads and write-backs share the two ECC counters. Each source gives at most
  // one event every other cycle, so a single owed event covers a collision.
  logic ecc_corrected_event, ecc_uncorrectable_event, corrected_owed, uncorrectable_owed;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      ecc_corrected_event <= 1'b0;
      ecc_uncorrectable_event <= 1'b0;
      corrected_owed <= 1'b0;
      uncorrectable_owed <= 1'b0;
    end else begin
      ecc_corrected_event <= corrected_event || writeback_corrected || corrected_owed;
      corrected_owed <= corrected_event && writeback_corrected || corrected_owed && (corrected_event || writeback_corrected);
      ecc_uncorrectable_event <= uncorrectable_event || writeback_uncorrectable || uncorrectable_owed;
      uncorrectable_owed <= uncorrectable_event && writeback_uncorrectable
                            || uncorrectable_owed && (uncorrectable_event || writeback_uncorrectable);
    end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_reset)
      assert (!(corrected_owed && corrected_event && writeback_corrected)
              && !(uncorrectable_owed && uncorrectable_event && writeback_uncorrectable))
      else $error("kk_top: three ECC events meet in one cycle and one is lost");
`endif

  always_ff @(posedge core_clk) begin
    link_restart_seen <= link_restart;
    link_restart_event <= link_restart && !link_restart_seen && link_was_up && !restart_counted;
    if (link_trained) restart_counted <= 1'b0;
    else if (link_restart && !link_restart_seen) restart_counted <= 1'b1;
    if (link_up) link_was_up <= 1'b1;
    lookup_event <= descriptor_valid && descriptor_ready;
  end

  register_block registers (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io_in(qspi_io),
    .qspi_io_out(qspi_io_out),
    .qspi_io_oe(qspi_io_oe),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .generation(generation),
    .generation_advance(generation_advance),
    .commit_stop(commit_stop),
    .engines_idle(engines_idle),
    .store_ready(store_ready),
    .link_up(link_up),
    .link_status(link_status),
    .link_lane_skew(link_lane_skew),
    .rx_reset(rx_reset),
    .rx_reset_request(soft_rx_reset),
    .tx_reset_request(soft_tx_reset),
    .core_reset_request(soft_core_reset),
    .sdram_reset_request(soft_sdram_reset),
    .reg_reset_request(soft_reg_reset),
    .rx_sclk(rx_sclk),
    .frame_received_event(frame_event),
    .frame_bad_crc_event(bad_crc_event),
    .tx_sclk(tx_sclk),
    .verdict_sent_event(verdict_event),
    .link_restart_event(link_restart_event),
    .ecc_corrected_event(ecc_corrected_event),
    .ecc_uncorrectable_event(ecc_uncorrectable_event),
    .inject_setting(inject_setting),
    .inject_store_request(inject_store_request),
    .inject_store_done(inject_store_done),
    .inject_mover_request(inject_mover_request),
    .inject_mover_done(inject_mover_done),
    .lookup_event(lookup_event),
    .fill_event(fill_event),
    .eviction_event(eviction_event),
    .mover_restart_event(mover_restart_event),
    .sdram_clk(sdram_clock),
    .sdram_refresh_event(refresh_event),
    .flash_cs_n(flash_cs_n),
    .flash_io_out(flash_io_out),
    .flash_io_oe(flash_io_oe),
    .flash_io_in(flash_io)
  );

  assign qspi_io = qspi_io_oe ? qspi_io_out : 'z;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : flash_io_buffers
    assign flash_io[bit_index] = flash_io_oe[bit_index] ? flash_io_out[bit_index] : 1'bz;
  end

endmodule
