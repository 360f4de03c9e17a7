module reorder_equiv
  import kk_pkg::*;
(
  input logic clk,
  input logic reset_request,
  input logic [ENGINES:0] verdict_valid,
  input verdict_t [ENGINES:0] verdict_bits,
  input logic release_ready
);

  // reset in the first cycle, then whenever asked
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) started <= 1'b1;
  assign reset = !started || reset_request;

  verdict_t verdict [ENGINES+1];

  always_comb
    for (int i = 0; i <= ENGINES; i++) verdict[i] = verdict_bits[i];

  logic [ENGINES:0] verdict_ready, reference_verdict_ready;
  logic release_valid, reference_release_valid;
  verdict_t release_verdict, reference_release_verdict;
  logic [15:0] slots_released, reference_slots_released;

  reorder_buffer updated (
    .clk, .reset, .verdict_valid, .verdict, .verdict_ready,
    .release_valid, .release_verdict, .release_ready, .slots_released
  );

  reorder_buffer_reference reference (
    .clk, .reset, .verdict_valid, .verdict,
    .verdict_ready(reference_verdict_ready),
    .release_valid(reference_release_valid),
    .release_verdict(reference_release_verdict),
    .release_ready,
    .slots_released(reference_slots_released)
  );

  always_comb
    if (started) begin
      assert (verdict_ready == reference_verdict_ready);
      assert (release_valid == reference_release_valid);
      if (release_valid) assert (release_verdict == reference_release_verdict);
      assert (slots_released == reference_slots_released);
    end

  // Both versions hold the same slots, pointers and output register, and each
  // writer's cleared register of release 1.1 is the gated pair of the new one.
  // These make the equality inductive.
  localparam int SLOT_BITS = $clog2(ROB_SLOTS);
  logic swept_once = 1'b0;

  always_ff @(posedge clk)
    if (started && !reference.sweeping) swept_once <= 1'b1;

  always_comb
    if (started) begin
      assert (updated.sweeping == reference.sweeping);
      if (reference.sweeping) assert (updated.sweep_slot == reference.sweep_slot);
      assert (updated.after_last == reference.after_last);
      assert (updated.write_valid == reference.write_valid);
      assert (reference.write_valid == (updated.granted != '0));
      for (int i = 0; i <= ENGINES; i++)
        assert (reference.granted_verdict[i] == (updated.granted[i] ? updated.offered_verdict[i] : '0));
      assert (updated.head == reference.head && updated.read_good == reference.read_good);
      assert (updated.out_valid == reference.out_valid);
      if (reference.out_valid) assert (updated.out_verdict == reference.out_verdict);
      if (reference.read_good) assert (updated.slot_read == reference.slot_read);
      for (int s = 0; s < ROB_SLOTS; s++)
        if (swept_once || reference.sweeping && SLOT_BITS'(s) < reference.sweep_slot)
          assert (updated.slots[s] == reference.slots[s]);
    end

  // depth of a verdict released after the sweep
  always_comb
    if (started) cover (reference_release_valid && release_ready);

endmodule
