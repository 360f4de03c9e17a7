module dispatch_tags_equiv
  import kk_pkg::*, dispatch_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic op_valid,
  input op_t op,
  input logic replay_room
);

  // reset in the first cycle, then whenever asked
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) started <= 1'b1;
  assign reset = !started || reset_request;

  logic ready, op_ready, result_valid;
  logic reference_ready, reference_op_ready, reference_result_valid;
  result_t result, reference_result;

  dispatch_tags updated (
    .clk(clk),
    .reset(reset),
    .ready(ready),
    .op_valid(op_valid),
    .op(op),
    .op_ready(op_ready),
    .replay_room(replay_room),
    .result_valid(result_valid),
    .result(result)
  );

  dispatch_tags_reference reference (
    .clk(clk),
    .reset(reset),
    .ready(reference_ready),
    .op_valid(op_valid),
    .op(op),
    .op_ready(reference_op_ready),
    .replay_room(replay_room),
    .result_valid(reference_result_valid),
    .result(reference_result)
  );

  always_comb
    if (started) begin
      assert (ready == reference_ready);
      assert (op_ready == reference_op_ready);
      assert (result_valid == reference_result_valid);
      if (result_valid) assert (result == reference_result);
    end

  // Both pipelines hold the same operations and set values stage by stage, and
  // the memory stage's register holds what the release 1.1 compare stage
  // chooses. These make the equality inductive. The order of a set written
  // since the first clear is a permutation, because the victim choices of the
  // two versions agree only on one.
  logic cleared_once = 1'b0;

  always_ff @(posedge clk)
    if (started && !reference.clearing) cleared_once <= 1'b1;

  function automatic logic permutation(input logic [WAYS-1:0][1:0] order);
    logic [WAYS-1:0] seen;
    seen = '0;
    for (int position = 0; position < WAYS; position++) seen[order[position]] = 1'b1;
    return &seen;
  endfunction

  function automatic logic [WAYS-1:0] one_hot(input logic [1:0] way);
    return WAYS'(1) << way;
  endfunction

  // The block RAM holds a set at word s of each bank, without the last place of
  // the order, which is restored as the read does it.
  localparam int BANKS = ($bits(set_t) - 2 + 17) / 18;
  localparam int LAST_PLACE = WAYS * $bits(way_entry_t) + 2 * (WAYS - 1);

  logic [SETS-1:0][18*BANKS-1:0] banked;
  set_t [SETS-1:0] updated_sets;

  for (genvar s = 0; s < SETS; s++) begin : sets
    logic [$bits(set_t)-3:0] kept;
    logic [1:0] last_place;

    for (genvar b = 0; b < BANKS; b++) begin : banks
      assign banked[s][18*b +: 18] = {updated.store.banks[b].memory.high[s], updated.store.banks[b].memory.low[s]};
    end

    assign kept = banked[s][$bits(set_t)-3:0];

    always_comb begin
      last_place = '0;
      for (int w = 0; w < WAYS; w++) last_place ^= 2'(w);
      for (int position = 0; position < WAYS - 1; position++)
        last_place ^= kept[LAST_PLACE - 2 * (WAYS - 1 - position) +: 2];
    end

    assign updated_sets[s] = {kept[$bits(set_t)-3:LAST_PLACE], last_place, kept[LAST_PLACE-1:0]};
  end

  // a read of the set written in the same cycle is never used
  logic read_collided = 1'b0;

  always_ff @(posedge clk) read_collided <= updated.write_enable && updated.write_set == updated.read_set;

  always_comb
    if (started) begin
      assert (updated.clearing == reference.clearing);
      if (reference.clearing) assert (updated.clear_set == reference.clear_set);
      assert (updated.r_valid == reference.r_valid && updated.m_valid == reference.m_valid);
      assert (updated.c_valid == reference.c_valid && updated.d_valid == reference.d_valid);
      assert (updated.w_valid == reference.w_valid && updated.last_valid == reference.last_valid);
      assert (!(reference.r_valid && reference.m_valid) && !(reference.m_valid && reference.c_valid));
      assert (!(reference.c_valid && reference.d_valid) && !(reference.d_valid && reference.w_valid));
      assert (!reference.clearing || !reference.r_valid && !reference.m_valid && !reference.c_valid
              && !reference.d_valid && !reference.w_valid);

      if (reference.r_valid) assert (updated.r_op == reference.r_op);
      if (reference.m_valid) begin
        assert (updated.m_op == reference.m_op);
        assert (updated.tag_read == reference.tag_read && updated.pin_read == reference.pin_read);
        assert (permutation(set_t'({reference.pin_read, reference.tag_read}).order));
      end
      if (reference.c_valid) begin
        assert (updated.c_op == reference.c_op);
        assert (reference.forward_write == (reference.w_valid && reference.w_set == reference.c_op.set));
        assert (reference.forward_last == (reference.last_valid && reference.last_set == reference.c_op.set));
        assert (updated.newest == reference.forward);
        assert (permutation(reference.forward.order));
      end
      if (reference.d_valid) begin
        assert (updated.d_op == reference.d_op && updated.d_value == reference.d_value);
        assert (updated.d_pending_match == reference.d_pending_match && updated.d_hit == reference.d_hit);
        assert (updated.d_way == reference.d_way && updated.d_found == reference.d_found);
        assert (updated.d_victim == reference.d_victim && updated.d_pins_plus == reference.d_pins_plus);
        assert (updated.d_way_at == (reference.d_hit ? one_hot(reference.d_way) : '0));
        assert (updated.d_victim_at == (reference.d_found ? one_hot(reference.d_victim) : '0));
        for (int w = 0; w < WAYS; w++) begin
          assert (updated.d_pins_minus[w] == reference.value_pins[w] - 1'b1);
          assert (reference.d_pins_plus[w] == reference.value_pins[w] + 1'b1);
        end
        assert (permutation(reference.d_value.order));
      end
      if (reference.w_valid) begin
        assert (updated.w_value == reference.w_value && updated.w_set == reference.w_set);
        assert (updated.w_result == reference.w_result);
        assert (permutation(reference.w_value.order));
      end
      if (reference.last_valid) begin
        assert (updated.last_value == reference.last_value && updated.last_set == reference.last_set);
        assert (permutation(reference.last_value.order));
      end

      if (updated.m_valid) assert (!read_collided || updated.forward_decided || updated.forward_last);

      for (int s = 0; s < SETS; s++)
        if (cleared_once || reference.clearing && SET_BITS'(s) < reference.clear_set) begin
          set_t stored;
          stored = set_t'({reference.pin_ram[s], reference.tag_ram[s]});
          assert (updated_sets[s] == stored);
          assert (permutation(stored.order));
        end
    end

  // depth of an eviction
  always_comb
    if (started) cover (reference_result_valid && reference_result.push
                        && reference_result.request.kind == MOVER_EVICT);

endmodule
