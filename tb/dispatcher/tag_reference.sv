`timescale 1ns / 1ps

module tag_reference
  import kk_pkg::*, dispatch_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic op_valid,
  input logic op_ready,
  input op_t op,
  input logic replay_room,
  input logic result_valid,
  input result_t result
);

  typedef struct {
    way_state_t state [WAYS];
    logic [TAG_BITS-1:0] tag [WAYS];
    int pins [WAYS];
    int order [WAYS];
    bit pending_valid;
    int pending_way;
    logic [TAG_BITS-1:0] pending_tag;
  } set_model_t;

  set_model_t sets [SETS];
  op_t queue [$];
  bit room_before = 1'b0;

  int unsigned operations = 0;
  int unsigned ready_hits = 0;
  int unsigned fill_pending_hits = 0;
  int unsigned pending_tag_hits = 0;
  int unsigned evicting_hits = 0;
  int unsigned allocations = 0;
  int unsigned retries = 0;
  int unsigned mismatches = 0;

  function automatic void clear_all();
    foreach (sets[s]) begin
      for (int w = 0; w < WAYS; w++) begin
        sets[s].state[w] = WAY_INVALID;
        sets[s].tag[w] = '0;
        sets[s].pins[w] = 0;
        sets[s].order[w] = w;
      end
      sets[s].pending_valid = 1'b0;
      sets[s].pending_way = 0;
      sets[s].pending_tag = '0;
    end
    queue.delete();
  endfunction

  initial clear_all();

  // most recent first
  function automatic void touch(int set, int way);
    int position;
    position = 0;
    for (int p = 0; p < WAYS; p++)
      if (sets[set].order[p] == way) position = p;
    for (int p = position; p > 0; p--) sets[set].order[p] = sets[set].order[p-1];
    sets[set].order[0] = way;
  endfunction

  function automatic void mismatch(string what, op_t operation, result_t expected);
    mismatches++;
    if (mismatches <= 20)
      $display("FAIL tag reference: %s; operation %0d set %0d way %0d tag %0d slot %0d, expected state %0d line %0d push %0d, got state %0d line %0d push %0d",
               what, operation.kind, operation.set, operation.way, operation.tag, operation.slot,
               expected.entry_state, expected.line, expected.push, result.entry_state, result.line, result.push);
  endfunction

  // Operations are applied in the order they entered, so the copy needs none of
  // the pipeline's forwarding.
  function automatic void apply(op_t operation, bit room);
    result_t expected;
    int set, hit_way, victim;
    bit hit;
    set = int'(operation.set);
    expected = '0;
    expected.kind = operation.kind;
    expected.slot = operation.slot;
    expected.engine = operation.engine;
    expected.entry_state = ENTRY_RETRY;
    expected.line = {operation.set, operation.way};

    case (operation.kind)
      OP_LOOKUP: begin
        hit = 1'b0;
        hit_way = 0;
        for (int w = WAYS - 1; w >= 0; w--)
          if (sets[set].state[w] != WAY_INVALID && sets[set].tag[w] == operation.tag) begin
            hit = 1'b1;
            hit_way = w;
          end

        // first invalid way, else the least recent resident way without pins
        victim = -1;
        for (int w = WAYS - 1; w >= 0; w--)
          if (sets[set].state[w] == WAY_INVALID) victim = w;
        if (victim < 0)
          for (int p = 0; p < WAYS; p++) begin
            int w;
            w = sets[set].order[p];
            if ((sets[set].state[w] == WAY_CLEAN || sets[set].state[w] == WAY_DIRTY) && sets[set].pins[w] == 0)
              victim = w;
          end

        if (sets[set].pending_valid && sets[set].pending_tag == operation.tag) begin
          pending_tag_hits++;
          sets[set].pins[sets[set].pending_way]++;
          expected.entry_state = ENTRY_WAIT;
          expected.line = {operation.set, 2'(sets[set].pending_way)};
        end else if (hit) begin
          expected.line = {operation.set, 2'(hit_way)};
          case (sets[set].state[hit_way])
            WAY_CLEAN, WAY_DIRTY: begin
              ready_hits++;
              sets[set].pins[hit_way]++;
              touch(set, hit_way);
              expected.entry_state = ENTRY_READY;
            end
            WAY_FILL_PENDING: begin
              fill_pending_hits++;
              sets[set].pins[hit_way]++;
              expected.entry_state = ENTRY_WAIT;
            end
            default: begin
              evicting_hits++;
              expected.line = {operation.set, operation.way};
            end
          endcase
        end else if (victim >= 0 && room
                     && !(sets[set].state[victim] == WAY_DIRTY && sets[set].pending_valid)) begin
          allocations++;
          expected.entry_state = ENTRY_WAIT;
          expected.line = {operation.set, 2'(victim)};
          expected.push = 1'b1;
          expected.request.line = {operation.set, 2'(victim)};
          if (sets[set].state[victim] == WAY_DIRTY) begin
            expected.request.kind = MOVER_EVICT;
            expected.request.context_number = context_of(operation.set, sets[set].tag[victim]);
            sets[set].state[victim] = WAY_EVICTING;
            sets[set].pending_valid = 1'b1;
            sets[set].pending_way = victim;
            sets[set].pending_tag = operation.tag;
          end else begin
            expected.request.kind = MOVER_FILL;
            expected.request.context_number = context_of(operation.set, operation.tag);
            sets[set].state[victim] = WAY_FILL_PENDING;
            sets[set].tag[victim] = operation.tag;
          end
          sets[set].pins[victim] = 1;
          touch(set, victim);
        end
        if (expected.entry_state == ENTRY_RETRY) retries++;
      end
      OP_STORE_DONE: begin
        if (!(sets[set].state[operation.way] inside {WAY_CLEAN, WAY_DIRTY}) || sets[set].pins[operation.way] == 0)
          mismatch("store done for a line that is not resident and pinned", operation, expected);
        sets[set].pins[operation.way]--;
        sets[set].state[operation.way] = WAY_DIRTY;
      end
      OP_EVICT_DONE: begin
        if (sets[set].state[operation.way] != WAY_EVICTING || !sets[set].pending_valid
            || sets[set].pending_way != int'(operation.way))
          mismatch("eviction done for a line that is not evicting", operation, expected);
        expected.push = 1'b1;
        expected.request.kind = MOVER_FILL;
        expected.request.line = {operation.set, operation.way};
        expected.request.context_number = context_of(operation.set, sets[set].pending_tag);
        sets[set].state[operation.way] = WAY_FILL_PENDING;
        sets[set].tag[operation.way] = sets[set].pending_tag;
        sets[set].pending_valid = 1'b0;
      end
      default: begin
        if (sets[set].state[operation.way] != WAY_FILL_PENDING)
          mismatch("fill done for a line that is not filling", operation, expected);
        sets[set].state[operation.way] = WAY_CLEAN;
      end
    endcase

    // the line of a retry and of a fill done is not used
    if (result.kind != expected.kind || result.entry_state != expected.entry_state || result.push != expected.push
        || (operation.kind == OP_LOOKUP && result.slot != expected.slot)
        || (operation.kind == OP_STORE_DONE && result.engine != expected.engine)
        || (expected.entry_state != ENTRY_RETRY && result.line != expected.line)
        || (operation.kind != OP_LOOKUP && operation.kind != OP_FILL_DONE && result.line != expected.line)
        || (expected.push && result.request != expected.request))
      mismatch("write stage result differs from the cache rules", operation, expected);
  endfunction

  always @(posedge clk) begin
    if (reset) clear_all();
    else begin
      if (result_valid) begin
        if (queue.size() == 0) begin
          mismatches++;
          $display("FAIL tag reference: write stage result with no operation entered");
        end else begin
          operations++;
          apply(queue.pop_front(), room_before);
        end
      end
      if (op_valid && op_ready) queue.push_back(op);
    end
    room_before = replay_room;
  end

endmodule
