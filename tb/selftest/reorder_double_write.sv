module reorder_double_write;
  import kk_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [ENGINES:0] verdict_valid = '0;
  verdict_t verdict [ENGINES+1];
  logic [ENGINES:0] verdict_ready;
  logic release_valid;
  verdict_t release_verdict;
  logic [15:0] slots_released;
  logic [15:0] second;
  int failures = 0;

  reorder_buffer dut (
    .clk, .reset, .verdict_valid, .verdict, .verdict_ready,
    .release_valid, .release_verdict, .release_ready(1'b0), .slots_released
  );

  always #5 clk = !clk;

  // Icarus takes no member select of an unpacked array element
  task automatic write_verdict(input logic [15:0] sequence_number);
    verdict_t entry;
    entry = '0;
    entry.sequence_number = sequence_number;
    @(negedge clk);
    verdict[0] = entry;
    verdict_valid[0] = 1'b1;
    @(negedge clk);
    if (!verdict_ready[0]) begin
      $display("reorder_double_write: FAIL sequence %0d not taken", sequence_number);
      failures++;
    end
    verdict_valid[0] = 1'b0;
  endtask

  // +twice writes one sequence number twice, which the reorder buffer's own
  // assertion reports; the testbench passes either way
  initial begin
    for (int i = 0; i <= ENGINES; i++) verdict[i] = '0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (ROB_SLOTS + 8) @(posedge clk);

    second = $test$plusargs("twice") ? 16'd5 : 16'd6;
    write_verdict(16'd5);
    write_verdict(second);
    repeat (8) @(posedge clk);

    $display("reorder_double_write: sequence numbers 5 and %0d written", second);
    $display("%0d passed, %0d failed", failures == 0, failures != 0);
    $finish;
  end
endmodule
