module dispatch_replay
  import kk_pkg::*, dispatch_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic push,
  input  mover_request_t push_request,
  output logic room,

  output logic request_valid,
  output mover_request_t request,
  input  logic request_ready,

  input  logic response_valid,
  input  mover_response_t response,
  input  logic response_take,
  output logic response_expected,

  input  logic restarted
);

  localparam int POINTER_BITS = $clog2(REPLAY_DEPTH);

  mover_request_t entries [REPLAY_DEPTH];
  logic [POINTER_BITS:0] head, send, tail;
  logic [POINTER_BITS:0] count;
  logic pop;

  assign count = tail - head;

  // registered, and two requests can still be in the tag pipeline behind the check
  always_ff @(posedge clk) room <= count < (POINTER_BITS + 1)'(REPLAY_DEPTH - 3);

  // nothing is offered in the cycle of restarted, which moves the send pointer back
  assign request_valid = send != tail && !restarted;
  assign request = entries[send[POINTER_BITS-1:0]];

  // a response must answer the oldest request, by kind and line
  /* verilator lint_off UNUSEDSIGNAL */
  mover_request_t oldest;
  /* verilator lint_on UNUSEDSIGNAL */

  assign oldest = entries[head[POINTER_BITS-1:0]];
  assign response_expected = count != '0 && send != head
    && oldest.kind == response.kind && oldest.line == response.line;
  assign pop = response_valid && response_take && response_expected;

  always_ff @(posedge clk)
    if (push) entries[tail[POINTER_BITS-1:0]] <= push_request;

  always_ff @(posedge clk)
    if (reset) begin
      head <= '0;
      send <= '0;
      tail <= '0;
    end else begin
      if (push) tail <= tail + 1'b1;
      if (pop) head <= head + 1'b1;

      // re-issue everything without a response, oldest first
      if (restarted) send <= pop ? head + 1'b1 : head;
      else if (request_valid && request_ready) send <= send + 1'b1;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset) begin
      if (pop)
        assert (response_expected)
        else $error("mover response %0d for line %0d does not answer the oldest request", response.kind, response.line);
      if (push)
        assert (count != (POINTER_BITS + 1)'(REPLAY_DEPTH))
        else $error("replay list overflow");
    end
`endif

endmodule
