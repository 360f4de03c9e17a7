module link_fifo #(
  parameter int WIDTH = 58,
  parameter int DEPTH_LOG2 = 9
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

  localparam int BANKS = (WIDTH + 17) / 18;

  logic [DEPTH_LOG2:0] write_pointer, written_pointer, read_pointer, read_ahead;
  logic [BANKS*18-1:0] write_staged, staged;
  logic [DEPTH_LOG2-1:0] write_address;
  logic write_pending, available;
  logic fetched_valid, staged_valid, fetch, stage, advance;
  logic fetch_room, stage_room;

  if (DEPTH_LOG2 > 10) begin : depth_check
    $error("link_fifo: DEPTH_LOG2 %0d is beyond the 1,024 entries of the block RAM", DEPTH_LOG2);
  end

  assign full = (write_pointer ^ read_pointer) == {1'b1, {DEPTH_LOG2{1'b0}}};

  // The RAM reads in two steps: fetch takes the entry into the array's latch,
  // and stage moves it into the RAM's output register, whose clock-to-out is
  // short. A write reaches the RAM a cycle after it is accepted, and only
  // written entries are fetched, so the RAM never reads and writes one address
  // in the same cycle.
  assign advance = !valid || read_enable;

  // Fetch and stage drive the enables of all four RAMs. Each takes the room
  // behind it from a register of its own, because synthesis would otherwise
  // build fetch from stage and stage from advance, and that chain from
  // read_enable was the longest receive path out of context.
  assign stage = stage_room || read_enable;
  assign fetch = available && (fetch_room || read_enable);

  // available holds written_pointer != read_pointer. Its next value is one of
  // two compares of registers, chosen by fetch, so that read_enable does not
  // pass through the pointer increment and the compare. The read pointer never
  // passes the written one, so a pending write always leaves an entry.
  logic available_next;

  assign available_next = write_pending || (fetch ? written_pointer != read_ahead : written_pointer != read_pointer);

  // The room flags are chosen by read_enable between two values computed from
  // registers alone, so the take reaches them through one LUT.
  logic fetch_room_taken, stage_room_taken, fetch_room_held, stage_room_held;
  logic fetched_held, staged_held, valid_held;

  assign fetch_room_taken = !(available && fetched_valid && staged_valid);
  assign stage_room_taken = !(fetched_valid && staged_valid);

  assign fetched_held = (available && fetch_room) || (fetched_valid && !stage_room);
  assign staged_held = stage_room ? fetched_valid : staged_valid;
  assign valid_held = valid || staged_valid;
  assign fetch_room_held = !(fetched_held && staged_held && valid_held);
  assign stage_room_held = !(staged_held && valid_held);

  always_ff @(posedge clk) begin
    write_staged <= (BANKS*18)'(write_data);
    write_address <= write_pointer[DEPTH_LOG2-1:0];
  end

  // The RAMs are instantiated because yosys maps an inferred memory only
  // without the output register. Both ports are 18 bits wide, the form yosys
  // gives its own block RAMs, so the bit order does not depend on how a tool
  // splits a 36-bit word. At 18 bits AD[13:4] is the word address and AD[1:0]
  // are the byte enables.
  logic [13:0] write_select, read_select;

  assign write_select = {10'(write_address), 2'b00, 2'b11};
  assign read_select = {10'(read_pointer[DEPTH_LOG2-1:0]), 4'b0000};

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    logic [17:0] written, stored;

    assign written = write_staged[18*bank +: 18];
    assign staged[18*bank +: 18] = stored;

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) memory (
      .CLKA(clk), .CEA(write_pending), .WEA(1'b1), .OCEA(1'b0), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_select[13]), .ADA12(write_select[12]), .ADA11(write_select[11]), .ADA10(write_select[10]), .ADA9(write_select[9]),
      .ADA8(write_select[8]), .ADA7(write_select[7]), .ADA6(write_select[6]), .ADA5(write_select[5]), .ADA4(write_select[4]),
      .ADA3(write_select[3]), .ADA2(write_select[2]), .ADA1(write_select[1]), .ADA0(write_select[0]),
      .DIA17(written[17]), .DIA16(written[16]), .DIA15(written[15]), .DIA14(written[14]), .DIA13(written[13]), .DIA12(written[12]),
      .DIA11(written[11]), .DIA10(written[10]), .DIA9(written[9]), .DIA8(written[8]), .DIA7(written[7]), .DIA6(written[6]),
      .DIA5(written[5]), .DIA4(written[4]), .DIA3(written[3]), .DIA2(written[2]), .DIA1(written[1]), .DIA0(written[0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
      .CLKB(clk), .CEB(fetch), .OCEB(stage), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_select[13]), .ADB12(read_select[12]), .ADB11(read_select[11]), .ADB10(read_select[10]), .ADB9(read_select[9]),
      .ADB8(read_select[8]), .ADB7(read_select[7]), .ADB6(read_select[6]), .ADB5(read_select[5]), .ADB4(read_select[4]),
      .ADB3(read_select[3]), .ADB2(read_select[2]), .ADB1(read_select[1]), .ADB0(read_select[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
      .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(stored[17]), .DOB16(stored[16]), .DOB15(stored[15]), .DOB14(stored[14]), .DOB13(stored[13]), .DOB12(stored[12]),
      .DOB11(stored[11]), .DOB10(stored[10]), .DOB9(stored[9]), .DOB8(stored[8]), .DOB7(stored[7]), .DOB6(stored[6]),
      .DOB5(stored[5]), .DOB4(stored[4]), .DOB3(stored[3]), .DOB2(stored[2]), .DOB1(stored[1]), .DOB0(stored[0])
    );
  end

  always_ff @(posedge clk)
    if (advance) read_data <= staged[WIDTH-1:0];

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      written_pointer <= '0;
      write_pending <= 1'b0;
      read_pointer <= '0;
      read_ahead <= (DEPTH_LOG2+1)'(1);
      available <= 1'b0;
      fetched_valid <= 1'b0;
      staged_valid <= 1'b0;
      valid <= 1'b0;
      fetch_room <= 1'b1;
      stage_room <= 1'b1;
    end else begin
      write_pending <= write_enable && !full;
      if (write_enable && !full) write_pointer <= write_pointer + 1'b1;
      if (write_pending) written_pointer <= written_pointer + 1'b1;
      if (fetch) begin
        read_pointer <= read_ahead;
        read_ahead <= read_ahead + 1'b1;
      end
      available <= available_next;
      if (fetch) fetched_valid <= 1'b1;
      else if (stage) fetched_valid <= 1'b0;
      if (stage) staged_valid <= fetched_valid;
      if (advance) valid <= staged_valid;
      fetch_room <= read_enable ? fetch_room_taken : fetch_room_held;
      stage_room <= read_enable ? stage_room_taken : stage_room_held;
    end

`ifndef SYNTHESIS
  // checked from the first reset on
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) if (reset) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && !reset) begin
      assert (available == (written_pointer != read_pointer))
      else $error("link_fifo: available does not follow the pointers");
      assert (read_ahead == read_pointer + 1'b1)
      else $error("link_fifo: read_ahead does not follow read_pointer");
      assert (!(fetch && write_pending && read_pointer[DEPTH_LOG2-1:0] == write_address))
      else $error("link_fifo: one address fetched and written in the same cycle");
    end
`endif

endmodule
