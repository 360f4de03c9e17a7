module dispatch_tags
  import kk_pkg::*, dispatch_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic ready,

  input  logic op_valid,
  input  op_t op,
  output logic op_ready,

  input  logic replay_room,

  output logic result_valid,
  output result_t result
);

  // tag store
  logic [TAG_WORD_BITS-1:0] tag_read;
  logic [WAYS*PIN_BITS-1:0] pin_read;
  logic [SET_BITS-1:0] read_set, write_set;
  logic [$bits(set_t)-1:0] write_value;
  logic write_enable;

  // The last place of the order is not stored, which fits a set into five 18-bit banks.
  // It is restored as the exclusive or of the other places and of every way number,
  // because the order is a permutation of the ways.
  localparam int LAST_PLACE = WAYS * $bits(way_entry_t) + 2 * (WAYS - 1);

  logic [$bits(set_t)-3:0] stored_write, stored_read;
  logic [1:0] last_place;

  assign stored_write = {write_value[$bits(set_t)-1:LAST_PLACE+2], write_value[LAST_PLACE-1:0]};

  block_ram_sdp #(
    .WIDTH($bits(set_t) - 2),
    .ADDRESS_BITS(SET_BITS)
  ) store (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_set),
    .write_data(stored_write),
    .read_enable(1'b1),
    .read_address(read_set),
    .read_data(stored_read)
  );

  always_comb begin
    last_place = '0;
    for (int w = 0; w < WAYS; w++) last_place ^= 2'(w);
    for (int position = 0; position < WAYS - 1; position++)
      last_place ^= stored_read[WAYS * $bits(way_entry_t) + 2 * position +: 2];
  end

  assign {pin_read, tag_read} = {stored_read[$bits(set_t)-3:LAST_PLACE], last_place, stored_read[LAST_PLACE-1:0]};

  // clear after reset
  logic clearing;
  logic [SET_BITS-1:0] clear_set;
  set_t cleared;

  always_comb begin
    logic [WAYS-1:0][1:0] order;
    for (int w = 0; w < WAYS; w++) order[w] = 2'(w);
    cleared = '0;
    cleared.order = order;
  end

  always_ff @(posedge clk)
    if (reset) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (&clear_set) clearing <= 1'b0;
    end

  assign ready = !clearing;

  // Stages: read, memory, compare, decide, write. The ram output is registered, and an
  // operation enters at most every other cycle, so the ready depends on registers only
  // and no two operations are ever in adjacent stages. The ram read then misses at most
  // the operation in the decide stage and the last write.
  //
  // A read of the set being written returns undefined data. No operation is read during
  // the clear, and the operation written while another is read is the last write when
  // that one reaches the memory stage, because the decide stage is empty beside it, so
  // forwarding always replaces such a read.
  logic r_valid, m_valid, c_valid, d_valid, w_valid, last_valid;
  op_t r_op, m_op, c_op, d_op;
  set_t d_value, w_value, last_value, last_next, newest, decided;
  logic [SET_BITS-1:0] w_set, last_set;
  logic d_pending_match, d_hit, d_found;
  logic [1:0] d_way, d_victim;
  logic [WAYS-1:0] d_way_at, d_victim_at;
  logic [WAYS-1:0][PIN_BITS-1:0] d_pins_plus, d_pins_minus;
  result_t w_result, decided_result;

  assign op_ready = !clearing && !r_valid;
  assign read_set = r_op.set;

  // Forwarding is resolved in the memory stage, with the decide stage result taken
  // before it is registered, so that the compare stage starts from one register.
  logic forward_decided, forward_last;

  assign forward_decided = d_valid && d_op.set == m_op.set;
  assign forward_last = w_valid ? w_set == m_op.set : last_valid && last_set == m_op.set;
  assign last_next = w_valid ? w_value : last_value;

  always_ff @(posedge clk)
    if (forward_decided) newest <= decided;
    else if (forward_last) newest <= last_next;
    else newest <= set_t'({pin_read, tag_read});

  // Per-way fields are indexed through these copies, because Icarus takes no variable
  // index into a struct member.
  way_entry_t [WAYS-1:0] newest_ways, value_ways;
  logic [WAYS-1:0][PIN_BITS-1:0] newest_pins, value_pins;
  logic [WAYS-1:0][1:0] newest_order;

  assign newest_ways = newest.ways;
  assign newest_pins = newest.pins;
  assign newest_order = newest.order;
  assign value_ways = d_value.ways;
  assign value_pins = d_value.pins;

  // compare: hit way and victim. Both are also kept one-hot, so that the decide
  // stage selects the way's fields without a decoder.
  logic [WAYS-1:0] match, compare_way_at, compare_victim_at;
  logic compare_hit, compare_found;
  logic [1:0] compare_way, compare_victim;

  always_comb begin
    logic [WAYS-1:0] invalid, candidate, first_invalid, least_recent;
    logic [WAYS*WAYS-1:0] later;

    for (int w = 0; w < WAYS; w++)
      match[w] = newest_ways[w].state != WAY_INVALID && newest_ways[w].tag == c_op.tag;
    compare_hit = |match;
    for (int w = 0; w < WAYS; w++)
      compare_way_at[w] = match[w] && !(|(match & WAYS'((1 << w) - 1)));

    for (int w = 0; w < WAYS; w++) begin
      invalid[w] = newest_ways[w].state == WAY_INVALID;
      candidate[w] = (newest_ways[w].state == WAY_CLEAN || newest_ways[w].state == WAY_DIRTY)
        && newest_pins[w] == '0;
      first_invalid[w] = invalid[w] && !(|(invalid & WAYS'((1 << w) - 1)));
    end

    // later[w*WAYS+v]: way w was used less recently than way v. The matrix is
    // kept flat, because Icarus takes no variable index into a packed matrix.
    for (int w = 0; w < WAYS; w++)
      for (int v = 0; v < WAYS; v++) begin
        later[w*WAYS+v] = 1'b0;
        for (int position = 1; position < WAYS; position++)
          for (int earlier = 0; earlier < position; earlier++)
            if (newest_order[position] == 2'(w) && newest_order[earlier] == 2'(v)) later[w*WAYS+v] = 1'b1;
      end

    // first invalid way, else the least recent unpinned resident way
    for (int w = 0; w < WAYS; w++) begin
      least_recent[w] = candidate[w];
      for (int v = 0; v < WAYS; v++)
        if (v != w && candidate[v] && !later[w*WAYS+v]) least_recent[w] = 1'b0;
    end
    compare_found = |invalid || |candidate;
    compare_victim_at = |invalid ? first_invalid : least_recent;

    compare_way = '0;
    compare_victim = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (compare_way_at[w]) compare_way = compare_way | 2'(w);
      if (compare_victim_at[w]) compare_victim = compare_victim | 2'(w);
    end
  end

  // decide
  logic lookup, pending_hit, way_hit, hit_wait, hit_ready, victim_dirty, allocate;

  always_comb begin
    logic [WAYS-1:0] dirty, fill_pending, evicting, at_pending, at_op;
    logic [TAG_BITS-1:0] victim_tag;
    logic [SET_BITS-1:0] set;
    logic [WAYS-1:0][PIN_BITS-1:0] pins;
    way_entry_t [WAYS-1:0] ways;

    victim_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      dirty[w] = value_ways[w].state == WAY_DIRTY;
      fill_pending[w] = value_ways[w].state == WAY_FILL_PENDING;
      evicting[w] = value_ways[w].state == WAY_EVICTING;
      at_pending[w] = d_value.pending_way == 2'(w);
      at_op[w] = d_op.way == 2'(w);
      if (d_victim_at[w]) victim_tag = victim_tag | value_ways[w].tag;
    end

    lookup = d_op.kind == OP_LOOKUP;
    pending_hit = lookup && d_pending_match;
    way_hit = lookup && !d_pending_match && d_hit;
    hit_wait = way_hit && |(d_way_at & fill_pending);
    hit_ready = way_hit && !(|(d_way_at & (fill_pending | evicting)));
    victim_dirty = |(d_victim_at & dirty);
    allocate = lookup && !d_pending_match && !d_hit && d_found && replay_room
      && !(victim_dirty && d_value.pending_valid);

    // way fields
    set = d_op.set;
    for (int w = 0; w < WAYS; w++) begin
      way_entry_t entry;

      if (pending_hit && at_pending[w] || (hit_wait || hit_ready) && d_way_at[w])
        pins[w] = d_pins_plus[w];
      else if (allocate && d_victim_at[w])
        pins[w] = PIN_BITS'(1);
      else if (d_op.kind == OP_STORE_DONE && at_op[w])
        pins[w] = d_pins_minus[w];
      else
        pins[w] = value_pins[w];

      entry = value_ways[w];
      if (allocate && d_victim_at[w]) begin
        if (victim_dirty) entry.state = WAY_EVICTING;
        else begin
          entry.state = WAY_FILL_PENDING;
          entry.tag = d_op.tag;
        end
      end else if (at_op[w])
        case (d_op.kind)
          OP_STORE_DONE: entry.state = WAY_DIRTY;
          OP_EVICT_DONE: begin
            entry.state = WAY_FILL_PENDING;
            entry.tag = d_value.pending_tag;
          end
          OP_FILL_DONE: entry.state = WAY_CLEAN;
          default: ;
        endcase
      ways[w] = entry;
    end

    decided = d_value;
    decided.pins = pins;
    decided.ways = ways;
    if (hit_ready) decided.order = touch(d_value.order, d_way);
    else if (allocate) decided.order = touch(d_value.order, d_victim);
    if (allocate && victim_dirty) begin
      decided.pending_valid = 1'b1;
      decided.pending_way = d_victim;
      decided.pending_tag = d_op.tag;
    end else if (d_op.kind == OP_EVICT_DONE)
      decided.pending_valid = 1'b0;

    // result
    decided_result = '0;
    decided_result.kind = d_op.kind;
    decided_result.slot = d_op.slot;
    decided_result.engine = d_op.engine;
    decided_result.entry_state = ENTRY_RETRY;
    decided_result.line = {set, d_op.way};
    if (pending_hit) begin
      decided_result.entry_state = ENTRY_WAIT;
      decided_result.line = {set, d_value.pending_way};
    end else if (way_hit) begin
      decided_result.line = {set, d_way};
      if (hit_wait) decided_result.entry_state = ENTRY_WAIT;
      else if (hit_ready) decided_result.entry_state = ENTRY_READY;
    end else if (allocate) begin
      decided_result.entry_state = ENTRY_WAIT;
      decided_result.line = {set, d_victim};
      decided_result.push = 1'b1;
      decided_result.request.line = {set, d_victim};
      if (victim_dirty) begin
        decided_result.request.kind = MOVER_EVICT;
        decided_result.request.context_number = context_of(set, victim_tag);
      end else begin
        decided_result.request.kind = MOVER_FILL;
        decided_result.request.context_number = context_of(set, d_op.tag);
      end
    end else if (d_op.kind == OP_EVICT_DONE) begin
      decided_result.push = 1'b1;
      decided_result.request.kind = MOVER_FILL;
      decided_result.request.line = {set, d_op.way};
      decided_result.request.context_number = context_of(set, d_value.pending_tag);
    end
  end

  function automatic logic [WAYS-1:0][1:0] touch(input logic [WAYS-1:0][1:0] order, input logic [1:0] way);
    logic [WAYS-1:0][1:0] updated;
    logic seen;
    updated = order;
    seen = 1'b0;
    for (int position = WAYS - 1; position > 0; position--) begin
      if (order[position] == way) seen = 1'b1;
      if (seen) updated[position] = order[position - 1];
    end
    updated[0] = way;
    return updated;
  endfunction

  // pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      m_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      w_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      r_valid <= op_ready && op_valid;
      m_valid <= r_valid;
      c_valid <= m_valid;
      d_valid <= c_valid;
      w_valid <= d_valid;
      if (w_valid) last_valid <= 1'b1;
    end

    if (op_ready) r_op <= op;
    m_op <= r_op;
    c_op <= m_op;
    d_op <= c_op;
    d_value <= newest;
    d_pending_match <= newest.pending_valid && newest.pending_tag == c_op.tag;
    d_hit <= compare_hit;
    d_way <= compare_way;
    d_found <= compare_found;
    d_victim <= compare_victim;
    d_way_at <= compare_way_at;
    d_victim_at <= compare_victim_at;
    for (int w = 0; w < WAYS; w++) begin
      d_pins_plus[w] <= newest_pins[w] + 1'b1;
      d_pins_minus[w] <= newest_pins[w] - 1'b1;
    end
    w_value <= decided;
    w_set <= d_op.set;
    w_result <= decided_result;

    // the last write is kept until the next one
    if (w_valid) begin
      last_value <= w_value;
      last_set <= w_set;
    end
  end

  assign write_enable = clearing || w_valid;
  assign write_set = clearing ? clear_set : w_set;
  assign write_value = clearing ? cleared : w_value;

  assign result_valid = w_valid;
  assign result = w_result;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset)
      assert (!(r_valid && m_valid) && !(m_valid && c_valid) && !(c_valid && d_valid) && !(d_valid && w_valid))
      else $error("operations in adjacent stages");

  always_ff @(posedge clk) begin
    logic [1:0] derived;
    derived = '0;
    for (int w = 0; w < WAYS; w++) derived ^= 2'(w);
    for (int position = 0; position < WAYS - 1; position++)
      derived ^= write_value[WAYS * $bits(way_entry_t) + 2 * position +: 2];
    if (!reset && write_enable)
      assert (write_value[LAST_PLACE +: 2] == derived)
      else $error("set %0d written with an order that cannot be restored", write_set);
  end

  logic read_collided;

  always_ff @(posedge clk) read_collided <= write_enable && write_set == read_set;

  always_ff @(posedge clk)
    if (!reset && m_valid)
      assert (!read_collided || forward_decided || forward_last)
      else $error("set %0d read while written and not forwarded", m_op.set);

  always_ff @(posedge clk)
    if (!reset && d_valid)
      case (d_op.kind)
        OP_STORE_DONE:
          assert ((value_ways[d_op.way].state == WAY_CLEAN || value_ways[d_op.way].state == WAY_DIRTY)
                  && value_pins[d_op.way] != '0)
          else $error("store done for line %0d in state %0d with pin count %0d",
                      {d_op.set, d_op.way}, value_ways[d_op.way].state, value_pins[d_op.way]);
        OP_EVICT_DONE:
          assert (value_ways[d_op.way].state == WAY_EVICTING && d_value.pending_valid
                  && d_value.pending_way == d_op.way)
          else $error("EVICT_DONE for line %0d that is not evicting", {d_op.set, d_op.way});
        OP_FILL_DONE:
          assert (value_ways[d_op.way].state == WAY_FILL_PENDING)
          else $error("FILL_DONE for line %0d that is not fill pending", {d_op.set, d_op.way});
        OP_LOOKUP:
          assert (decided_result.entry_state == ENTRY_RETRY || value_pins[decided_result.line[1:0]] != '1)
          else $error("pin count overflow in set %0d", d_op.set);
        default: ;
      endcase
`endif

endmodule
