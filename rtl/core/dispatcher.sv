module dispatcher
  import kk_pkg::*, dispatch_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic descriptor_valid,
  input  descriptor_t descriptor,
  output logic descriptor_ready,

  output logic [ENGINES-1:0] job_valid,
  output engine_job_t job,
  input  logic [ENGINES-1:0] job_ready,
  input  logic [1:0] half_busy [ENGINES],

  output logic copy_job_valid,
  output copy_job_t copy_job,
  input  logic copy_job_ready,

  output logic error_verdict_valid,
  output verdict_t error_verdict,
  input  logic error_verdict_ready,

  input  logic store_done_valid,
  input  logic [2:0] store_done_engine,
  input  logic [LINE_BITS-1:0] store_done_line,

  output logic mover_request_valid,
  output mover_request_t mover_request,
  input  logic mover_request_ready,
  input  logic mover_response_valid,
  input  mover_response_t mover_response,
  output logic mover_response_ready,
  input  logic mover_restarted,

  input  logic dispatch_enable,
  output logic window_empty,
  output logic ready
);

  localparam int TRACKED = 4;
  localparam int STORE_QUEUE = 4;

  logic tag_result_valid;
  result_t tag_result;
  logic grant_store, grant_response, grant_insert, grant_retry;

  // input register; the window is compared with it in the cycle after it is loaded
  logic held_valid, held_compared, held_taken;
  descriptor_t held;

  assign descriptor_ready = ready && !held_valid;

  always_ff @(posedge clk)
    if (reset) begin
      held_valid <= 1'b0;
      held_compared <= 1'b0;
    end else begin
      if (descriptor_valid && descriptor_ready) held_valid <= 1'b1;
      else if (held_taken) held_valid <= 1'b0;
      held_compared <= held_valid && !held_taken;
    end

  always_ff @(posedge clk)
    if (descriptor_valid && descriptor_ready) held <= descriptor;

  // frame errors: a verdict to the reorder buffer, and a copy job that only frees the blocks
  logic error_valid, error_verdict_done, error_copy_done, error_copy_grant;
  logic [15:0] error_sequence;
  logic [CONTEXT_BITS-1:0] error_context;
  logic [11:0] error_length;
  logic [BLOCK_BITS-1:0] error_head_block;
  logic error_take;

  assign error_take = held_valid && held.frame_error && !error_valid;

  always_ff @(posedge clk)
    if (reset) begin
      error_valid <= 1'b0;
      error_verdict_done <= 1'b0;
      error_copy_done <= 1'b0;
    end else if (error_take) begin
      error_valid <= 1'b1;
      error_verdict_done <= 1'b0;
      error_copy_done <= 1'b0;
    end else if (error_valid) begin
      if (error_verdict_valid && error_verdict_ready) error_verdict_done <= 1'b1;
      if (error_copy_grant && copy_job_ready) error_copy_done <= 1'b1;
      if ((error_verdict_done || (error_verdict_valid && error_verdict_ready))
          && (error_copy_done || (error_copy_grant && copy_job_ready)))
        error_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (error_take) begin
      error_sequence <= held.sequence_number;
      error_context <= held.context_number;
      error_length <= held.length;
      error_head_block <= held.head_block;
    end

  always_comb begin
    error_verdict = '0;
    error_verdict.sequence_number = error_sequence;
    error_verdict.status = 8'(1 << STATUS_FRAME_ERROR);
    error_verdict.context_number = error_context;
    error_verdict.first_offset = 16'hFFFF;
    error_verdict.length = error_length;
  end

  assign error_verdict_valid = error_valid && !error_verdict_done;

  // window entries
  logic [WINDOW-1:0] valid, resolved, waiting, is_tail, has_next, eligible;
  entry_state_t [WINDOW-1:0] state;
  logic [WINDOW-1:0][CONTEXT_BITS-1:0] context_number;
  logic [WINDOW-1:0][LINE_BITS-1:0] line;
  // engine the entry's flow is bound to, one-hot, zero while unbound
  logic [WINDOW-1:0][ENGINES-1:0] binding, skip_binding;
  logic [WINDOW-1:0][SLOT_BITS-1:0] next;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic flow_start;
    logic [11:0] length;
    logic [BLOCK_BITS-1:0] head_block;
    logic [CONTEXT_BITS-1:0] context_number;
  } payload_t;

  payload_t payload_ram [WINDOW];
  logic [LINE_BITS-1:0] line_ram [WINDOW];
  logic [CONTEXT_BITS-1:0] retry_context_ram [WINDOW];

  // dispatch register
  logic dispatch_valid, dispatch_setup, dispatch_ready, dispatch_skip, dispatch_half;
  logic dispatch_job_done, dispatch_copy_done;
  logic [SLOT_BITS-1:0] dispatch_slot;
  logic [2:0] dispatch_engine;
  payload_t dispatch_payload;
  logic [LINE_BITS-1:0] dispatch_line;

  assign dispatch_payload = payload_ram[dispatch_slot];

  // A slot stays allocated until its dispatch register is released. The free slots are
  // registered and the first one is chosen a cycle later, without the slot inserted in
  // between. The tag pipeline takes at most every other cycle, so the choice is still
  // free when it is used.
  logic [WINDOW-1:0] free_slot, available, first_available, last_insert, insert_onehot, dispatch_onehot;
  logic [SLOT_BITS-1:0] insert_slot, first_available_slot;
  logic insert_room;

  always_ff @(posedge clk) begin
    free_slot <= ~valid & ~(dispatch_valid ? dispatch_onehot : '0);
    last_insert <= grant_insert ? insert_onehot : '0;
  end

  assign available = free_slot & ~last_insert;

  // first available slot, the lowest set bit taken along the carry chain
  assign first_available = available & (~available + 1'b1);

  always_comb begin
    first_available_slot = '0;
    for (int i = 0; i < WINDOW; i++)
      if (first_available[i]) first_available_slot = first_available_slot | SLOT_BITS'(i);
  end

  always_ff @(posedge clk) begin
    insert_onehot <= first_available;
    insert_room <= |available;
    insert_slot <= first_available_slot;
  end

  // The entering descriptor is compared by context, the write stage result by line.
  // Only the descriptor's own insert writes a context, so the registered compare holds.
  logic [WINDOW-1:0] same_context, line_match, predecessor;

  for (genvar i = 0; i < WINDOW; i++) begin : compare
    always_ff @(posedge clk) same_context[i] <= context_number[i] == held.context_number;
    assign line_match[i] = valid[i] && (state[i] == ENTRY_WAIT || state[i] == ENTRY_READY)
      && line[i] == tag_result.line;
  end

  assign predecessor = same_context & valid & is_tail;

  // tracked jobs per engine, from dispatch until the store done passes the write stage
  logic resolve_valid;
  logic [SLOT_BITS-1:0] resolve_slot;
  logic [LINE_BITS-1:0] resolve_line;
  logic [ENGINES-1:0][TRACKED-1:0][LINE_BITS-1:0] tracked_line;
  // the continue flags are kept in job order from the head, so that no pointer
  // arithmetic comes before the eligibility
  logic [ENGINES-1:0][TRACKED-1:0] tracked_continues;
  logic [ENGINES-1:0][1:0] tracked_head;
  logic [ENGINES-1:0][1:0] tracked_tail;
  logic [ENGINES-1:0][2:0] tracked_count;
  logic [ENGINES-1:0][TRACKED-1:0] tracked_valid;
  logic [ENGINES-1:0] uniform, skip_ok, tracked_hit, tracked_more;

  // Each engine's entries are read and written through a copy of its row, because
  // Icarus takes a variable index in the first dimension only.
  always_comb begin
    tracked_hit = '0;
    for (int e = 0; e < ENGINES; e++) begin
      logic [TRACKED-1:0] continues, valid_lines;
      logic [TRACKED-1:0][LINE_BITS-1:0] lines;
      continues = tracked_continues[e];
      valid_lines = tracked_valid[e];
      lines = tracked_line[e];

      uniform[e] = tracked_count[e] != '0;
      for (int k = 1; k < TRACKED; k++)
        if (3'(k) < tracked_count[e] && !continues[k]) uniform[e] = 1'b0;
      tracked_more[e] = tracked_count[e] >= 3'd2 && continues[1];
      for (int k = 0; k < TRACKED; k++)
        if (valid_lines[k] && lines[k] == tag_result.line) tracked_hit[e] = 1'b1;
    end
  end

  // store done queue
  logic [STORE_QUEUE-1:0][2:0] store_queue_engine;
  logic [STORE_QUEUE-1:0][LINE_BITS-1:0] store_queue_line;
  logic [LINE_BITS-1:0] store_line;
  logic [1:0] store_head, store_tail;
  logic [2:0] store_count;
  logic store_pop;

  always_ff @(posedge clk)
    if (reset) begin
      store_count <= '0;
      store_head <= '0;
      store_tail <= '0;
    end else begin
      store_count <= store_count + 3'(store_done_valid) - 3'(store_pop);
      if (store_done_valid) store_tail <= store_tail + 1'b1;
      if (store_pop) store_head <= store_head + 1'b1;
    end

  always_ff @(posedge clk)
    if (store_done_valid) begin
      store_queue_engine[store_tail] <= store_done_engine;
      store_queue_line[store_tail] <= store_done_line;
    end

  assign store_line = store_queue_line[store_head];

  // tag pipeline input: store done, then mover response, then descriptor or retry in turn
  logic op_valid, op_ready, tags_ready, replay_room, response_expected;
  op_t op;
  logic insert_ready, retry_ready, retry_pick, retry_turn, retry_valid;
  logic [SLOT_BITS-1:0] retry_slot, retry_first, retry_next;
  logic [CONTEXT_BITS-1:0] lookup_context;
  logic [WINDOW-1:0] retry_waiting, retry_after, retry_mask, retry_last;

  // Waiting retries are registered and chosen a cycle later, without the one granted in
  // between, which is enough because grants are at least two cycles apart. Retries take
  // turns, starting after the last one granted.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++)
      retry_waiting[i] <= valid[i] && state[i] == ENTRY_RETRY;
    retry_last <= grant_retry ? WINDOW'(1) << retry_slot : '0;
  end

  assign retry_after = retry_waiting & ~retry_last & retry_mask;

  // lowest set bits along the carry chains, then encoded
  always_comb begin
    logic [WINDOW-1:0] candidates, first_candidate, first_after;
    candidates = retry_waiting & ~retry_last;
    first_candidate = candidates & (~candidates + 1'b1);
    first_after = retry_after & (~retry_after + 1'b1);
    retry_first = '0;
    retry_next = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (first_candidate[i]) retry_first = retry_first | SLOT_BITS'(i);
      if (first_after[i]) retry_next = retry_next | SLOT_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    retry_valid <= |(retry_waiting & ~retry_last);
    retry_slot <= |retry_after ? retry_next : retry_first;
    if (reset) retry_mask <= '0;
    else if (grant_retry) retry_mask <= ~((WINDOW'(2) << retry_slot) - 1'b1);
  end

  assign insert_ready = held_compared && !held.frame_error && insert_room;
  assign retry_ready = retry_valid;
  assign grant_store = op_ready && store_count != '0;
  assign grant_response = op_ready && !grant_store && mover_response_valid;
  assign retry_pick = retry_ready && (retry_turn || !insert_ready);
  assign grant_retry = op_ready && !grant_store && !mover_response_valid && retry_pick;
  // the insert grant written out flat, because its 70 loads include reset pins
  assign grant_insert = op_ready && store_count == '0 && !mover_response_valid && insert_ready
    && !(retry_ready && retry_turn);

  assign store_pop = grant_store;
  assign held_taken = grant_insert || error_take;
  assign mover_response_ready = grant_response;
  assign lookup_context = retry_pick ? retry_context_ram[retry_slot] : held.context_number;

  always_comb begin
    op = '0;
    op_valid = 1'b1;
    if (grant_store) begin
      op.kind = OP_STORE_DONE;
      op.set = store_line[LINE_BITS-1:2];
      op.way = store_line[1:0];
      op.engine = store_queue_engine[store_head];
    end else if (grant_response) begin
      if (mover_response.kind == MOVER_EVICT) op.kind = OP_EVICT_DONE;
      else op.kind = OP_FILL_DONE;
      op.set = mover_response.line[LINE_BITS-1:2];
      op.way = mover_response.line[1:0];
      op_valid = response_expected;
    end else begin
      // a lookup's fields are formed whether or not it is granted, because a
      // zero default would put the whole grant chain on the register's reset
      op.kind = OP_LOOKUP;
      op.slot = retry_pick ? retry_slot : insert_slot;
      op.tag = lookup_context[CONTEXT_BITS-1:SET_BITS];
      op.set = lookup_context[SET_BITS-1:0] ^ lookup_context[CONTEXT_BITS-1:SET_BITS];
      op_valid = grant_retry || grant_insert;
    end
  end

  always_ff @(posedge clk)
    if (reset) retry_turn <= 1'b0;
    else if (grant_insert) retry_turn <= 1'b1;
    else if (grant_retry) retry_turn <= 1'b0;

  dispatch_tags tags (
    .clk(clk),
    .reset(reset),
    .ready(tags_ready),
    .op_valid(op_valid),
    .op(op),
    .op_ready(op_ready),
    .replay_room(replay_room),
    .result_valid(tag_result_valid),
    .result(tag_result)
  );

  assign ready = tags_ready;

  dispatch_replay replay (
    .clk(clk),
    .reset(reset),
    .push(tag_result_valid && tag_result.push),
    .push_request(tag_result.request),
    .room(replay_room),
    .request_valid(mover_request_valid),
    .request(mover_request),
    .request_ready(mover_request_ready),
    .response_valid(mover_response_valid),
    .response(mover_response),
    .response_take(grant_response),
    .response_expected(response_expected),
    .restarted(mover_restarted)
  );

  // write stage results; a store done may end its flow's binding
  logic lookup_result, store_result, fill_result, release_binding;
  logic [2:0] result_engine;

  assign lookup_result = tag_result_valid && tag_result.kind == OP_LOOKUP;
  assign store_result = tag_result_valid && tag_result.kind == OP_STORE_DONE;
  assign fill_result = tag_result_valid && tag_result.kind == OP_FILL_DONE;
  assign result_engine = tag_result.engine;
  // a successor bound in the same cycle keeps its binding over the release
  assign release_binding = store_result && !tracked_more[result_engine];

  // engine occupancy; the least loaded engine is registered with the eligibility
  logic [ENGINES-1:0][1:0] reserved;
  logic [ENGINES-1:0] idle_engine, single_engine, has_room, tracked_room, free_half, bound_ok;
  logic [2:0] least, least_engine;
  logic chosen_room, least_room;

  // The first idle engine, else the first engine with one half in use. Both
  // choices are made side by side and only then selected, and the chosen engine
  // has a free half, so its room depends on its tracked jobs alone.
  always_comb begin
    logic [ENGINES-1:0] first_idle, first_single;
    logic [2:0] idle_number, single_number;
    for (int e = 0; e < ENGINES; e++) begin
      logic [1:0] occupied;
      occupied = half_busy[e] | reserved[e];
      idle_engine[e] = occupied == 2'b00;
      single_engine[e] = ^occupied;
      tracked_room[e] = tracked_count[e] != 3'(TRACKED);
      has_room[e] = !(&occupied) && tracked_room[e];
      free_half[e] = occupied[0];
      bound_ok[e] = uniform[e] && skip_ok[e] && has_room[e];
    end
    idle_number = '0;
    single_number = '0;
    for (int e = 0; e < ENGINES; e++) begin
      first_idle[e] = idle_engine[e] && !(|(idle_engine & ENGINES'((1 << e) - 1)));
      first_single[e] = single_engine[e] && !(|(single_engine & ENGINES'((1 << e) - 1)));
      if (first_idle[e]) idle_number = idle_number | 3'(e);
      if (first_single[e]) single_number = single_number | 3'(e);
    end
    least = |idle_engine ? idle_number : single_number;
    chosen_room = |idle_engine ? |(first_idle & tracked_room) : |(first_single & tracked_room);
  end

  // With no engine found, the least loaded engine is engine 0, which then has no room.
  always_ff @(posedge clk) begin
    least_engine <= least;
    least_room <= chosen_room;
  end

  // eligibility register, cleared while a pick or a dispatch is in flight or dispatch
  // is stopped. The skip flags and the least loaded engine are kept with it until the
  // pick has been taken.
  logic pick, pick_pending, take;
  logic [WINDOW-1:0] oldest, picked;
  logic [2:0] least_eligible, least_picked;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (reset) eligible[i] <= 1'b0;
      else eligible[i] <= valid[i] && state[i] == ENTRY_READY && resolved[i] && !waiting[i]
        && dispatch_enable && !dispatch_valid && !pick && !pick_pending
        && (|binding[i] ? |(binding[i] & bound_ok) : least_room);
      if (!pick && !pick_pending) skip_binding[i] <= binding[i];
    end
    least_eligible <= least_engine;
  end

  // pick the oldest eligible entry, and take it into the dispatch register a cycle later
  // unless dispatch has been stopped meanwhile
  dispatch_age age (
    .clk(clk),
    .valid(valid),
    .insert(grant_insert ? insert_onehot : '0),
    .remove(take ? picked : '0),
    .eligible(eligible),
    .oldest(oldest)
  );

  assign pick = |eligible && dispatch_enable;
  assign take = pick_pending && dispatch_enable;

  always_ff @(posedge clk) begin
    if (reset) pick_pending <= 1'b0;
    else pick_pending <= pick;
    if (pick) begin
      picked <= oldest;
      least_picked <= least_eligible;
    end
  end

  logic [SLOT_BITS-1:0] picked_slot;
  logic [ENGINES-1:0] picked_binding;
  logic [2:0] picked_engine, bound_engine;
  logic picked_skip;

  always_comb begin
    picked_slot = '0;
    picked_binding = '0;
    for (int i = 0; i < WINDOW; i++)
      if (picked[i]) begin
        picked_slot = picked_slot | SLOT_BITS'(i);
        picked_binding = picked_binding | skip_binding[i];
      end
    picked_skip = |picked_binding;
    bound_engine = '0;
    for (int e = 0; e < ENGINES; e++)
      if (picked_binding[e]) bound_engine = bound_engine | 3'(e);
    picked_engine = picked_skip ? bound_engine : least_picked;
  end

  // dispatch register: the half is chosen in the first cycle, then engine job and copy job
  logic dispatch_copy_grant, job_accepted, copy_accepted;

  assign dispatch_copy_grant = dispatch_ready && !dispatch_copy_done;
  assign error_copy_grant = error_valid && !error_copy_done && !dispatch_copy_grant;
  assign job_accepted = |(job_valid & job_ready);
  assign copy_accepted = dispatch_copy_grant && copy_job_ready;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      job_valid[e] = dispatch_ready && !dispatch_job_done && dispatch_engine == 3'(e);
    job.sequence_number = dispatch_payload.sequence_number;
    job.flow_start = dispatch_payload.flow_start;
    job.skip_load = dispatch_skip;
    job.half = dispatch_half;
    job.context_number = dispatch_payload.context_number;
    job.line = dispatch_line;
    job.length = dispatch_payload.length;

    copy_job_valid = dispatch_copy_grant || error_copy_grant;
    if (dispatch_copy_grant) begin
      copy_job.engine = dispatch_engine;
      copy_job.half = dispatch_half;
      copy_job.free_only = 1'b0;
      copy_job.head_block = dispatch_payload.head_block;
      copy_job.length = dispatch_payload.length;
    end else begin
      copy_job.engine = '0;
      copy_job.half = 1'b0;
      copy_job.free_only = 1'b1;
      copy_job.head_block = error_head_block;
      copy_job.length = error_length;
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      dispatch_valid <= 1'b0;
      dispatch_setup <= 1'b0;
      dispatch_ready <= 1'b0;
    end else begin
      dispatch_setup <= take;
      if (take) begin
        dispatch_valid <= 1'b1;
        dispatch_ready <= 1'b0;
        dispatch_job_done <= 1'b0;
        dispatch_copy_done <= 1'b0;
        dispatch_slot <= picked_slot;
        dispatch_onehot <= picked;
        dispatch_line <= line_ram[picked_slot];
        dispatch_engine <= picked_engine;
        dispatch_skip <= picked_skip;
      end else if (dispatch_setup) begin
        dispatch_ready <= 1'b1;
        dispatch_half <= free_half[dispatch_engine];
      end else if (dispatch_ready) begin
        if (job_accepted) dispatch_job_done <= 1'b1;
        if (copy_accepted) dispatch_copy_done <= 1'b1;
        if ((dispatch_job_done || job_accepted) && (dispatch_copy_done || copy_accepted)) begin
          dispatch_valid <= 1'b0;
          dispatch_ready <= 1'b0;
        end
      end
    end

  // half reservation until the engine reports the half busy
  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++)
      if (reset) reserved[e] <= '0;
      else begin
        logic [1:0] halves;
        halves = reserved[e] & ~half_busy[e];
        if (dispatch_setup && dispatch_engine == 3'(e)) halves[free_half[e]] = 1'b1;
        reserved[e] <= halves;
      end

  // tracked jobs: pushed in the first cycle of a dispatch, popped by the write stage
  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      logic pop, push;
      logic [TRACKED-1:0] continues, valid_lines;
      logic [TRACKED-1:0][LINE_BITS-1:0] lines;
      logic [1:0] count;
      pop = store_result && result_engine == 3'(e);
      push = dispatch_setup && dispatch_engine == 3'(e);

      valid_lines = tracked_valid[e];
      if (push) valid_lines[tracked_tail[e]] = 1'b1;
      if (pop) valid_lines[tracked_head[e]] = 1'b0;
      count = 2'(tracked_count[e]);
      continues = tracked_continues[e];
      if (push) continues[count] = dispatch_skip;
      if (pop) continues = continues >> 1;
      lines = tracked_line[e];
      lines[tracked_tail[e]] = dispatch_line;

      if (reset) begin
        tracked_count[e] <= '0;
        tracked_head[e] <= '0;
        tracked_tail[e] <= '0;
        tracked_valid[e] <= '0;
        skip_ok[e] <= 1'b0;
      end else begin
        tracked_count[e] <= tracked_count[e] + 3'(push) - 3'(pop);
        tracked_valid[e] <= valid_lines;
        if (push) tracked_tail[e] <= tracked_tail[e] + 1'b1;
        if (pop) tracked_head[e] <= tracked_head[e] + 1'b1;
        if (!dispatch_enable) skip_ok[e] <= 1'b0;
        else if (push) skip_ok[e] <= 1'b1;
      end
      if (push) tracked_line[e] <= lines;
      tracked_continues[e] <= continues;
    end

  // A ready lookup takes the binding of its line in the cycle after the write stage,
  // from the tracked jobs and from that cycle's dispatch, which they do not hold yet.
  // It is not eligible before. Write stage results are at least two cycles apart, so
  // nothing else changes the binding in that cycle.
  logic [ENGINES-1:0] resolve_binding, resolve_hit, dispatch_binding;

  assign dispatch_binding = ENGINES'(1) << dispatch_engine;

  always_ff @(posedge clk) begin
    if (reset) resolve_valid <= 1'b0;
    else resolve_valid <= lookup_result && tag_result.entry_state == ENTRY_READY;
    resolve_slot <= tag_result.slot;
    resolve_line <= tag_result.line;

    // the tracked jobs are compared in the write stage; a dispatch in that cycle is
    // pushed at its end and taken directly
    resolve_hit <= dispatch_setup && dispatch_line == tag_result.line ? dispatch_binding : tracked_hit;
  end

  assign resolve_binding = dispatch_setup && dispatch_line == resolve_line ? dispatch_binding : resolve_hit;

  // The payload and retry context of an insert are written a cycle late, so that
  // the grant does not drive the write enables of the LUT RAMs directly. An
  // inserted slot is looked up before it can be retried or dispatched, so
  // neither reads it in that cycle.
  logic payload_write;
  logic [SLOT_BITS-1:0] payload_write_slot;
  payload_t payload_write_data;

  always_ff @(posedge clk) begin
    payload_write <= !reset && grant_insert;
    payload_write_slot <= insert_slot;
    payload_write_data <= '{held.sequence_number, held.flow_start, held.length,
                            held.head_block, held.context_number};
  end

  always_ff @(posedge clk)
    if (payload_write) begin
      payload_ram[payload_write_slot] <= payload_write_data;
      retry_context_ram[payload_write_slot] <= payload_write_data.context_number;
    end

  always_ff @(posedge clk)
    if (lookup_result && tag_result.entry_state != ENTRY_RETRY) line_ram[tag_result.slot] <= tag_result.line;

  // The dispatched entry's successor becomes the head of its flow in the first cycle
  // of the dispatch. It is taken at the pick, from the entry or from an insert behind it.
  logic successor_valid, picked_has_next;
  logic [SLOT_BITS-1:0] successor, picked_next;

  always_comb begin
    picked_has_next = grant_insert && |(predecessor & picked);
    picked_next = picked_has_next ? insert_slot : '0;
    for (int i = 0; i < WINDOW; i++)
      if (picked[i] && has_next[i]) begin
        picked_has_next = 1'b1;
        picked_next = picked_next | next[i];
      end
  end

  always_ff @(posedge clk)
    if (reset) successor_valid <= 1'b0;
    else begin
      successor_valid <= take && picked_has_next;
      successor <= picked_next;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < WINDOW; i++) begin
      logic insert_here, successor_here, lookup_here;
      insert_here = grant_insert && insert_onehot[i];
      lookup_here = lookup_result && tag_result.slot == SLOT_BITS'(i);
      successor_here = successor_valid && successor == SLOT_BITS'(i);

      if (reset) valid[i] <= 1'b0;
      else if (take && picked[i]) valid[i] <= 1'b0;
      else if (insert_here) valid[i] <= 1'b1;

      // lookup results, fills and retries
      if (insert_here) state[i] <= ENTRY_LOOKUP;
      else if (lookup_here) state[i] <= tag_result.entry_state;
      else if (fill_result && line_match[i] && state[i] == ENTRY_WAIT) state[i] <= ENTRY_READY;
      else if (grant_retry && retry_slot == SLOT_BITS'(i)) state[i] <= ENTRY_LOOKUP;
      if (lookup_here) line[i] <= tag_result.line;

      // flow order
      if (insert_here) begin
        context_number[i] <= held.context_number;
        waiting[i] <= |predecessor;
        is_tail[i] <= 1'b1;
        has_next[i] <= 1'b0;
      end else begin
        if (successor_here) waiting[i] <= 1'b0;
        if (grant_insert && predecessor[i]) begin
          is_tail[i] <= 1'b0;
          has_next[i] <= 1'b1;
          next[i] <= insert_slot;
        end
      end

      // binding
      if (insert_here) begin
        binding[i] <= '0;
        resolved[i] <= 1'b0;
      end else if (lookup_here) begin
        binding[i] <= '0;
        resolved[i] <= tag_result.entry_state != ENTRY_READY;
      end else if (resolve_valid && resolve_slot == SLOT_BITS'(i)) begin
        binding[i] <= successor_here ? dispatch_binding : resolve_binding;
        resolved[i] <= 1'b1;
      end else if (successor_here)
        binding[i] <= dispatch_binding;
      else if (release_binding && line_match[i])
        binding[i] <= '0;

    end

  assign window_empty = !(|valid) && !held_valid && !dispatch_valid && !error_valid;

`ifndef SYNTHESIS
  logic [TRACKED-1:0][LINE_BITS-1:0] result_lines;

  assign result_lines = tracked_line[result_engine];

  always_ff @(posedge clk)
    if (!reset) begin
      assert (!(store_done_valid && store_count == 3'(STORE_QUEUE)))
      else $error("store done queue overflow");
      if (mover_response_valid && grant_response)
        assert (response_expected)
        else $error("unexpected mover response for line %0d", mover_response.line);
      if (store_result)
        assert (tracked_count[result_engine] != '0
                && result_lines[tracked_head[result_engine]] == tag_result.line)
        else $error("store done of engine %0d for line %0d out of job order", result_engine, tag_result.line);
      assert (!(resolve_valid && tag_result_valid))
      else $error("write stage results in consecutive cycles");
      if (take)
        assert ($onehot(picked))
        else $error("pick is not one-hot");
      if (grant_insert)
        assert ($onehot0(predecessor))
        else $error("context %h has two tails", held.context_number);
      if (payload_write)
        assert (!(dispatch_valid && dispatch_slot == payload_write_slot)
                && !(grant_retry && retry_slot == payload_write_slot))
        else $error("slot %0d read in the cycle of its late payload write", payload_write_slot);
    end
`endif

endmodule
