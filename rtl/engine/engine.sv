module engine
  import kk_pkg::*;
#(
  // every engine is identical, so the index only names the instance
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic reset,

  input  logic job_valid,
  input  engine_job_t job,
  output logic job_ready,
  output logic [1:0] half_busy,
  output logic idle,

  input  logic pbuf_write_enable,
  input  logic [8:0] pbuf_write_address,
  input  logic [63:0] pbuf_write_data,
  input  logic copy_done,
  input  logic copy_done_half,

  output logic cache_request,
  output logic cache_write,
  output logic [LINE_BITS-1:0] cache_line,
  output logic [255:0] cache_write_data,
  input  logic cache_ack,
  input  logic cache_read_valid,
  input  logic cache_read_beat,
  input  logic [255:0] cache_read_data,
  input  logic cache_read_corrected,
  input  logic cache_read_uncorrectable,

  output logic verdict_valid,
  output verdict_t verdict,
  input  logic verdict_ready,

  input  logic config_write,
  input  logic [9:0] config_address,
  input  logic [31:0] config_data,

  input  logic [31:0] generation
);

  typedef enum logic [1:0] {
    FINISH_EMPTY,
    FINISH_STORE,
    FINISH_VERDICT
  } finish_state_t;

  typedef struct packed {
    logic valid;
    logic start;
    logic last;
    logic half;
    logic [10:0] offset;
  } token_t;

  typedef struct packed {
    logic found;
    logic [3:0] first_rule;
    logic [15:0] first_offset;
    logic [15:0] rule_bitmap;
    logic [15:0] match_count;
    logic [10:0] index;
  } tally_t;

  // rule image broadcast, registered once here to keep the loader's fanout short
  logic config_write_q;
  logic [9:0] config_address_q;
  logic [31:0] config_data_q;

  // the write flag and the address load with an enable, so that synthesis
  // does not merge them with the next stage of the chain, which registers the
  // same signals. a merged stage was placed at the next engine, and the decode
  // of the builders' enables began with a hop across the die. the flag also
  // loads in reset, so that it is never left unknown.
  always_ff @(posedge clk) begin
    if (reset || config_write || config_write_q) config_write_q <= config_write;
    if (config_write) config_address_q <= config_address;
    config_data_q <= config_data;
  end

  // job slots, one per buffer half
  logic [1:0] slot_valid, slot_started, slot_copied, slot_loads, slot_empty;
  engine_job_t [1:0] slot_job;
  logic oldest;
  // kept, so that the accept, stall and release are each a small cone of their
  // own and not folded into the slot and age logic they feed
  (* keep *) logic accept;
  (* keep *) logic release_slot;
  logic release_half;

  assign job_ready = !reset && !(&slot_valid);
  assign half_busy = slot_valid;
  assign accept = job_valid && job_ready;

  always_ff @(posedge clk)
    if (accept) begin
      slot_job[job.half] <= job;
      slot_loads[job.half] <= !job.flow_start && !job.skip_load;
      slot_empty[job.half] <= job.length == '0;
    end

  always_ff @(posedge clk)
    if (reset) begin
      slot_valid <= '0;
      slot_copied <= '0;
      oldest <= 1'b0;
    end else begin
      if (release_slot) begin
        slot_valid[release_half] <= 1'b0;
        slot_copied[release_half] <= 1'b0;
      end
      if (accept) slot_valid[job.half] <= 1'b1;
      if (copy_done) slot_copied[copy_done_half] <= 1'b1;

      if (accept && !(slot_valid[!job.half] && !(release_slot && release_half == !job.half)))
        oldest <= job.half;
      else if (release_slot && release_half == oldest)
        oldest <= !oldest;
    end

  // context load into the start register
  logic load_busy, load_half, load_ready;
  logic start_gen_match, start_poisoned, start_corrected, start_uncorrectable;
  logic [POSITIONS-1:0] start_position_saved;
  logic [STATES-1:0] start_state_saved;
  logic [31:0] start_offset_saved;
  logic [5:0] start_event_saved;
  logic [RULES-1:0] start_closed_saved;
  logic load_pending_oldest, load_pending_younger;
  logic load_candidate_valid, load_candidate;
  // words 3 and the reserved bits of a loaded context are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  context_beat0_t read_beat0;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load_pending_oldest = slot_valid[oldest] && !slot_started[oldest] && slot_loads[oldest];
  assign load_pending_younger = slot_valid[!oldest] && !slot_started[!oldest] && slot_loads[!oldest];
  assign load_candidate_valid = !load_busy && (load_pending_oldest || load_pending_younger);
  assign load_candidate = load_pending_oldest ? oldest : !oldest;
  assign read_beat0 = cache_read_data;

  always_ff @(posedge clk)
    if (cache_read_valid && !cache_read_beat) begin
      start_position_saved <= read_beat0.position_vector;
      start_state_saved <= read_beat0.state_vector;
      start_offset_saved <= read_beat0.flow_offset;
      start_event_saved <= read_beat0.next_event;
      start_closed_saved <= read_beat0.closed;
      start_gen_match <= read_beat0.generation == generation;
      start_poisoned <= read_beat0.poisoned;
    end

  always_ff @(posedge clk)
    if (cache_read_valid) begin
      start_corrected <= cache_read_corrected || (cache_read_beat && start_corrected);
      start_uncorrectable <= cache_read_uncorrectable || (cache_read_beat && start_uncorrectable);
    end

  // cache port A
  logic port_busy, port_write, port_beat;
  logic [LINE_BITS-1:0] port_line;
  logic start_store, start_load;
  finish_state_t finish_state;
  logic [POSITIONS-1:0] finish_position;
  logic [STATES-1:0] finish_state_vector;
  logic [5:0] finish_next_event;
  logic [RULES-1:0] finish_closed;
  verdict_t finish_verdict;
  logic [LINE_BITS-1:0] finish_line;
  context_beat0_t store_beat0;

  assign start_store = !port_busy && finish_state == FINISH_STORE;
  assign start_load = !port_busy && !start_store && load_candidate_valid;

  always_ff @(posedge clk)
    if (reset) begin
      port_busy <= 1'b0;
      port_write <= 1'b0;
      port_beat <= 1'b0;
    end else if (start_store || start_load) begin
      port_busy <= 1'b1;
      port_write <= start_store;
      port_beat <= 1'b0;
    end else if (port_busy && cache_ack) begin
      port_beat <= 1'b1;
      if (port_beat) port_busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (start_store) port_line <= finish_line;
    else if (start_load) port_line <= slot_job[load_candidate].line;

  assign cache_request = port_busy;
  assign cache_write = port_write;
  assign cache_line = port_line;

  // the registers that only the store reads are cleared once beat 0 is
  // taken, so that only the shared fields need gating for the zero beat 1
  logic store_first_taken;

  assign store_first_taken = port_busy && port_write && !port_beat && cache_ack;

  always_comb begin
    store_beat0 = '0;
    store_beat0.position_vector = finish_position;
    store_beat0.state_vector = finish_state_vector;
    store_beat0.next_event = finish_next_event;
    store_beat0.closed = finish_closed;
    if (!port_beat) begin
      store_beat0.flow_offset = finish_verdict.flow_offset;
      store_beat0.generation = generation;
    end
  end

  assign cache_write_data = store_beat0;

  // feeder, a start token and then one byte a cycle
  (* keep *) logic advance;
  token_t [5:0] token;
  logic feeding;
  logic feed_half;
  logic [10:0] feed_offset, feed_last_offset;
  logic ready_oldest, ready_younger;
  logic start_candidate_valid, start_candidate;
  logic [11:0] candidate_length;
  logic tables_ready;

  // kept, so that the start decision is a few small cones and not one chain
  // that the mapper may stretch to the depth of the slowest path in the core
  (* keep *) logic [1:0] slot_ready;
  (* keep *) logic feed_done, feed_start;

  always_comb
    for (int half = 0; half < 2; half++)
      slot_ready[half] = slot_valid[half] && !slot_started[half] && slot_copied[half]
        && (!slot_loads[half] || (load_busy && load_half == 1'(half) && load_ready));

  assign ready_oldest = slot_ready[oldest];
  assign ready_younger = slot_ready[!oldest] && slot_started[oldest];
  assign start_candidate_valid = !feeding && tables_ready && (ready_oldest || ready_younger);
  assign start_candidate = ready_oldest ? oldest : !oldest;
  assign candidate_length = slot_job[start_candidate].length;
  assign feed_done = feed_offset == feed_last_offset;
  assign feed_start = !reset && advance && start_candidate_valid;

  // feed_start is never asserted in reset, and it overrides the clear of
  // token 0 on an advance
  always_ff @(posedge clk) begin
    if (reset) begin
      token[0] <= '0;
      feeding <= 1'b0;
      slot_started <= '0;
    end else begin
      if (release_slot) slot_started[release_half] <= 1'b0;
      if (advance) begin
        token[0] <= '0;
        if (feeding) begin
          token[0].valid <= 1'b1;
          token[0].start <= 1'b0;
          token[0].last <= feed_done;
          token[0].half <= feed_half;
          token[0].offset <= feed_offset;
          feed_offset <= feed_offset + 1'b1;
          feeding <= !feed_done;
        end
      end
    end

    if (feed_start) begin
      token[0].valid <= 1'b1;
      token[0].start <= 1'b1;
      token[0].last <= slot_empty[start_candidate];
      token[0].half <= start_candidate;
      token[0].offset <= '0;
      slot_started[start_candidate] <= 1'b1;
      feeding <= !slot_empty[start_candidate];
      feed_half <= start_candidate;
      feed_offset <= '0;
      feed_last_offset <= 11'(candidate_length - 1'b1);
    end
  end

  always_ff @(posedge clk)
    if (reset)
      for (int stage = 1; stage < 6; stage++) token[stage] <= '0;
    else if (advance)
      for (int stage = 1; stage < 6; stage++) token[stage] <= token[stage-1];

  // packet buffer, at the 72 bits of its four banks so that the shared
  // module leaves no read bit open
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] packet_dword;
  logic [7:0] packet_byte;

  engine_packet_ram packet (
    .clk,
    .write_enable (pbuf_write_enable),
    .write_address (pbuf_write_address),
    .write_data (pbuf_write_data),
    .read_enable (advance),
    .read_address ({token[0].half, token[0].offset[10:3]}),
    .read_data (packet_dword)
  );

  always_ff @(posedge clk)
    if (advance) packet_byte <= packet_dword[8 * (7 - token[1].offset[2:0]) +: 8];

  // automaton
  logic [POSITIONS-1:0] position_vector, load_position;
  logic [STATES-1:0] state_vector, load_state, initial_state;
  logic loop_start, loop_step, loop_load;
  // the mode and half of the running job come from the slot flags and the token
  /* verilator lint_off UNUSEDSIGNAL */
  engine_job_t loop_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic loop_fresh;

  assign loop_job = slot_job[token[4].half];
  assign loop_start = advance && token[4].valid && token[4].start;
  assign loop_step = advance && token[4].valid && !token[4].start;
  assign loop_fresh = loop_job.flow_start;

  // whether a start token loads, and whether it loads the initial state, are
  // decided at stage 2 and carried with the token. the slot and the start
  // register do not change while a start token that reads them is in stages
  // 2 to 4, so the carried flags equal a decision taken at each stage.
  logic ahead_load, ahead_initial, loop_loads, loop_initial;

  always_ff @(posedge clk)
    if (reset) begin
      ahead_load <= 1'b0;
      loop_loads <= 1'b0;
    end else if (advance) begin
      ahead_load <= token[2].valid && token[2].start
        && (slot_job[token[2].half].flow_start || slot_loads[token[2].half]);
      loop_loads <= ahead_load;
    end

  always_ff @(posedge clk)
    if (advance) begin
      ahead_initial <= slot_job[token[2].half].flow_start || start_poisoned || start_uncorrectable
        || !start_gen_match;
      loop_initial <= ahead_initial;
    end

  assign loop_load = advance && loop_loads;
  assign load_position = loop_initial ? '0 : start_position_saved;
  assign load_state = loop_initial ? initial_state : start_state_saved;

  // window events, from one stage ahead of the loop to the tally
  logic [RULE_STATE_BASE-1:0] gated_set;
  logic [RULES-1:0] closed;
  logic [5:0] tally_next_event;
  logic [31:0] flow_offset;

  engine_events events (
    .clk,
    .reset,
    .config_write (config_write_q),
    .config_address (config_address_q),
    .config_data (config_data_q),
    .advance,
    .ahead_byte (token[3].valid && !token[3].start),
    .ahead_load,
    .ahead_next_event (ahead_initial ? '0 : start_event_saved),
    .ahead_flow_offset (ahead_initial ? '0 : start_offset_saved),
    .flow_offset,
    .loop_load,
    .loop_closed (loop_initial ? '0 : start_closed_saved),
    .gated_set,
    .closed,
    .tally_next_event
  );

  engine_automaton automaton (
    .clk,
    .reset,
    .config_write (config_write_q),
    .config_address (config_address_q),
    .config_data (config_data_q),
    .tables_ready,
    .advance,
    .byte_valid (token[2].valid && !token[2].start),
    .byte_value (packet_byte),
    .step (loop_step),
    .load (loop_load),
    .start_position (load_position),
    .start_state (load_state),
    .gated_set,
    .position_vector,
    .state_vector,
    .initial_state
  );

  // start register ownership
  always_ff @(posedge clk)
    if (reset) begin
      load_busy <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      if (start_load) begin
        load_busy <= 1'b1;
        load_half <= load_candidate;
        load_ready <= 1'b0;
      end
      if (cache_read_valid && cache_read_beat) load_ready <= 1'b1;
      if (loop_start && slot_loads[token[4].half]) load_busy <= 1'b0;
    end

  // running job
  logic [15:0] run_sequence;
  logic [CONTEXT_BITS-1:0] run_context;
  logic [LINE_BITS-1:0] run_line;
  logic [11:0] run_length;
  logic [7:0] run_status;
  logic [31:0] run_flow_end;
  logic run_half;
  logic [7:0] load_status;

  always_comb begin
    load_status = '0;
    if (loop_fresh) load_status[STATUS_FLOW_START] = 1'b1;
    else if (slot_loads[token[4].half]) begin
      if (start_poisoned || start_uncorrectable) load_status[STATUS_CONTEXT_ERROR] = 1'b1;
      else if (!start_gen_match) load_status[STATUS_RESTARTED] = 1'b1;
      load_status[STATUS_ECC_CORRECTED] = start_corrected;
    end
  end

  always_ff @(posedge clk)
    if (loop_start) begin
      run_sequence <= loop_job.sequence_number;
      run_context <= loop_job.context_number;
      run_line <= loop_job.line;
      run_length <= loop_job.length;
      run_half <= token[4].half;
      run_status <= load_status;
    end

  // the event unit counts the flow offset a stage ahead, so it holds the
  // packet's end while the last token is at the loop
  always_ff @(posedge clk)
    if (advance && token[4].valid && token[4].last) run_flow_end <= flow_offset;

  // match tally, one cycle behind the automaton
  tally_t tally, tally_next;
  logic accept_any;
  logic [3:0] lowest_rule;

  // the accept bits, the groups of four and the lowest rule of each group are
  // kept, so that the priority encoder is mapped as a tree and not as a chain
  (* keep *) logic [RULES-1:0] accept_vector;
  (* keep *) logic [RULES/4-1:0] accept_group;
  (* keep *) logic [RULES/2-1:0] group_rule;

  assign accept_vector = state_vector[RULE_STATE_BASE +: RULES] & ~closed;

  always_comb
    for (int group = 0; group < RULES / 4; group++) begin
      accept_group[group] = |accept_vector[4*group +: 4];
      group_rule[2*group +: 2] = accept_vector[4*group] ? 2'd0 : accept_vector[4*group+1] ? 2'd1
        : accept_vector[4*group+2] ? 2'd2 : 2'd3;
    end

  assign accept_any = |accept_group;

  always_comb begin
    lowest_rule = {2'd3, group_rule[RULES/2-1 -: 2]};
    for (int group = RULES / 4 - 2; group >= 0; group--)
      if (accept_group[group]) lowest_rule = {2'(group), group_rule[2*group +: 2]};
  end

  always_comb begin
    tally_next = tally;
    if (token[5].start) begin
      tally_next = '0;
      tally_next.first_offset = 16'hFFFF;
    end else begin
      tally_next.index = tally.index + 1'b1;
      tally_next.rule_bitmap = tally.rule_bitmap | accept_vector;
      // no saturation needed, because a payload is at most 4,095 bytes
      tally_next.match_count = tally.match_count + 16'(accept_any);
      if (accept_any && !tally.found) begin
        tally_next.found = 1'b1;
        tally_next.first_rule = lowest_rule;
        tally_next.first_offset = 16'(tally.index);
      end
    end
  end

  always_ff @(posedge clk)
    if (advance && token[5].valid) tally <= tally_next;

  // finished job, context store then verdict
  assign release_slot = token[5].valid && token[5].last && finish_state == FINISH_EMPTY;
  assign release_half = run_half;
  assign advance = !(token[5].valid && token[5].last && finish_state != FINISH_EMPTY);

  // the match fields are taken from the tally register a cycle after the
  // release, which keeps the tally logic off the verdict register. the store
  // ahead of the verdict takes at least two cycles, so they are in place first.
  logic finish_tally_load;

  always_ff @(posedge clk)
    if (reset) finish_tally_load <= 1'b0;
    else finish_tally_load <= release_slot;

  always_ff @(posedge clk)
    if (store_first_taken) begin
      finish_position <= '0;
      finish_state_vector <= '0;
      finish_next_event <= '0;
      finish_closed <= '0;
    end else begin
      if (release_slot) begin
        finish_position <= position_vector;
        finish_state_vector <= state_vector;
        finish_next_event <= tally_next_event;
      end
      if (finish_tally_load) finish_closed <= closed;
    end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      finish_line <= run_line;
      finish_verdict.sequence_number <= run_sequence;
      finish_verdict.status <= run_status;
      finish_verdict.context_number <= run_context;
      finish_verdict.length <= run_length;
      finish_verdict.flow_offset <= run_flow_end;
    end
    if (finish_tally_load) begin
      finish_verdict.first_valid <= tally.found;
      finish_verdict.first_rule <= tally.first_rule;
      finish_verdict.rule_bitmap <= tally.rule_bitmap;
      finish_verdict.first_offset <= tally.first_offset;
      finish_verdict.match_count <= tally.match_count;
    end
  end

  always_ff @(posedge clk)
    if (reset) finish_state <= FINISH_EMPTY;
    else case (finish_state)
      FINISH_EMPTY: if (release_slot) finish_state <= FINISH_STORE;
      FINISH_STORE: if (port_busy && port_write && port_beat && cache_ack) finish_state <= FINISH_VERDICT;
      FINISH_VERDICT: if (verdict_ready) finish_state <= FINISH_EMPTY;
      default: finish_state <= FINISH_EMPTY;
    endcase

  assign verdict_valid = finish_state == FINISH_VERDICT;
  assign verdict = finish_verdict;

  assign idle = slot_valid == '0 && finish_state == FINISH_EMPTY && !port_busy;

`ifndef SYNTHESIS
  // the block RAM returns undefined data for a word read while it is written
  always_ff @(posedge clk)
    if (!reset && advance && token[0].valid && pbuf_write_enable)
      assert (pbuf_write_address != {token[0].half, token[0].offset[10:3]})
      else $error("engine %0d: packet word %0d read while the copier writes it", INDEX, pbuf_write_address);

  always_ff @(posedge clk)
    if (!reset && finish_tally_load)
      assert (finish_state == FINISH_STORE)
      else $error("engine %0d: verdict offered before its match fields were loaded", INDEX);

  // the event unit reads the start register a stage before the loop does
  always_ff @(posedge clk)
    for (int stage = 2; stage <= 4; stage++)
      if (!reset && token[stage].valid && token[stage].start && slot_loads[token[stage].half])
        assert (load_busy && load_ready && load_half == token[stage].half && !cache_read_valid)
        else $error("engine %0d: start register not held for the start token at stage %0d", INDEX, stage);

  // a written class RAM port holds its read word instead of reading, so the
  // image is broadcast only while no scan is in the pipeline
  logic scanning;

  always_comb begin
    scanning = feeding;
    for (int stage = 0; stage < 6; stage++) scanning |= token[stage].valid;
  end

  always_ff @(posedge clk)
    if (!reset && config_write_q && config_address_q < 10'd640)
      assert (!scanning)
      else $error("engine %0d: byte-class RAM written with a scan in the pipeline", INDEX);

  // the gated start state enters the loop with no step term of its own
  always_ff @(posedge clk)
    if (!reset && gated_set != '0)
      assert (loop_step)
      else $error("engine %0d: gated start state set with no byte stepped", INDEX);
`endif

endmodule
