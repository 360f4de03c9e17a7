module link_fifo #(
  parameter int WIDTH = 58,
  parameter int DEPTH_LOG2 = 10
) (
  input  logic clk,
  input  logic reset,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic full,
  input  logic read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic valid
);

  // no entry is ever read in the cycle it is written, so no collision logic is needed
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2:0] write_pointer, written_pointer, read_pointer;
  logic [WIDTH-1:0] fetched, staged, write_staged;
  logic [DEPTH_LOG2-1:0] write_address;
  logic write_pending;
  logic fetched_valid, staged_valid, fetch, stage, advance;

  assign full = (write_pointer ^ read_pointer) == {1'b1, {DEPTH_LOG2{1'b0}}};

  // Both block RAM ports are driven from registers. The RAM output has no
  // register of its own and a slow clock-to-out, so it feeds a plain stage with
  // no other input, which can sit beside the RAM, before the output register. A
  // write reaches the RAM a cycle after it is accepted, and only written entries
  // are fetched, so the RAM never reads and writes one address in the same cycle.
  // Fetch is written out without stage and advance, so that synthesis does not
  // chain the three.
  assign advance = !valid || read_enable;
  assign stage = !staged_valid || advance;
  assign fetch = written_pointer != read_pointer && (!fetched_valid || !staged_valid || !valid || read_enable);

  always_ff @(posedge clk) begin
    write_staged <= write_data;
    write_address <= write_pointer[DEPTH_LOG2-1:0];
  end

  always_ff @(posedge clk)
    if (write_pending) memory[write_address] <= write_staged;

  always_ff @(posedge clk)
    if (fetch) fetched <= memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk)
    if (stage) staged <= fetched;

  always_ff @(posedge clk)
    if (advance) read_data <= staged;

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      written_pointer <= '0;
      write_pending <= 1'b0;
      read_pointer <= '0;
      fetched_valid <= 1'b0;
      staged_valid <= 1'b0;
      valid <= 1'b0;
    end else begin
      write_pending <= write_enable && !full;
      if (write_enable && !full) write_pointer <= write_pointer + 1'b1;
      if (write_pending) written_pointer <= written_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (fetch) fetched_valid <= 1'b1;
      else if (stage) fetched_valid <= 1'b0;
      if (stage) staged_valid <= fetched_valid;
      if (advance) valid <= staged_valid;
    end

endmodule
