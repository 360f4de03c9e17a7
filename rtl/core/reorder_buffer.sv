module reorder_buffer
  import kk_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [ENGINES:0] verdict_valid,
  input  verdict_t verdict [ENGINES+1],
  output logic [ENGINES:0] verdict_ready,

  output logic release_valid,
  output verdict_t release_verdict,
  input  logic release_ready,
  output logic [15:0] slots_released
);

  localparam int WRITERS = ENGINES + 1;
  localparam int SLOT_BITS = $clog2(ROB_SLOTS);

  logic sweeping;

  // round-robin grant
  logic [WRITERS-1:0] grant, after_last, masked;

  assign masked = verdict_valid & after_last;
  assign grant = (reset || sweeping) ? '0 :
    (masked != '0) ? masked & (~masked + 1'b1) : verdict_valid & (~verdict_valid + 1'b1);
  assign verdict_ready = grant;

  // a writer is granted whenever any is valid, so the grant chain is kept off
  // the pointer enable and the write valid
  logic any_grant;

  assign any_grant = !sweeping && verdict_valid != '0;

  always_ff @(posedge clk)
    if (reset) after_last <= '1;
    else if (any_grant) after_last <= ~(grant | (grant - 1'b1));

  // Every writer's verdict is registered in every cycle and its grant beside it.
  // The grant would otherwise reach the synchronous reset of all 131 bits of its
  // writer's register, and it is the end of the engines' verdict logic.
  verdict_t [WRITERS-1:0] offered_verdict;
  logic [WRITERS-1:0] granted;
  verdict_t write_verdict;
  logic write_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITERS; i++) offered_verdict[i] <= verdict[i];
    granted <= grant;
  end

  always_comb begin
    write_verdict = '0;
    for (int i = 0; i < WRITERS; i++)
      if (granted[i]) write_verdict |= offered_verdict[i];
  end

  always_ff @(posedge clk)
    if (reset) write_valid <= 1'b0;
    else write_valid <= any_grant;

  // slot memory
  // Completion is kept in the slots themselves. A slot holds the verdict due
  // for release when its lap bit (bit 10 of the sequence number) equals that of
  // the release head. After reset every slot is written with the lap bit set,
  // so that no slot looks complete in the first lap.
  // a read that meets a write is discarded below, so synthesis need not
  // emulate read-first behaviour
  (* no_rw_check *)
  logic [$bits(verdict_t)-1:0] slots [ROB_SLOTS];
  logic [SLOT_BITS-1:0] sweep_slot;
  verdict_t slot_write;
  logic [SLOT_BITS-1:0] write_slot;
  logic write_enable;

  always_comb begin
    slot_write = write_verdict;
    if (sweeping) slot_write.sequence_number = 16'({1'b1, sweep_slot});
  end

  assign write_slot = slot_write.sequence_number[SLOT_BITS-1:0];
  assign write_enable = write_valid || sweeping;

  always_ff @(posedge clk)
    if (write_enable) slots[write_slot] <= slot_write;

  always_ff @(posedge clk)
    if (reset) begin
      sweeping <= 1'b1;
      sweep_slot <= '0;
    end else if (sweeping) begin
      sweeping <= sweep_slot != SLOT_BITS'(ROB_SLOTS - 1);
      sweep_slot <= sweep_slot + 1'b1;
    end

  // in-order release
  // The head slot is read every cycle. A read that meets a write to the same
  // slot returns undefined data from the block RAM, so it is ignored and the
  // slot is read again in the next cycle.
  logic [15:0] head;
  verdict_t slot_read;
  logic read_good, head_complete, take_head;
  logic out_valid, pop;
  verdict_t out_verdict;

  always_ff @(posedge clk)
    slot_read <= slots[head[SLOT_BITS-1:0]];

  assign head_complete = read_good && slot_read.sequence_number[SLOT_BITS] == head[SLOT_BITS];
  assign take_head = head_complete && !out_valid;
  assign pop = out_valid && release_ready && !reset;

  always_ff @(posedge clk)
    if (reset || sweeping) begin
      head <= '0;
      read_good <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_good <= !take_head && !(write_enable && write_slot == head[SLOT_BITS-1:0]);
      if (take_head) head <= head + 1'b1;
      if (take_head) out_valid <= 1'b1;
      else if (pop) out_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (take_head) out_verdict <= slot_read;

  assign release_valid = out_valid && !reset;
  assign release_verdict = out_verdict;

  always_ff @(posedge clk)
    if (reset) slots_released <= '0;
    else if (pop) slots_released <= slots_released + 1'b1;

`ifndef SYNTHESIS
  logic [ROB_SLOTS-1:0] pending;
  logic [15:0] write_distance;

  assign write_distance = write_verdict.sequence_number - head;

  always_ff @(posedge clk)
    if (reset) pending <= '0;
    else begin
      if (take_head) pending[head[SLOT_BITS-1:0]] <= 1'b0;
      if (write_valid) pending[write_slot] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!reset && write_valid)
      assert (!sweeping && write_distance < 16'(ROB_SLOTS) && !pending[write_slot])
      else $error("reorder slot %0d written twice before release (sequence %0d, head %0d)",
                  write_slot, write_verdict.sequence_number, head);

  always_ff @(posedge clk)
    if (!reset && take_head)
      assert (slot_read.sequence_number == head)
      else $error("reorder slot %0d holds sequence %0d at head %0d",
                  head[SLOT_BITS-1:0], slot_read.sequence_number, head);
`endif

endmodule
