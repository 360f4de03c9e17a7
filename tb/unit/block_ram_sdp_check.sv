module block_ram_sdp_lane #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9,
  parameter bit PACKET = 1'b0
) (
  input logic clk,
  input int cycles,
  output bit done,
  output int failures
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic write_enable = 1'b0, read_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] write_address = '0, read_address = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] read_data;

  // the engine's packet buffer, on PDPW16KD, is checked the same way
  if (PACKET) begin : packet
    engine_packet_ram dut (.*);
  end else begin : wrapper
    block_ram_sdp #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) dut (.*);
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 8) $display("%t: width %0d%s: %s", $time, WIDTH, PACKET ? " packet" : "", message);
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) word = {word, $urandom};
    return word;
  endfunction

  // reference
  logic [WIDTH-1:0] reference [WORDS];
  logic [WIDTH-1:0] expected;
  logic [ADDRESS_BITS-1:0] last_read = '0;
  bit expected_valid = 1'b0;
  longint writes = 0, reads = 0, held = 0, held_over_write = 0;

  always @(posedge clk) begin
    if (read_enable) begin
      expected = reference[read_address];
      expected_valid = 1'b1;
      last_read = read_address;
      reads++;
    end else if (expected_valid) begin
      held++;
      if (write_enable && write_address == last_read) held_over_write++;
    end
    if (write_enable) begin
      reference[write_address] = write_data;
      writes++;
    end
  end

  always @(negedge clk)
    if (expected_valid && read_data !== expected)
      fail($sformatf("read %h, expected %h", read_data, expected));

  // traffic
  // Inputs change on the falling edge. The read address is moved off the
  // write address in the same cycle, because that read is undefined.
  initial begin
    int write_percent, read_percent, hold_cycles;

    // every word written once, so no read depends on the initial contents
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = ADDRESS_BITS'(address);
      write_data = random_word();
    end
    @(negedge clk);
    write_enable = 1'b0;

    while (reads + held < cycles) begin
      write_percent = $urandom % 101;
      read_percent = 10 + $urandom % 91;
      repeat (50 + $urandom % 200) begin
        @(negedge clk);
        write_enable = ($urandom % 100) < write_percent;
        write_address = ADDRESS_BITS'($urandom);
        write_data = random_word();
        read_enable = ($urandom % 100) < read_percent;
        read_address = ADDRESS_BITS'($urandom);
        if (read_enable && write_enable && write_address == read_address) read_address++;
      end

      // read enable low for a while, with writes to the word last read
      hold_cycles = 1 + $urandom % 24;
      repeat (hold_cycles) begin
        @(negedge clk);
        read_enable = 1'b0;
        read_address = ADDRESS_BITS'($urandom);
        write_enable = ($urandom % 2) == 0;
        write_address = ($urandom % 2) == 0 ? last_read : ADDRESS_BITS'($urandom);
        write_data = random_word();
      end
    end

    @(negedge clk);
    write_enable = 1'b0;
    read_enable = 1'b0;
    @(negedge clk);
    $display("block_ram_sdp_check: width %0d%s, %0d words: %0d writes, %0d reads, %0d cycles held, %0d of them over a write to the held word",
             WIDTH, PACKET ? " packet" : "", WORDS, writes, reads, held, held_over_write);
    if (reads < cycles / 4 || held < cycles / 50 || held_over_write == 0) fail("too little traffic to judge");
    done = 1'b1;
  end

endmodule

module block_ram_sdp_check;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  int cycles = 100_000;
  int seed = 1;
  bit done [4];
  int failures [4];

  always #5 clk = !clk;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  block_ram_sdp_lane #(.WIDTH(16), .ADDRESS_BITS(10)) narrow (.clk, .cycles, .done(done[0]), .failures(failures[0]));
  block_ram_sdp_lane #(.WIDTH(64), .ADDRESS_BITS(9)) middle (.clk, .cycles, .done(done[1]), .failures(failures[1]));
  block_ram_sdp_lane #(.WIDTH(88), .ADDRESS_BITS(6)) wide (.clk, .cycles, .done(done[2]), .failures(failures[2]));
  block_ram_sdp_lane #(.WIDTH(64), .ADDRESS_BITS(9), .PACKET(1'b1)) packet (.clk, .cycles, .done(done[3]), .failures(failures[3]));

  initial begin
    wait (done[0] && done[1] && done[2] && done[3]);
    if (failures.sum() == 0) $display("block_ram_sdp_check : passed");
    else begin
      $display("block_ram_sdp_check : FAILED, %0d errors", failures.sum());
      $fatal(1);
    end
    $finish;
  end

endmodule
