module host_link
  import kk_pkg::*;
#(
  parameter int BLOCK_CAP,
  parameter int SLOT_CAP
) (
  input  logic ref_clk,
  input  logic ref_reset,

  input  logic rx_clk,
  input  logic rx_frame,
  input  logic [7:0] rx_data,
  output logic tx_clk,
  output logic tx_frame,
  output logic [7:0] tx_data,

  input  logic tx_eclk,
  input  logic tx_reset_request,
  input  logic rx_reset_request,
  output logic rx_sclk,
  output logic rx_reset,
  output logic tx_sclk,
  output logic tx_reset,

  output logic write_enable,
  output logic [BLOCK_BITS-1:0] write_block,
  output logic [3:0] write_word,
  output logic [31:0] write_data,
  output logic link_write_enable,
  output logic [BLOCK_BITS-1:0] link_block,
  output logic [BLOCK_BITS-1:0] link_next,
  input  logic free_valid,
  input  logic [BLOCK_BITS-1:0] free_block,
  output logic free_take,

  input  logic core_clk,
  input  logic core_reset,
  output logic descriptor_valid,
  output descriptor_t descriptor,
  input  logic descriptor_ready,
  output logic frame_event,
  output logic bad_crc_event,
  output logic verdict_event,
  input  logic release_valid,
  input  verdict_t release_verdict,
  output logic release_ready,
  input  logic [15:0] blocks_released,
  input  logic [15:0] slots_released,
  output logic link_restart,
  input  logic core_restart_done,
  output logic link_up,
  output logic link_trained,
  output logic [15:0] rx_status,
  output logic [31:0] rx_lane_skew
);

  // reset requests into the reference domain
  logic rx_request_seen, tx_request_seen, align_lost_seen;
  logic align_lost;

  sync_bit #(.WIDTH(3), .RESET_VALUE(3'b010)) request_sync (
    .clk(ref_clk), .reset(ref_reset),
    .in({rx_reset_request, tx_reset_request, align_lost}),
    .out({rx_request_seen, tx_request_seen, align_lost_seen})
  );

  // receive clocking
  logic rx_stop, rx_divider_reset, rx_hold;
  logic [8:0] rx_align;
  logic [31:0] rx_raw_word;
  logic [3:0] rx_raw_code;

  link_gearing_start rx_start (
    .clk(ref_clk), .reset(ref_reset), .request(rx_request_seen || align_lost_seen),
    .divided_clock(rx_sclk), .stop(rx_stop), .divider_reset(rx_divider_reset), .hold(rx_hold)
  );

  link_rx_gearing rx_gearing (
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .stop(rx_stop), .divider_reset(rx_divider_reset), .align(rx_align),
    .rx_sclk(rx_sclk), .word(rx_raw_word), .code(rx_raw_code)
  );

  reset_sync rx_reset_sync (.clk(rx_sclk), .reset_in(rx_hold), .reset_out(rx_reset));

  // transmit clocking
  logic tx_stop, tx_divider_reset, tx_hold;
  logic [31:0] tx_word;
  logic [3:0] tx_code;

  link_gearing_start tx_start (
    .clk(ref_clk), .reset(ref_reset), .request(tx_request_seen),
    .divided_clock(tx_sclk), .stop(tx_stop), .divider_reset(tx_divider_reset), .hold(tx_hold)
  );

  link_tx_gearing tx_gearing (
    .tx_eclk(tx_eclk), .stop(tx_stop), .divider_reset(tx_divider_reset),
    .word(tx_word), .code(tx_code),
    .tx_sclk(tx_sclk), .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data)
  );

  reset_sync tx_reset_sync (.clk(tx_sclk), .reset_in(tx_hold), .reset_out(tx_reset));

  // control state into the link clocks
  logic restart, trained, send_ready, up;
  logic rx_restart, rx_up;
  logic tx_restart, tx_trained, tx_send_ready, tx_up;

  sync_bit #(.WIDTH(2), .RESET_VALUE(2'b10)) rx_control_sync (
    .clk(rx_sclk), .reset(rx_reset), .in({restart, up}), .out({rx_restart, rx_up})
  );

  logic [3:0] tx_control;

  sync_bit #(.WIDTH(4), .RESET_VALUE(4'b1000)) tx_control_sync (
    .clk(tx_sclk), .reset(tx_reset), .in({restart, trained, send_ready, up}), .out(tx_control)
  );

  // registered once more beside the transmitter, which the synchronizer's
  // place between the two domains would otherwise leave a long route away
  always_ff @(posedge tx_sclk or posedge tx_reset)
    if (tx_reset) {tx_restart, tx_trained, tx_send_ready, tx_up} <= 4'b1000;
    else {tx_restart, tx_trained, tx_send_ready, tx_up} <= tx_control;

  // receive
  logic rx_running, rx_restart_seen, rx_trained, rx_peer_synced, rx_peer_ready, rx_event;
  logic descriptor_read, descriptor_empty;

  // the host never has more frames outstanding than its slot credits
  link_rx #(.DESCRIPTOR_DEPTH_LOG2(SLOT_CAP <= 16 ? 4 : $clog2(SLOT_CAP))) receiver (
    .clk(rx_sclk), .reset(rx_reset),
    .raw_word(rx_raw_word), .raw_code(rx_raw_code), .align(rx_align),
    .restart(rx_restart), .up(rx_up),
    .running(rx_running), .restart_seen(rx_restart_seen), .trained(rx_trained),
    .peer_synced(rx_peer_synced), .peer_ready(rx_peer_ready), .link_event(rx_event), .align_lost(align_lost),
    .status(rx_status), .lane_skew(rx_lane_skew),
    .write_enable(write_enable), .write_block(write_block), .write_word(write_word),
    .write_data(write_data), .link_write_enable(link_write_enable), .link_block(link_block),
    .link_next(link_next), .free_valid(free_valid), .free_block(free_block), .free_take(free_take),
    .core_clk(core_clk), .core_reset(core_reset), .descriptor_read(descriptor_read),
    .descriptor(descriptor), .descriptor_empty(descriptor_empty),
    .frame_event(frame_event), .bad_crc_event(bad_crc_event)
  );

  // descriptors left over from before a restart are dropped
  assign descriptor_valid = up && !descriptor_empty;
  assign descriptor_read = up ? descriptor_valid && descriptor_ready : !descriptor_empty;

  // transmit
  logic tx_running, tx_train_done, tx_ready_sent, release_full;

  link_tx #(.BLOCK_CAP(BLOCK_CAP), .SLOT_CAP(SLOT_CAP)) transmitter (
    .clk(tx_sclk), .reset(tx_reset), .word(tx_word), .code(tx_code),
    .restart(tx_restart), .trained(tx_trained), .send_ready(tx_send_ready), .up(tx_up),
    .running(tx_running), .train_done(tx_train_done), .ready_sent(tx_ready_sent),
    .core_clk(core_clk), .core_reset(core_reset),
    .release_write(release_valid && release_ready), .release_verdict(release_verdict),
    .release_full(release_full), .blocks_released(blocks_released), .slots_released(slots_released),
    .verdict_event(verdict_event)
  );

  assign release_ready = !release_full;

  // restart and training
  link_control control (
    .clk(core_clk), .reset(core_reset),
    .rx_hold(rx_hold), .rx_running(rx_running), .rx_restart_seen(rx_restart_seen),
    .rx_trained(rx_trained), .rx_peer_synced(rx_peer_synced), .rx_peer_ready(rx_peer_ready),
    .rx_event(rx_event),
    .tx_hold(tx_hold), .tx_running(tx_running), .tx_train_done(tx_train_done),
    .tx_ready_sent(tx_ready_sent),
    .restart(restart), .trained(trained), .send_ready(send_ready), .up(up),
    .link_restart(link_restart), .core_restart_done(core_restart_done)
  );

  assign link_up = up;
  assign link_trained = trained;

endmodule
