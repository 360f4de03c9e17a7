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

  // tag and pin rams
  logic [TAG_WORD_BITS-1:0] tag_ram [SETS];
  logic [WAYS*PIN_BITS-1:0] pin_ram [SETS];
  logic [TAG_WORD_BITS-1:0] tag_read, tag_data;
  logic [WAYS*PIN_BITS-1:0] pin_read, pin_data;
  logic [SET_BITS-1:0] read_set, write_set;
  logic [$bits(set_t)-1:0] write_value;
  logic write_enable;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      tag_ram[write_set] <= write_value[TAG_WORD_BITS-1:0];
      pin_ram[write_set] <= write_value[$bits(set_t)-1:TAG_WORD_BITS];
    end
    tag_read <= tag_ram[read_set];
    pin_read <= pin_ram[read_set];
    tag_data <= tag_read;
    pin_data <= pin_read;
  end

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
  // and no two operations are ever in adjacent stages. The compare stage then misses
  // at most the write in progress and the one before it.
  logic r_valid, m_valid, c_valid, d_valid, w_valid, last_valid;
  op_t r_op, m_op, c_op, d_op;
  set_t d_value, w_value, last_value, forward, decided;
  logic [SET_BITS-1:0] w_set, last_set;
  logic d_pending_match, d_hit, d_found;
  logic [1:0] d_way, d_victim;
  logic [WAYS-1:0][PIN_BITS-1:0] d_pins_plus;
  result_t w_result, decided_result;

  assign op_ready = !clearing && !r_valid;
  assign read_set = r_op.set;

  // compare: newest copy of the set. The set compares are made in the memory stage
  // against the operations that will be in the write stage and the last write.
  logic forward_write, forward_last;

  always_ff @(posedge clk) begin
    forward_write <= d_valid && d_op.set == m_op.set;
    forward_last <= w_valid ? w_set == m_op.set : last_valid && last_set == m_op.set;
  end

  always_comb begin
    if (forward_write) forward = w_value;
    else if (forward_last) forward = last_value;
    else forward = set_t'({pin_data, tag_data});
  end

  // Per-way fields are indexed through these copies, because Icarus takes no variable
  // index into a struct member.
  way_entry_t [WAYS-1:0] forward_ways, value_ways;
  logic [WAYS-1:0][PIN_BITS-1:0] forward_pins, value_pins;
  logic [WAYS-1:0][1:0] forward_order;

  assign forward_ways = forward.ways;
  assign forward_pins = forward.pins;
  assign forward_order = forward.order;
  assign value_ways = d_value.ways;
  assign value_pins = d_value.pins;

  // compare: hit way and victim, from the forwarded set
  logic [WAYS-1:0] match;
  logic compare_hit, compare_found;
  logic [1:0] compare_way, compare_victim;

  always_comb begin
    logic [WAYS-1:0] invalid, candidate;

    for (int w = 0; w < WAYS; w++)
      match[w] = forward_ways[w].state != WAY_INVALID && forward_ways[w].tag == c_op.tag;
    compare_hit = |match;
    compare_way = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (match[w]) compare_way = 2'(w);

    for (int w = 0; w < WAYS; w++) begin
      invalid[w] = forward_ways[w].state == WAY_INVALID;
      candidate[w] = (forward_ways[w].state == WAY_CLEAN || forward_ways[w].state == WAY_DIRTY)
        && forward_pins[w] == '0;
    end

    // first invalid way, else the least recent unpinned resident way
    compare_found = |invalid;
    compare_victim = '0;
    if (compare_found) begin
      for (int w = WAYS - 1; w >= 0; w--)
        if (invalid[w]) compare_victim = 2'(w);
    end else
      for (int position = 0; position < WAYS; position++)
        if (candidate[forward_order[position]]) begin
          compare_victim = forward_order[position];
          compare_found = 1'b1;
        end
  end

  // decide
  always_comb begin
    logic [1:0] way, victim;
    logic [SET_BITS-1:0] set;
    logic [WAYS-1:0][PIN_BITS-1:0] pins;
    way_entry_t [WAYS-1:0] ways;
    way_entry_t entry;

    decided = d_value;
    pins = value_pins;
    ways = value_ways;
    entry = '0;
    set = d_op.set;
    decided_result = '0;
    decided_result.kind = d_op.kind;
    decided_result.slot = d_op.slot;
    decided_result.engine = d_op.engine;
    decided_result.entry_state = ENTRY_RETRY;
    decided_result.line = {set, d_op.way};

    way = d_way;
    victim = d_victim;

    case (d_op.kind)
      OP_LOOKUP:
        if (d_pending_match) begin
          pins[d_value.pending_way] = d_pins_plus[d_value.pending_way];
          decided_result.entry_state = ENTRY_WAIT;
          decided_result.line = {set, d_value.pending_way};
        end else if (d_hit) begin
          decided_result.line = {set, way};
          if (value_ways[way].state == WAY_FILL_PENDING) begin
            pins[way] = d_pins_plus[way];
            decided_result.entry_state = ENTRY_WAIT;
          end else if (value_ways[way].state != WAY_EVICTING) begin
            pins[way] = d_pins_plus[way];
            decided_result.entry_state = ENTRY_READY;
            decided.order = touch(d_value.order, way);
          end
        end else if (d_found && replay_room
                     && !(value_ways[victim].state == WAY_DIRTY && d_value.pending_valid)) begin
          pins[victim] = PIN_BITS'(1);
          decided.order = touch(d_value.order, victim);
          decided_result.entry_state = ENTRY_WAIT;
          decided_result.line = {set, victim};
          decided_result.push = 1'b1;
          decided_result.request.line = {set, victim};
          entry = value_ways[victim];
          if (entry.state == WAY_DIRTY) begin
            entry.state = WAY_EVICTING;
            decided.pending_valid = 1'b1;
            decided.pending_way = victim;
            decided.pending_tag = d_op.tag;
            decided_result.request.kind = MOVER_EVICT;
            decided_result.request.context_number = context_of(set, value_ways[victim].tag);
          end else begin
            entry.state = WAY_FILL_PENDING;
            entry.tag = d_op.tag;
            decided_result.request.kind = MOVER_FILL;
            decided_result.request.context_number = context_of(set, d_op.tag);
          end
          ways[victim] = entry;
        end

      OP_STORE_DONE: begin
        entry = value_ways[d_op.way];
        entry.state = WAY_DIRTY;
        ways[d_op.way] = entry;
        pins[d_op.way] = value_pins[d_op.way] - 1'b1;
      end

      OP_EVICT_DONE: begin
        entry = value_ways[d_op.way];
        entry.state = WAY_FILL_PENDING;
        entry.tag = d_value.pending_tag;
        ways[d_op.way] = entry;
        decided.pending_valid = 1'b0;
        decided_result.push = 1'b1;
        decided_result.request.kind = MOVER_FILL;
        decided_result.request.line = {set, d_op.way};
        decided_result.request.context_number = context_of(set, d_value.pending_tag);
      end

      OP_FILL_DONE: begin
        entry = value_ways[d_op.way];
        entry.state = WAY_CLEAN;
        ways[d_op.way] = entry;
      end

      default: ;
    endcase

    decided.pins = pins;
    decided.ways = ways;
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
    d_value <= forward;
    d_pending_match <= forward.pending_valid && forward.pending_tag == c_op.tag;
    d_hit <= compare_hit;
    d_way <= compare_way;
    d_found <= compare_found;
    d_victim <= compare_victim;
    for (int w = 0; w < WAYS; w++) d_pins_plus[w] <= forward_pins[w] + 1'b1;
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
