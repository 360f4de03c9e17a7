module link_rx
  import kk_pkg::*;
#(
  parameter int DESCRIPTOR_DEPTH_LOG2
) (
  input  logic clk,
  input  logic reset,

  input  logic [31:0] raw_word,
  input  logic [3:0] raw_code,
  output logic [8:0] align,

  input  logic restart,
  input  logic up,
  output logic running,
  output logic restart_seen,
  output logic trained,
  output logic peer_synced,
  output logic peer_ready,
  output logic link_event,
  output logic align_lost,
  output logic [15:0] status,
  output logic [31:0] lane_skew,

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
  input  logic descriptor_read,
  output descriptor_t descriptor,
  output logic descriptor_empty,

  output logic frame_event,
  output logic bad_crc_event
);

  // lane deskew, measured on the markers until the receiver is trained
  logic [31:0] lanes_word;
  logic [3:0] lanes_code;
  logic deskew_changed, deskew_measured, deskew_failed;
  logic [7:0] lanes_outside;

  link_deskew deskew (
    .clk(clk), .reset(reset), .raw_word(raw_word), .raw_code(raw_code), .align(align), .measure(!trained),
    .word(lanes_word), .code(lanes_code),
    .changed(deskew_changed), .measured(deskew_measured), .failed(deskew_failed), .outside(lanes_outside),
    .skew(lane_skew)
  );

  assign status = {lanes_outside, 5'd0, deskew_failed, deskew_measured, trained};

  // word register after the deskew, with the frame code decoded
  logic [31:0] word;
  logic is_start, is_data, is_end, is_idle, is_mark, is_unknown;
  logic header_length_bad;

  // The CRC step is linear, so the word's own term is computed a cycle ahead and
  // only the register's term stays in the loop.
  logic [31:0] word_term, word_crc;

  link_crc_step word_step (.crc('0), .data(lanes_word), .next(word_term));

  // the idle patterns are decoded beside the word register, because the
  // alignment and training decisions that use them must finish in one cycle
  logic rotated_idle, train_word, mark_word, sync_word, ready_word;
  logic [7:0] lane_slipped;

  function automatic logic rotation_of_idle(input logic [3:0] nibble);
    return nibble == 4'b0110 || nibble == 4'b0011 || nibble == 4'b1001;
  endfunction

  // A data lane three bits out sees TRAIN and SYNC in turn as 0111 and 1110, never
  // as a rotation of 1100, so a lane is judged by every nibble that an idle word
  // cannot carry. The marker nibble is allowed, because until the deskew is set a
  // lane may show it beside the marker word.
  function automatic logic lane_misaligned(input logic [3:0] nibble);
    return !(nibble == IDLE_TRAIN[3:0] || nibble == IDLE_SYNC[3:0] || nibble == IDLE_READY[3:0] ||
             nibble == MARK_WORD[3:0]);
  endfunction

  always_ff @(posedge clk) begin
    word <= lanes_word;
    word_crc <= word_term;
    is_start <= lanes_code == CODE_START;
    is_data <= lanes_code == CODE_DATA;
    is_end <= lanes_code == CODE_END;
    is_idle <= lanes_code == CODE_IDLE;
    is_mark <= lanes_code == CODE_MARK;
    is_unknown <= !(lanes_code == CODE_START || lanes_code == CODE_DATA || lanes_code == CODE_END ||
                    lanes_code == CODE_IDLE || lanes_code == CODE_MARK);
    header_length_bad <= lanes_word[11:0] == 12'd0 || lanes_word[11:0] > 12'(MAX_LENGTH);
    rotated_idle <= rotation_of_idle(lanes_code);
    train_word <= lanes_code == CODE_IDLE && lanes_word == IDLE_TRAIN;
    mark_word <= lanes_code == CODE_MARK && lanes_word == MARK_WORD;
    sync_word <= lanes_code == CODE_IDLE && lanes_word == IDLE_SYNC;
    ready_word <= lanes_code == CODE_IDLE && lanes_word == IDLE_READY;
    for (int lane = 0; lane < 8; lane++) lane_slipped[lane] <= lane_misaligned(lanes_word[4*lane +: 4]);
  end

  // restart from the core domain
  logic restart_previous, restart_rise;

  always_ff @(posedge clk)
    if (reset) restart_previous <= 1'b0;
    else restart_previous <= restart;

  assign restart_rise = restart && !restart_previous;

  // word alignment, one slip at a time with time for it to take effect
  logic [3:0] align_wait;

  always_ff @(posedge clk)
    if (reset) begin
      align <= '0;
      align_wait <= '0;
    end else begin
      align <= '0;
      if (align_wait != 0) begin
        align_wait <= align_wait - 4'd1;
      end else if (!trained) begin
        if (rotated_idle) begin
          align[8] <= 1'b1;
          align_wait <= 4'd15;
        end else if (is_idle && lane_slipped != 0) begin
          align[7:0] <= lane_slipped;
          align_wait <= 4'd15;
        end
      end
    end

  // training, and the peer's own progress as seen in its idles
  logic [8:0] train_count;
  logic [4:0] train_run, sync_count, ready_run;
  logic [2:0] mark_run;
  logic train_pattern;

  assign train_pattern = train_word || mark_word;

  // A marker that arrives whole after the deskew proves the lane delays. Four in a
  // row are needed, and any change of the delays or a lane outside the window
  // starts the count again.
  always_ff @(posedge clk)
    if (reset || restart_rise || deskew_changed) mark_run <= '0;
    else if (is_mark && !mark_word) mark_run <= '0;
    else if (mark_word && mark_run != 3'd4) mark_run <= mark_run + 3'd1;

  // SYNC and READY words count only once this receiver is trained, which is after the
  // peer has begun its own training, so that idles from before a restart of the peer
  // cannot be taken for its answer.
  always_ff @(posedge clk)
    if (reset || restart_rise) begin
      train_count <= '0;
      train_run <= '0;
      sync_count <= '0;
      ready_run <= '0;
      trained <= 1'b0;
      peer_synced <= 1'b0;
      peer_ready <= 1'b0;
    end else begin
      if (train_pattern && train_count != 9'd256) train_count <= train_count + 9'd1;
      if (train_count == 9'd256 && mark_run == 3'd4 && deskew_measured && !deskew_failed) trained <= 1'b1;
      if (!train_pattern) train_run <= '0;
      else if (train_run != 5'd16) train_run <= train_run + 5'd1;
      if (trained && (sync_word || ready_word) && sync_count != 5'd16) sync_count <= sync_count + 5'd1;
      if (!(trained && ready_word)) ready_run <= '0;
      else if (ready_run != 5'd16) ready_run <= ready_run + 5'd1;
      peer_synced <= sync_count == 5'd16;
      peer_ready <= ready_run == 5'd16;
    end

  always_ff @(posedge clk)
    if (reset) begin
      running <= 1'b0;
      restart_seen <= 1'b0;
      align_lost <= 1'b0;
    end else begin
      running <= 1'b1;
      restart_seen <= restart;
      if (trained && (rotated_idle || (is_idle && lane_slipped != 0) || (is_mark && !mark_word))) align_lost <= 1'b1;
    end

  // framing
  logic in_frame;
  logic flow_start;
  logic [CONTEXT_BITS-1:0] context_number;
  logic [11:0] length;
  logic [9:0] payload_words, payload_index;
  logic [31:0] crc;
  logic [15:0] sequence_number;
  logic [BLOCK_BITS-1:0] head_block, current_block;
  logic [BLOCK_BITS-1:0] spare [2];
  logic [BLOCK_BITS-1:0] spare_head;
  logic [1:0] spare_count;
  logic spare_read, spare_write;
  logic framing;
  logic violation;
  logic host_restart;
  // payload_index[3:0] == 0, registered to keep the compare off the spare enables
  logic block_needed;
  logic pop_spare;

  logic [11:0] header_length;

  logic write_pending, link_pending;

  // The reset is asserted while the clock may be stopped, so it also closes the
  // ingress port directly.
  assign write_enable = write_pending && !reset;
  assign link_write_enable = link_pending && !reset;

  descriptor_t pending;
  logic pending_write, pending_full;

  logic [31:0] crc_term, crc_next;

  link_crc_step crc_step (.crc(crc), .data('0), .next(crc_term));

  assign crc_next = crc_term ^ word_crc;

  assign framing = trained && !restart && !link_event;
  assign header_length = word[11:0];

  // A run of TRAIN words after the peer has shown itself trained means that it has
  // restarted. This is acted on one word late, which keeps the compare short.
  always_ff @(posedge clk)
    if (reset || restart_rise) host_restart <= 1'b0;
    else host_restart <= peer_synced && train_run == 5'd16;

  logic payload_complete, queue_full;
  logic start_ok, data_ok, end_ok;

  assign start_ok = !in_frame && up && !header_length_bad;
  assign data_ok = in_frame && !payload_complete && (!block_needed || spare_count != 2'd0);
  assign end_ok = in_frame && payload_complete && !queue_full;

  assign violation = framing &&
                     (host_restart || (is_start && !start_ok) || (is_data && !data_ok) ||
                      (is_end && !end_ok) || is_unknown);

  // Each word acts on its own checks only, which keeps the violation logic off the
  // write paths. A word that is good by its own checks but comes with the peer's
  // restart still acts, and the restart that follows discards it.
  assign pop_spare = framing && is_data && data_ok && block_needed;
  assign free_take = free_valid && up && !restart && spare_count != 2'd2;

  always_ff @(posedge clk)
    if (reset || restart) link_event <= 1'b0;
    else if (violation) link_event <= 1'b1;

  // The two spare blocks are a ring, so that a pop moves only the read index
  // and no spare register is enabled by the framing checks.
  assign spare_head = spare[spare_read];

  always_ff @(posedge clk)
    if (free_take) spare[spare_write] <= free_block;

  always_ff @(posedge clk)
    if (reset || restart) begin
      spare_count <= '0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
    end else begin
      if (pop_spare) spare_read <= !spare_read;
      if (free_take) spare_write <= !spare_write;
      if (pop_spare && !free_take) spare_count <= spare_count - 2'd1;
      else if (free_take && !pop_spare) spare_count <= spare_count + 2'd1;
    end

  // A violation does not close the frame, which keeps it off in_frame's
  // reset. Its link_event stops every later word from acting, and the restart
  // that follows clears in_frame.
  always_ff @(posedge clk)
    if (reset || restart) begin
      in_frame <= 1'b0;
      sequence_number <= '0;
      write_pending <= 1'b0;
      link_pending <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      write_pending <= framing && is_data && data_ok;
      link_pending <= pop_spare && payload_index != 10'd0;
      pending_write <= framing && is_end && end_ok;
      if (framing && is_end) in_frame <= 1'b0;
      else if (framing && is_start) in_frame <= 1'b1;
      if (framing && is_end && end_ok) sequence_number <= sequence_number + 16'd1;
    end

  always_ff @(posedge clk) begin
    if (is_start) begin
      flow_start <= word[31];
      context_number <= word[29:12];
      length <= header_length;
      payload_words <= 10'((header_length + 12'd3) >> 2);
      payload_index <= '0;
      payload_complete <= 1'b0;
      block_needed <= 1'b1;
    end

    // The CRC is set to all ones on an END word and on every word outside a
    // frame, so that a START finds it there and the start value needs no
    // multiplexer in front of the XOR trees. A START that follows a START or a
    // stray DATA word without a frame is a violation, and its frame is dropped.
    if (is_start || is_data) crc <= crc_next;
    else if (is_end || !in_frame) crc <= '1;

    if (is_data) begin
      payload_index <= payload_index + 10'd1;
      payload_complete <= payload_index + 10'd1 == payload_words;
      block_needed <= payload_index[3:0] == 4'd15;
      write_word <= payload_index[3:0];
      write_data <= word;
      write_block <= block_needed ? spare_head : current_block;
      if (block_needed) begin
        current_block <= spare_head;
        if (payload_index == 10'd0) head_block <= spare_head;
        link_block <= current_block;
        link_next <= spare_head;
      end
    end

    if (is_end) begin
      pending.sequence_number <= sequence_number;
      pending.frame_error <= word != ~crc;
      pending.flow_start <= flow_start;
      pending.context_number <= context_number;
      pending.length <= length;
      pending.head_block <= head_block;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    frame_event <= pending_write;
    bad_crc_event <= pending_write && pending.frame_error;
  end

  // descriptors wait in block RAM, then cross to the core clock
  logic [$bits(descriptor_t)-1:0] queued;
  logic queued_valid, queued_take, crossing_full, crossing_flush, take_allowed;

  link_fifo #(.WIDTH($bits(descriptor_t)), .DEPTH_LOG2(DESCRIPTOR_DEPTH_LOG2)) descriptor_queue (
    .clk(clk), .reset(reset || restart),
    .write_enable(pending_write), .write_data(pending), .full(pending_full),
    .read_enable(queued_take), .read_data(queued), .valid(queued_valid)
  );

  // The crossing's pointer compare is registered, to keep it out of the
  // queue's read path, so a take is allowed at most every other cycle. The
  // flag seen after a take then includes its write, and a flush of the
  // crossing is seen at once. Descriptors are at least three words apart, so
  // no rate is lost.
  always_ff @(posedge clk)
    if (reset) take_allowed <= 1'b0;
    else take_allowed <= !queued_take && !crossing_full;

  assign queued_take = queued_valid && take_allowed && !crossing_flush && !restart;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset)
      assert (!(queued_take && crossing_full))
      else $error("link_rx: descriptor taken while the crossing is full");

  always_ff @(posedge clk)
    if (!reset && in_frame)
      assert (block_needed == (payload_index[3:0] == 4'd0))
      else $error("link_rx: block_needed does not follow payload_index");
`endif

  // a descriptor is written at least three words after the previous one
  always_ff @(posedge clk) queue_full <= pending_full;

  async_fifo #(.WIDTH($bits(descriptor_t)), .DEPTH_LOG2(4)) descriptor_crossing (
    .write_clk(clk), .write_reset(reset), .write_enable(queued_take), .write_data(queued),
    .full(crossing_full), .write_flush(crossing_flush),
    .read_clk(core_clk), .read_reset(core_reset), .read_enable(descriptor_read),
    .read_data(descriptor), .empty(descriptor_empty)
  );

endmodule
