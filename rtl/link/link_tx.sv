module link_tx
  import kk_pkg::*;
#(
  parameter int BLOCK_CAP,
  parameter int SLOT_CAP
) (
  input  logic clk,
  input  logic reset,

  output logic [31:0] word,
  output logic [3:0] code,

  input  logic restart,
  input  logic trained,
  input  logic send_ready,
  input  logic up,
  output logic running,
  output logic train_done,
  output logic ready_sent,

  input  logic core_clk,
  input  logic core_reset,
  input  logic release_write,
  input  verdict_t release_verdict,
  output logic release_full,
  input  logic [15:0] blocks_released,
  input  logic [15:0] slots_released,

  output logic verdict_event
);

  // verdicts cross to the transmit clock
  verdict_t verdict;
  logic verdict_empty, verdict_take;

  async_fifo #(.WIDTH($bits(verdict_t)), .DEPTH_LOG2(4)) verdict_crossing (
    .write_clk(core_clk), .write_reset(core_reset), .write_enable(release_write),
    .write_data(release_verdict), .full(release_full), .write_flush(),
    .read_clk(clk), .read_reset(reset), .read_enable(verdict_take),
    .read_data(verdict), .empty(verdict_empty)
  );

  // cumulative counts cross in Gray code
  logic [15:0] blocks_gray, slots_gray, blocks_gray_seen, slots_gray_seen;
  logic [15:0] blocks_now, slots_now, blocks_base, slots_base;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      blocks_gray <= '0;
      slots_gray <= '0;
    end else begin
      blocks_gray <= blocks_released ^ (blocks_released >> 1);
      slots_gray <= slots_released ^ (slots_released >> 1);
    end

  sync_bit #(.WIDTH(32)) count_sync (
    .clk(clk), .reset(reset), .in({blocks_gray, slots_gray}), .out({blocks_gray_seen, slots_gray_seen})
  );

  // The decode takes two cycles, because abc chained the sixteen reductions
  // into seven LUT levels. The first cycle folds each nibble from its top bit
  // down, the second adds the parities of the nibbles above. Credits are
  // conservative, so the extra cycle only delays them.
  function automatic logic [15:0] fold_nibbles(input logic [15:0] gray);
    logic [15:0] folded;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      folded[bit_index] = gray[bit_index];
      for (int above = bit_index + 1; above <= (bit_index | 3); above++)
        folded[bit_index] ^= gray[above];
    end
    return folded;
  endfunction

  function automatic logic [15:0] from_folded(input logic [15:0] folded);
    logic [15:0] binary;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      binary[bit_index] = folded[bit_index];
      for (int nibble = bit_index / 4 + 1; nibble < 4; nibble++)
        binary[bit_index] ^= folded[4 * nibble];
    end
    return binary;
  endfunction

  logic [15:0] blocks_folded, slots_folded;

  always_ff @(posedge clk) begin
    blocks_folded <= fold_nibbles(blocks_gray_seen);
    slots_folded <= fold_nibbles(slots_gray_seen);
    blocks_now <= from_folded(blocks_folded);
    slots_now <= from_folded(slots_folded);
  end

  // credits granted since the link came up, plus the initial allowance
  logic [13:0] block_credits, slot_credits, block_credits_sent, slot_credits_sent;
  logic credit_changed;

  always_ff @(posedge clk) begin
    block_credits <= 14'(16'(BLOCK_CAP) + blocks_now - blocks_base);
    slot_credits <= 14'(16'(SLOT_CAP) + slots_now - slots_base);
  end

  // a change or the credit interval is acted on one word late, which keeps the compare
  // off the path into the output word
  logic [5:0] words_since_credit;

  always_ff @(posedge clk)
    credit_changed <= block_credits != block_credits_sent || slot_credits != slot_credits_sent;

  // record sequencing

  typedef enum logic [1:0] {IDLE_WORDS, VERDICT_RECORD, CREDIT_RECORD} record_t;
  record_t record;
  logic [2:0] record_index;
  logic [31:0] record_word [1:4];
  logic first_credit, credit_forced, record_idle;
  logic [10:0] train_count;

  logic [3:0] next_code;
  logic next_crc_slot, next_start;
  logic start_credit, start_verdict, start_record;
  logic sync_turn;

  always_ff @(posedge clk) verdict_event <= start_verdict;

  // A trained receiver answers with TRAIN and SYNC in turn. The marker takes the
  // place of every sixteenth word, which always falls on a TRAIN turn.
  logic [3:0] mark_count;
  logic mark_turn;

  always_ff @(posedge clk)
    if (reset) begin
      sync_turn <= 1'b0;
      mark_count <= '0;
      mark_turn <= 1'b0;
    end else begin
      sync_turn <= !sync_turn;
      mark_count <= mark_count + 4'd1;
      mark_turn <= mark_count == 4'(MARK_PERIOD - 1);
    end

  // the next verdict waits in a register, so that word 0 leaves from a flip-flop
  verdict_t head;
  logic head_valid;

  // The record start reads two flags kept with the record state, so that it
  // is one LUT deep. record_idle is record == IDLE_WORDS, and credit_forced is
  // the first credit or the credit interval.
  assign start_credit = up && record_idle && (credit_forced || (credit_changed && !head_valid));
  assign start_verdict = up && record_idle && !credit_forced && head_valid;
  assign start_record = up && record_idle && (credit_forced || credit_changed || head_valid);

  // The head is refilled in the cycle after its record starts, which keeps
  // start_verdict off the crossing's read enable. The record is six words
  // long, so the next one finds the head filled.
  assign verdict_take = !verdict_empty && (!head_valid || !up);

  // Every verdict that reaches the link while it is down belongs to frames
  // from before the restart. The head takes the crossing's output whenever it
  // holds no verdict, so its 139 enables do not wait for the empty compare,
  // and head_valid tells whether the word taken was a verdict.
  always_ff @(posedge clk)
    if (reset) head_valid <= 1'b0;
    else head_valid <= up && (head_valid ? !start_verdict : !verdict_empty);

  always_ff @(posedge clk)
    if (!head_valid || !up) head <= verdict;

  // The word is chosen a cycle ahead of the launch register, in two parts: a
  // record word, and which idle or marker constant, if any, takes its place. The
  // record start then stays off the path into the launch register. A record
  // starts only from IDLE_WORDS, so the start is tested after the record
  // states, which keeps it out of their terms.
  typedef enum logic [1:0] {SEND_DATA, SEND_MARK, SEND_TRAIN, SEND_IDLE} send_t;

  send_t next_send;
  logic [31:0] next_data;

  // The record word is used only with SEND_DATA, so it skips the priority
  // chain, and between records it is chosen as if one started.
  always_comb
    if (!record_idle) next_data = record_word[1];
    else if (credit_forced || (credit_changed && !head_valid)) next_data = {RECORD_CREDIT, block_credits, slot_credits};
    else next_data = {RECORD_VERDICT, 4'd0, head.status, head.sequence_number};

  always_comb begin
    next_send = SEND_IDLE;
    next_code = CODE_IDLE;
    next_crc_slot = 1'b0;
    next_start = 1'b0;
    if ((restart || !send_ready) && mark_turn) begin
      next_send = SEND_MARK;
      next_code = CODE_MARK;
    end else if (restart || (!send_ready && !trained)) begin
      next_send = SEND_TRAIN;
    end else if (!send_ready && !sync_turn) begin
      next_send = SEND_TRAIN;
    end else if (!send_ready) begin
      next_send = SEND_IDLE;
    end else if (record == CREDIT_RECORD) begin
      next_code = CODE_END;
      next_crc_slot = 1'b1;
    end else if (record == VERDICT_RECORD) begin
      next_send = SEND_DATA;
      next_code = record_index == 3'd5 ? CODE_END : CODE_DATA;
      next_crc_slot = record_index == 3'd5;
    end else if (start_record) begin
      next_send = SEND_DATA;
      next_code = CODE_START;
      next_start = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (reset || restart || !up) begin
      record <= IDLE_WORDS;
      record_idle <= 1'b1;
      record_index <= '0;
      words_since_credit <= '0;
      first_credit <= 1'b1;
      credit_forced <= 1'b1;
    end else begin
      if (words_since_credit != 6'd63) words_since_credit <= words_since_credit + 6'd1;
      credit_forced <= (first_credit && !start_credit) || words_since_credit >= 6'd57;
      if (start_credit) begin
        record <= CREDIT_RECORD;
        record_idle <= 1'b0;
        first_credit <= 1'b0;
        words_since_credit <= 6'd1;
      end else if (start_verdict) begin
        record <= VERDICT_RECORD;
        record_idle <= 1'b0;
        record_index <= 3'd1;
      end else if (record == CREDIT_RECORD || (record == VERDICT_RECORD && record_index == 3'd5)) begin
        record <= IDLE_WORDS;
        record_idle <= 1'b1;
      end else if (record == VERDICT_RECORD) begin
        record_index <= record_index + 3'd1;
      end
    end

`ifndef SYNTHESIS
  // checked from the first reset on
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) if (reset) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && !reset) begin
      assert (record_idle == (record == IDLE_WORDS))
      else $error("link_tx: record_idle does not follow record");
      assert (start_record == (start_credit || start_verdict))
      else $error("link_tx: start_record differs from the two starts");
    end
`endif

  // Words 1 to 4 of a verdict leave through a shift register. It is loaded
  // in every cycle between records, which keeps its 128 enables off the
  // record start.
  always_ff @(posedge clk)
    if (record_idle) begin
      record_word[1] <= {head.first_valid, 3'd0, head.first_rule, 6'd0, head.context_number};
      record_word[2] <= {head.rule_bitmap, head.first_offset};
      record_word[3] <= {head.match_count, 4'd0, head.length};
      record_word[4] <= head.flow_offset;
    end else begin
      record_word[1] <= record_word[2];
      record_word[2] <= record_word[3];
      record_word[3] <= record_word[4];
    end

  // the base follows the counts while the link is down and holds from the first up cycle
  always_ff @(posedge clk)
    if (reset || !up) begin
      blocks_base <= blocks_now;
      slots_base <= slots_now;
      block_credits_sent <= '0;
      slot_credits_sent <= '0;
    end else begin
      if (start_credit) begin
        block_credits_sent <= block_credits;
        slot_credits_sent <= slot_credits;
      end
    end

  // Output stage. The words wait a cycle in late_word, so that the CRC slot
  // takes its sum from the CRC register, which holds it by then, and not
  // through the CRC step.
  logic [31:0] launch_word, late_word, crc, crc_sent, chosen_data;
  logic [3:0] launch_code, late_code, chosen_code;
  logic launch_crc_slot, launch_start, late_crc_slot, chosen_crc_slot, chosen_start;
  logic chosen_sync;
  send_t chosen_send;

  always_ff @(posedge clk)
    if (reset) begin
      chosen_send <= SEND_TRAIN;
      chosen_code <= CODE_IDLE;
      chosen_crc_slot <= 1'b0;
      chosen_start <= 1'b0;
      launch_word <= IDLE_TRAIN;
      launch_code <= CODE_IDLE;
      launch_crc_slot <= 1'b0;
      launch_start <= 1'b0;
      late_word <= IDLE_TRAIN;
      late_code <= CODE_IDLE;
      late_crc_slot <= 1'b0;
      word <= IDLE_TRAIN;
      code <= CODE_IDLE;
    end else begin
      chosen_send <= next_send;
      chosen_code <= next_code;
      chosen_crc_slot <= next_crc_slot;
      chosen_start <= next_start;
      case (chosen_send)
        SEND_DATA: launch_word <= chosen_data;
        SEND_MARK: launch_word <= MARK_WORD;
        SEND_TRAIN: launch_word <= IDLE_TRAIN;
        default: launch_word <= chosen_sync ? IDLE_SYNC : IDLE_READY;
      endcase
      launch_code <= chosen_code;
      launch_crc_slot <= chosen_crc_slot;
      launch_start <= chosen_start;
      late_word <= launch_word;
      late_code <= launch_code;
      late_crc_slot <= launch_crc_slot;
      word <= late_crc_slot ? ~crc : late_word;
      code <= late_code;
    end

  always_ff @(posedge clk) begin
    chosen_data <= next_data;
    chosen_sync <= !send_ready && !restart && trained && sync_turn;
  end

  // The CRC step is linear, so each launched word's own term is registered
  // first and the loop through the CRC register XORs only the register's term
  // with it. The register lags a word behind, and crc_sent adds the last one.
  logic [31:0] launch_term, word_term, crc_term;
  logic term_start, term_counted;

  link_crc_step word_step (.crc('0), .data(launch_word), .next(launch_term));
  link_crc_step crc_step (.crc(term_start ? '1 : crc), .data('0), .next(crc_term));

  always_ff @(posedge clk) begin
    word_term <= launch_term;
    term_start <= launch_start;
    term_counted <= !launch_crc_slot;
    crc <= crc_sent;
  end

  assign crc_sent = term_counted ? crc_term ^ word_term : crc;

  // status toward the link control
  always_ff @(posedge clk)
    if (reset) begin
      running <= 1'b0;
      train_count <= '0;
      train_done <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      running <= 1'b1;
      if (!restart) train_count <= '0;
      else if (train_count != 11'd1024) train_count <= train_count + 11'd1;
      train_done <= restart && train_count == 11'd1024;
      ready_sent <= send_ready && !restart;
    end

endmodule
