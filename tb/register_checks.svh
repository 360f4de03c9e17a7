  bit register_checks = 0;
  initial register_checks = $test$plusargs("register_checks");

  localparam logic [15:0] REGISTER_VERSION = 16'h0001;
  localparam logic [15:0] REGISTER_SCRATCH = 16'h0005;
  localparam int STAGING_WORDS = IMAGE_WORDS;
  localparam logic [15:0] STAGING_END = REGISTER_STAGING + 16'(STAGING_WORDS);
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;

  // the traffic thread owns the QSPI host until it sets this
  bit register_traffic_done = 1;

  function automatic void expect_value(input string section, input string what, input logic [31:0] value,
                                       input logic [31:0] expected, input logic [31:0] mask = ALL_ONES);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: %s reads %h, %h expected under mask %h", section, what, value, expected, mask));
    else passed++;
  endfunction

  function automatic void expect_true(input string section, input bit condition, input string text);
    if (condition) passed++;
    else fail($sformatf("%s: %s", section, text));
  endfunction

  task automatic read_expect(input string section, input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = ALL_ONES);
    logic [31:0] value;
    qspi.read_register(address, value);
    expect_value(section, $sformatf("address %h", address), value, expected, mask);
  endtask

  task automatic poll_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input real limit_us, output logic [31:0] value, output bit reached);
    realtime start;
    start = $realtime;
    reached = 0;
    forever begin
      qspi.read_register(address, value);
      if ((value & mask) === (expected & mask)) begin
        reached = 1;
        break;
      end
      if ($realtime - start > limit_us * 1000.0) break;
    end
  endtask

  // raw nibbles, for transactions that the host model does not form
  task automatic send_nibbles(input logic [7:0] command, input logic [15:0] address, input logic [31:0] words [$],
                              input int extra_nibbles, input logic [31:0] extra);
    qspi.begin_transaction(command, address);
    foreach (words[k])
      for (int i = 7; i >= 0; i--) qspi.clock_nibble(words[k][4 * i +: 4]);
    for (int i = 7; i > 7 - extra_nibbles; i--) qspi.clock_nibble(extra[4 * i +: 4]);
    qspi.end_transaction();
  endtask

  function automatic logic [31:0] staging_pattern(input int word, input int round);
    return (32'(word) * 32'h9E37_79B1) ^ (32'(round) * 32'h7F4A_7C15) ^ {16'(word), ~16'(word)};
  endfunction

  task automatic write_staging(input int round, output logic [31:0] written [STAGING_WORDS]);
    logic [31:0] words [$];
    for (int k = 0; k < STAGING_WORDS; k++) begin
      written[k] = staging_pattern(k, round);
      words.push_back(written[k]);
    end
    written[0] = 32'h0000_0000;
    written[1] = ALL_ONES;

    // event positions that pass the check at commit, whatever count is staged later
    for (int entry = 0; entry < 32; entry++)
      written[EVENT_COUNT_WORD + 1 + entry] = {written[EVENT_COUNT_WORD + 1 + entry][31:17], 17'(1000 * (entry + 1))};
    foreach (words[k]) words[k] = written[k];
    qspi.write_words(REGISTER_STAGING, words);
  endtask

  task automatic compare_staging(input string section, input string what, input logic [31:0] expected [STAGING_WORDS]);
    int wrong;
    qspi.read_words(REGISTER_STAGING, STAGING_WORDS);
    wrong = 0;
    for (int k = 0; k < STAGING_WORDS; k++)
      if (qspi.read_buffer[k] !== expected[k]) begin
        if (wrong < 4) $display("kk_tb: RULE_STAGING word %0d reads %h, %h written", k, qspi.read_buffer[k], expected[k]);
        wrong++;
      end
    expect_true(section, wrong == 0, $sformatf("%s: %0d of %0d RULE_STAGING words differ", what, wrong, STAGING_WORDS));
  endtask

  task automatic start_commit(output logic [31:0] generation);
    qspi.read_register(REGISTER_GENERATION, generation);
    qspi.write_register(REGISTER_CONTROL, 32'h1);
  endtask

  task automatic finish_commit(input string section, input logic [31:0] generation, input int count);
    logic [31:0] value;
    bit reached;
    poll_register(REGISTER_STATUS, 32'h4, 32'h0, 200.0, value, reached);
    expect_true(section, reached, "commit_busy still set 200 us after the commit was requested");
    read_expect(section, REGISTER_GENERATION, generation + 1);
    read_expect("Rule staging, RULE_STATUS (a commit taken clears bits 8 to 11 and sets event_count)",
                REGISTER_RULE_STATUS, 32'(count));
  endtask

  task automatic check_registers_at_start();
    logic [31:0] value, previous, generation, status;
    logic [31:0] staged [STAGING_WORDS];
    logic [31:0] words [$];
    logic [15:0] read_only [] = '{REGISTER_ID, REGISTER_VERSION, REGISTER_GENERATION, REGISTER_RULE_STATUS};
    logic [15:0] unmapped [] = '{16'h000C, 16'h000F, 16'h0011, 16'h0013, 16'h0015, 16'h0016, 16'h0018,
                                 16'h0019, 16'h001F, 16'h00FF, 16'h010B, 16'h010F, 16'h01FF, 16'h0280, 16'h02FF,
                                 16'h0300, 16'h0FFF, STAGING_END, 16'h1400, 16'h1800, 16'h1FFF, 16'h2000,
                                 16'h4000, 16'h8000, 16'hFFFF};
    logic [31:0] scratch_patterns [] = '{32'h0000_0000, ALL_ONES, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0123_4567};
    bit reached;

    // values after configuration
    read_expect("Register map, ID", REGISTER_ID, 32'h4B4B_4450);
    read_expect("Register map, VERSION", REGISTER_VERSION, 32'h0001_0006);
    read_expect("Register map, STATUS (undefined bits read 0)", REGISTER_STATUS, 32'h0, 32'hFFFF_FFFC);
    read_expect("Register map, INJECT_CONTROL", REGISTER_INJECT_CONTROL, 32'h0);
    read_expect("Rule staging, RULE_STATUS (0 after configuration)", REGISTER_RULE_STATUS, 32'h0);
    read_expect("Register map, SCRATCH (0 after configuration)", REGISTER_SCRATCH, 32'h0);
    read_expect("Register map (write-only reads 0)", REGISTER_CONTROL, 32'h0);
    read_expect("Register map (write-only reads 0)", REGISTER_RESET, 32'h0);
    for (logic [15:0] address = 16'h0100; address <= 16'h0108; address++)
      read_expect("Counters (cleared by configuration)", address, 32'h0);
    poll_register(REGISTER_STATUS, 32'h2, 32'h2, 3000.0, value, reached);
    expect_true("Register map, STATUS", reached, "link_up not set 3 ms after configuration");
    qspi.read_register(REGISTER_GENERATION, generation);
    expect_value("Rule generation (2 once link_up is first set)", "GENERATION", generation, 32'h2);
    read_expect("Counters, LINK_RESTARTS (bring-up not counted)", REGISTER_LINK_RESTARTS, 32'h0);

    // read-only registers
    foreach (read_only[i]) begin
      qspi.read_register(read_only[i], previous);
      qspi.write_register(read_only[i], ~previous);
      read_expect("Register map (RO ignores writes)", read_only[i], previous);
    end
    qspi.write_register(REGISTER_STATUS, ALL_ONES);
    read_expect("Register map, STATUS (RO ignores writes)", REGISTER_STATUS, 32'h0, 32'hC);
    read_expect("Register map, STATUS (RO ignores writes)", REGISTER_GENERATION, generation);

    // scratch
    foreach (scratch_patterns[i]) begin
      qspi.write_register(REGISTER_SCRATCH, scratch_patterns[i]);
      read_expect("Register map, SCRATCH (RW)", REGISTER_SCRATCH, scratch_patterns[i]);
    end

    // rule staging window
    write_staging(1, staged);
    compare_staging("Register map, RULE_STAGING (RW)", $sformatf("after a %0d-word write", STAGING_WORDS), staged);

    // bursts
    qspi.read_words(REGISTER_ID, 2);
    expect_value("Register port (address increments)", "burst word 0 (ID)", qspi.read_buffer[0], 32'h4B4B_4450);
    expect_value("Register port (address increments)", "burst word 1 (VERSION)", qspi.read_buffer[1], 32'h0001_0006);
    words = '{32'h0000_0155, 32'h0000_02AA};
    qspi.write_words(REGISTER_INJECT_FIRST, words);
    read_expect("Register port (address increments)", REGISTER_INJECT_FIRST, 32'h155, 32'h3FF);
    read_expect("Register port (address increments)", REGISTER_INJECT_SECOND, 32'h2AA, 32'h3FF);
    words = '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888};
    qspi.write_words(STAGING_END - 16'd2, words);
    qspi.read_words(STAGING_END - 16'd2, 4);
    expect_value("Register map, RULE_STAGING", "second-last word after a burst over the end", qspi.read_buffer[0], words[0]);
    expect_value("Register map, RULE_STAGING", "last word after a burst over the end", qspi.read_buffer[1], words[1]);
    expect_value("Register map (unmapped reads 0)", "the first word past RULE_STAGING in a burst", qspi.read_buffer[2], 32'h0);
    expect_value("Register map (unmapped reads 0)", "the second word past RULE_STAGING in a burst", qspi.read_buffer[3], 32'h0);
    staged[STAGING_WORDS - 2] = words[0];
    staged[STAGING_WORDS - 1] = words[1];

    // a legal event count, which the first commit below must clear
    qspi.write_register(REGISTER_STAGING + 16'(EVENT_COUNT_WORD), 32'd5);
    staged[EVENT_COUNT_WORD] = 32'd5;

    // partial words and unknown commands
    words = {};
    qspi.write_register(REGISTER_SCRATCH, 32'h600D_F00D);
    send_nibbles(8'h02, REGISTER_SCRATCH, words, 7, 32'hBAD0_BAD0);
    read_expect("Register port (partial word discarded)", REGISTER_SCRATCH, 32'h600D_F00D);
    words = '{32'h0000_00AB};
    send_nibbles(8'h02, REGISTER_INJECT_FIRST, words, 4, 32'h0000_0000);
    read_expect("Register port (address increments)", REGISTER_INJECT_FIRST, 32'h0AB, 32'h3FF);
    read_expect("Register port (partial word discarded)", REGISTER_INJECT_SECOND, 32'h2AA, 32'h3FF);
    words = '{32'h0200_0500, 32'hBAD0_BAD0};
    send_nibbles(8'h03, REGISTER_SCRATCH, words, 0, 0);
    send_nibbles(8'hEB, REGISTER_SCRATCH, words, 0, 0);
    send_nibbles(8'h00, REGISTER_SCRATCH, words, 0, 0);
    read_expect("Register port (unknown command ignored)", REGISTER_SCRATCH, 32'h600D_F00D);
    read_expect("Register port (unknown command ignored)", REGISTER_ID, 32'h4B4B_4450);

    // unmapped addresses, with bits 4:0 clear so that an alias of CONTROL or RESET does no harm
    qspi.write_register(REGISTER_INJECT_FIRST, 32'h0);
    qspi.write_register(REGISTER_INJECT_SECOND, 32'h0);
    foreach (unmapped[i]) qspi.write_register(unmapped[i], 32'hA5A5_5AA0 ^ {unmapped[i], 16'h0});
    foreach (unmapped[i]) read_expect("Register map (unmapped reads 0)", unmapped[i], 32'h0);
    foreach (unmapped[i]) begin
      qspi.write_register(unmapped[i], 32'hFFFF_FFE0);
      read_expect("Register map (unmapped reads 0)", unmapped[i], 32'h0);
    end
    read_expect("Register map (unmapped writes ignored)", REGISTER_SCRATCH, 32'h600D_F00D);
    read_expect("Register map (unmapped writes ignored)", REGISTER_INJECT_CONTROL, 32'h0, 32'hF);
    read_expect("Register map (unmapped writes ignored)", REGISTER_INJECT_FIRST, 32'h0);
    read_expect("Register map (unmapped writes ignored)", REGISTER_INJECT_SECOND, 32'h0);
    read_expect("Register map (unmapped writes ignored)", REGISTER_GENERATION, generation);
    compare_staging("Register map (unmapped writes ignored)", "after writes to unmapped addresses", staged);
    read_expect("Flash master (unmapped reads 0)", 16'h0204, 32'h0);
    read_expect("Flash master (unmapped reads 0)", 16'h023F, 32'h0);

    // a commit needs the core out of reset
    poll_register(REGISTER_STATUS, 32'h1, 32'h1, 3000.0, status, reached);
    expect_true("Register map, STATUS", reached, "store_ready not set 3 ms after configuration");
    if (!reached) return;
    #1000;
    read_expect("Counters, MOVER_RESTARTS (1 once store_ready is set)", REGISTER_MOVER_RESTARTS, 32'h1);

    // a staging write inside a commit is dropped and flagged
    start_commit(generation);
    qspi.write_register(REGISTER_STAGING + 16'd5, ~staged[5]);
    qspi.read_register(REGISTER_STATUS, status);
    expect_true("Where requests meet (register write during a rule commit)", status[2] === 1'b1,
                $sformatf("commit_busy was clear right after the staging write (STATUS %h), so the write could not be placed inside the commit", status));
    expect_value("Where requests meet (register write during a rule commit)", "staging_write_dropped", status, 32'h8, 32'h8);
    finish_commit("Rule generation (advanced by a commit)", generation, 5);
    read_expect("Where requests meet (register write during a rule commit)", REGISTER_STAGING + 16'd5, staged[5]);
    read_expect("Rule staging (event count cleared when a commit completes)", REGISTER_STAGING + 16'(EVENT_COUNT_WORD), 32'h0);
    staged[EVENT_COUNT_WORD] = 32'h0;
    read_expect("Register map, STATUS (staging_write_dropped is sticky)", REGISTER_STATUS, 32'h8, 32'hC);

    // clearing the flag starts no commit
    qspi.read_register(REGISTER_GENERATION, generation);
    qspi.write_register(REGISTER_CONTROL, 32'h2);
    read_expect("Register map, CONTROL (bit 1 clears staging_write_dropped)", REGISTER_STATUS, 32'h0, 32'hC);
    read_expect("Register map, CONTROL (bit 1 starts no commit)", REGISTER_GENERATION, generation);
    qspi.write_register(REGISTER_CONTROL, 32'h0);
    read_expect("Register map, CONTROL", REGISTER_STATUS, 32'h0, 32'hC);
    read_expect("Register map, CONTROL", REGISTER_GENERATION, generation);

    // a second commit request is ignored
    start_commit(generation);
    qspi.write_register(REGISTER_CONTROL, 32'h1);
    qspi.read_register(REGISTER_STATUS, status);
    expect_true("Where requests meet (register write during a rule commit)", status[2] === 1'b1,
                $sformatf("commit_busy was clear after the second request (STATUS %h), so it could not be placed inside the commit", status));
    finish_commit("Where requests meet (second commit request ignored)", generation, 0);

    // other registers go on as usual
    start_commit(generation);
    qspi.write_register(REGISTER_SCRATCH, 32'h0C0F_FEE0);
    qspi.read_register(REGISTER_SCRATCH, value);
    qspi.write_register(REGISTER_STAGING + 16'd600, ~staged[600]);
    qspi.read_register(REGISTER_STATUS, status);
    expect_true("Where requests meet (register write during a rule commit)", status[2] === 1'b1,
                $sformatf("commit_busy was clear after the SCRATCH access (STATUS %h), so it could not be placed inside the commit", status));
    expect_value("Where requests meet (other registers as usual during a commit)", "SCRATCH", value, 32'h0C0F_FEE0);
    finish_commit("Rule generation (advanced by a commit)", generation, 0);
    compare_staging("Register map, RULE_STAGING", "after the commits", staged);

    // a count above 32 is refused, and the staged image is kept for the host to correct
    qspi.write_register(REGISTER_STAGING + 16'(EVENT_COUNT_WORD), 32'd33);
    staged[EVENT_COUNT_WORD] = 32'd33;
    qspi.write_register(REGISTER_CONTROL, 32'h1);
    poll_register(REGISTER_STATUS, 32'h4, 32'h0, 200.0, value, reached);
    expect_true("Rule staging (refused commit)", reached, "commit_busy still set 200 us after the refused request");
    read_expect("Rule staging (refused commit leaves GENERATION)", REGISTER_GENERATION, generation + 1);
    read_expect("Rule staging, RULE_STATUS (refused, count_above_32)", REGISTER_RULE_STATUS, 32'h300);
    qspi.write_register(REGISTER_RULE_STATUS, 32'hFFFF_F0FF);
    read_expect("Register map, RULE_STATUS (RO ignores writes)", REGISTER_RULE_STATUS, 32'h300);
    compare_staging("Rule staging (refused commit keeps every word)", "after a refused commit", staged);

    // reg reset with the flag set
    read_expect("Register map, STATUS (staging_write_dropped is sticky)", REGISTER_STATUS, 32'h8, 32'hC);
    words = '{32'h10};
    send_nibbles(8'h02, REGISTER_RESET, words, 0, 0);
    #700;
    read_expect("Register map (a reg reset clears staging_write_dropped)", REGISTER_STATUS, 32'h0, 32'hC);
    read_expect("Register map (a reg reset clears SCRATCH)", REGISTER_SCRATCH, 32'h0);
    read_expect("Register map (a reg reset keeps GENERATION)", REGISTER_GENERATION, generation + 1);
    read_expect("Register map (a reg reset keeps RULE_STATUS)", REGISTER_RULE_STATUS, 32'h300);
    compare_staging("Register map (a reg reset keeps RULE_STAGING)", "after a reg reset", staged);

    // a reg reset early in a commit still lets the commit clear the event count
    qspi.write_register(REGISTER_STAGING + 16'(EVENT_COUNT_WORD), 32'd3);
    start_commit(generation);
    words = '{32'h10};
    send_nibbles(8'h02, REGISTER_RESET, words, 0, 0);
    #700;
    qspi.read_register(REGISTER_STATUS, status);
    expect_true("Rule staging (event count cleared after a reg reset early in a commit)", status[2] === 1'b1,
                $sformatf("commit_busy was clear after the reg reset (STATUS %h), so the reset could not be placed inside the commit", status));
    finish_commit("Rule generation (advanced by a commit across a reg reset)", generation, 3);
    read_expect("Rule staging (event count cleared after a reg reset early in a commit)",
                REGISTER_STAGING + 16'(EVENT_COUNT_WORD), 32'h0);
    staged[EVENT_COUNT_WORD] = 32'h0;
    compare_staging("Register map (a reg reset inside a commit keeps RULE_STAGING)", "after a commit across a reg reset",
                    staged);
  endtask

  task automatic check_link_registers(input string section);
    logic [31:0] status, skew, again;
    logic [3:0] expected;
    qspi.read_register(REGISTER_LINK_STATUS, status);
    qspi.read_register(REGISTER_LINK_SKEW, skew);
    expect_value({section, ", trained and measured, undefined bits 0"}, "LINK_STATUS", status, 32'h0000_0003);
    for (int lane = 0; lane < 8; lane++) begin
      expected = 4'(lane_skew[lane] - lane_skew[8]);
      expect_value({section, ", LINK_SKEW"}, $sformatf("lane %0d", lane), skew, 32'(expected) << (4 * lane),
                   32'hF << (4 * lane));
    end
    qspi.read_register(REGISTER_LINK_STATUS, again);
    expect_value({section, " (held once trained)"}, "LINK_STATUS", again, status);
    qspi.read_register(REGISTER_LINK_SKEW, again);
    expect_value({section, " (held once trained)"}, "LINK_SKEW", again, skew);
  endtask

  task automatic check_registers_linked();
    logic [31:0] value, previous, generation, status, skew, restarts, refreshes;
    logic [31:0] counters [11];
    logic [31:0] words [$];
    bit reached;

    // status with the link up
    read_expect("Register map, STATUS (link up)", REGISTER_STATUS, 32'h3, 32'hF);
    qspi.read_register(REGISTER_GENERATION, generation);

    // link status and skew
    check_link_registers("Link status");
    qspi.read_register(REGISTER_LINK_STATUS, status);
    qspi.read_register(REGISTER_LINK_SKEW, skew);
    qspi.write_register(REGISTER_LINK_STATUS, ~status);
    qspi.write_register(REGISTER_LINK_SKEW, ~skew);
    read_expect("Register map, LINK_STATUS (RO ignores writes)", REGISTER_LINK_STATUS, status);
    read_expect("Register map, LINK_SKEW (RO ignores writes)", REGISTER_LINK_SKEW, skew);

    // counters before traffic
    for (int i = 0; i < 11; i++) qspi.read_register(REGISTER_FRAMES_RECEIVED + 16'(i), counters[i]);
    for (int i = 0; i < 9; i++)
      expect_value("Counters (no traffic yet)", $sformatf("counter %h", REGISTER_FRAMES_RECEIVED + 16'(i)), counters[i], 32'h0);
    expect_true("Counters, SDRAM_REFRESHES", counters[9] != 0, "SDRAM_REFRESHES is 0 with the link up");
    expect_value("Counters, MOVER_RESTARTS (1 once store_ready is set)", "MOVER_RESTARTS", counters[10], 32'h1);
    #20000;
    qspi.read_register(REGISTER_SDRAM_REFRESHES, refreshes);
    expect_true("Counters, SDRAM_REFRESHES", refreshes > counters[9],
                $sformatf("SDRAM_REFRESHES held at %0d for 20 us", refreshes));
    for (int i = 0; i < 11; i++) begin
      qspi.read_register(REGISTER_FRAMES_RECEIVED + 16'(i), previous);
      qspi.write_register(REGISTER_FRAMES_RECEIVED + 16'(i), ~previous);
      qspi.read_register(REGISTER_FRAMES_RECEIVED + 16'(i), value);
      expect_true("Register map, counters (RO ignores writes)", value - previous < 4,
                  $sformatf("counter %h went from %h to %h on a write of %h", REGISTER_FRAMES_RECEIVED + 16'(i),
                            previous, value, ~previous));
    end

    // flash master registers
    poll_register(REGISTER_FLASH_STATUS, 32'h1, 32'h0, 500.0, value, reached);
    expect_true("Register map, flash master", reached, "FLASH_STATUS busy still set with the link up");
    qspi.write_register(REGISTER_FLASH_ADDRESS, 32'h00AB_CDEF);
    read_expect("Register map, FLASH_ADDRESS (RW)", REGISTER_FLASH_ADDRESS, 32'h00AB_CDEF, 32'h00FF_FFFF);
    qspi.write_register(REGISTER_FLASH_ADDRESS, 32'h0054_3210);
    read_expect("Register map, FLASH_ADDRESS (RW)", REGISTER_FLASH_ADDRESS, 32'h0054_3210, 32'h00FF_FFFF);
    qspi.write_register(REGISTER_FLASH_LENGTH, 32'h0000_0155);
    read_expect("Register map, FLASH_LENGTH (RW)", REGISTER_FLASH_LENGTH, 32'h155, 32'h1FF);
    qspi.write_register(REGISTER_FLASH_LENGTH, 32'h0000_00AA);
    read_expect("Register map, FLASH_LENGTH (RW)", REGISTER_FLASH_LENGTH, 32'h0AA, 32'h1FF);
    words = {};
    for (int k = 0; k < 64; k++) words.push_back(staging_pattern(k, 7));
    qspi.write_words(REGISTER_FLASH_DATA, words);
    qspi.read_words(REGISTER_FLASH_DATA, 64);
    begin
      int wrong = 0;
      foreach (words[k]) if (qspi.read_buffer[k] !== words[k]) wrong++;
      expect_true("Register map, FLASH_DATA (RW)", wrong == 0, $sformatf("%0d of 64 FLASH_DATA words differ", wrong));
    end
    qspi.read_register(REGISTER_FLASH_STATUS, previous);
    qspi.write_register(REGISTER_FLASH_STATUS, 32'h1);
    read_expect("Register map, FLASH_STATUS (RO)", REGISTER_FLASH_STATUS, previous, 32'h1);
    qspi.write_register(REGISTER_FLASH_COMMAND, 32'h0);
    poll_register(REGISTER_FLASH_STATUS, 32'h1, 32'h0, 50.0, value, reached);
    expect_value("Flash master (a bad code sets command_error)", "FLASH_STATUS", value, 32'h4, 32'h5);
    qspi.write_register(REGISTER_FLASH_STATUS, 32'h4);
    read_expect("Flash master (W1C clears command_error)", REGISTER_FLASH_STATUS, 32'h0, 32'hE);
    read_expect("Register map (write-only reads 0)", REGISTER_FLASH_COMMAND, 32'h0);

    // injection registers, with no traffic so that nothing applies
    qspi.write_register(REGISTER_INJECT_FIRST, ALL_ONES);
    read_expect("Register map, INJECT_FIRST (RW, undefined bits read 0)", REGISTER_INJECT_FIRST, 32'h3FF);
    qspi.write_register(REGISTER_INJECT_SECOND, ALL_ONES);
    read_expect("Register map, INJECT_SECOND (RW, undefined bits read 0)", REGISTER_INJECT_SECOND, 32'h3FF);
    qspi.write_register(REGISTER_INJECT_FIRST, 32'h155);
    qspi.write_register(REGISTER_INJECT_SECOND, 32'h2AA);
    read_expect("Register map, INJECT_FIRST (RW)", REGISTER_INJECT_FIRST, 32'h155, 32'h3FF);
    read_expect("Register map, INJECT_SECOND (RW)", REGISTER_INJECT_SECOND, 32'h2AA, 32'h3FF);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'hA);
    read_expect("Register map, INJECT_CONTROL (RW, not armed)", REGISTER_INJECT_CONTROL, 32'hA, 32'hF);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'hB);
    read_expect("Error injection (ARM reads 1 while armed)", REGISTER_INJECT_CONTROL, 32'hB, 32'hF);
    qspi.write_register(REGISTER_INJECT_FIRST, 32'h0AB);
    qspi.write_register(REGISTER_INJECT_SECOND, 32'h1CD);
    read_expect("Error injection (positions rewritten while armed)", REGISTER_INJECT_FIRST, 32'h0AB, 32'h3FF);
    read_expect("Error injection (positions rewritten while armed)", REGISTER_INJECT_SECOND, 32'h1CD, 32'h3FF);
    read_expect("Error injection (still armed)", REGISTER_INJECT_CONTROL, 32'hB, 32'hF);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h5);
    read_expect("Error injection (setting ARM while it reads 1 is ignored)", REGISTER_INJECT_CONTROL, 32'hB, 32'hF);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h0);
    read_expect("Error injection (writing 0 to ARM cancels)", REGISTER_INJECT_CONTROL, 32'h0, 32'h1);
    read_expect("Register map, INJECT_CONTROL (RW, KIND and SECOND after a cancel)", REGISTER_INJECT_CONTROL, 32'h0, 32'hE);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h7);
    read_expect("Error injection (ARM with KIND 3 is ignored)", REGISTER_INJECT_CONTROL, 32'h0, 32'h1);
    read_expect("Error injection (ARM with KIND 3 is ignored, fields unchanged)", REGISTER_INJECT_CONTROL, 32'h0, 32'hE);
    qspi.write_register(REGISTER_INJECT_CONTROL, ALL_ONES);
    read_expect("Error injection (ARM with KIND 3 is ignored)", REGISTER_INJECT_CONTROL, 32'h0, 32'hFFFF_FFF1);

    // a cancelled fill injection must never flip a line, which the ECC counts at the end show
    qspi.write_register(REGISTER_INJECT_FIRST, 32'h005);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h5);
    read_expect("Error injection (ARM reads 1 while armed)", REGISTER_INJECT_CONTROL, 32'h5, 32'hF);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h0);
    read_expect("Error injection (writing 0 to ARM cancels)", REGISTER_INJECT_CONTROL, 32'h0, 32'h1);

    // reset of the reg domain, with the rest of its own transaction after it
    qspi.write_register(REGISTER_SCRATCH, 32'h600D_CAFE);
    qspi.write_register(REGISTER_INJECT_FIRST, 32'h155);
    qspi.write_register(REGISTER_INJECT_SECOND, 32'h2AA);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h9);
    read_expect("Error injection (ARM reads 1 while armed)", REGISTER_INJECT_CONTROL, 32'h9, 32'hF);
    qspi.read_register(REGISTER_LINK_RESTARTS, restarts);
    words = '{32'h10, 32'h0, 32'hB, 32'h3FF};
    send_nibbles(8'h02, REGISTER_RESET, words, 0, 0);
    #700;
    read_expect("Where requests meet (first QSPI transaction after a reg reset)", REGISTER_ID, 32'h4B4B_4450);
    read_expect("Where requests meet (reg reset while an injection is armed)", REGISTER_INJECT_CONTROL, 32'h0);
    read_expect("Where requests meet (reg reset while an injection is armed)", REGISTER_INJECT_FIRST, 32'h0);
    read_expect("Where requests meet (reg reset while an injection is armed)", REGISTER_INJECT_SECOND, 32'h0);
    read_expect("Register map, GENERATION (not cleared by a reset)", REGISTER_GENERATION, generation);
    read_expect("Register map (a reg reset keeps RULE_STATUS)", REGISTER_RULE_STATUS, 32'(held_event_count));
    read_expect("Counters (cleared only by configuration)", REGISTER_LINK_RESTARTS, restarts);
    read_expect("Counters (cleared only by configuration)", REGISTER_SDRAM_REFRESHES, refreshes, 32'hFFFF_FF00);
    read_expect("Host link, Training and restart (a reg reset is no link restart)", REGISTER_STATUS, 32'h3, 32'h3);
    read_expect("Register map (a reg reset clears SCRATCH)", REGISTER_SCRATCH, 32'h0);
    read_expect("Register map (write-only reads 0)", REGISTER_RESET, 32'h0);
    read_expect("Register map (write-only reads 0)", REGISTER_CONTROL, 32'h0);
    check_link_registers("Register map (a reg reset keeps LINK_STATUS and LINK_SKEW)");
    for (int k = 0; k < STAGING_WORDS; k += 97)
      read_expect("Register map (a reg reset keeps RULE_STAGING)", REGISTER_STAGING + 16'(k), image[k]);
    poll_register(REGISTER_FLASH_STATUS, 32'h1, 32'h0, 500.0, value, reached);
    expect_true("Flash master (busy clears after the poll that follows a reg reset)", reached,
                "FLASH_STATUS busy still set 500 us after a reg reset");

    // a RESET write of 0 resets nothing
    qspi.write_register(REGISTER_RESET, 32'h0);
    read_expect("Register map, RESET (no bit set)", REGISTER_STATUS, 32'h3, 32'h3);
    read_expect("Register map, RESET (no bit set)", REGISTER_GENERATION, generation);
  endtask

  // one injection in traffic, and the loads or write-backs that must count it
  task automatic inject_in_traffic(input string what, input logic [3:0] control, input logic [9:0] first,
                                   input logic [9:0] second, input int corrected, input int flagged_verdicts);
    logic [31:0] value, corrected_before, uncorrectable_before;
    bit reached;
    string section;
    section = {"Error injection (", what, ")"};
    qspi.read_register(REGISTER_ECC_CORRECTED, corrected_before);
    qspi.read_register(REGISTER_ECC_UNCORRECTABLE, uncorrectable_before);
    qspi.write_register(REGISTER_INJECT_FIRST, 32'(first));
    qspi.write_register(REGISTER_INJECT_SECOND, 32'(second));
    corrected_verdicts_allowed += flagged_verdicts;
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'(control));
    poll_register(REGISTER_INJECT_CONTROL, 32'h1, 32'h0, 1000.0, value, reached);
    expect_true(section, reached, "ARM still set after 1 ms of traffic");
    if (!reached) begin
      qspi.write_register(REGISTER_INJECT_CONTROL, 32'h0);
      return;
    end
    expect_value({section, ", KIND and SECOND after the line"}, "INJECT_CONTROL", value, 32'(control), 32'hE);
    if (corrected > 0) begin
      poll_register(REGISTER_ECC_CORRECTED, ALL_ONES, corrected_before + 32'(corrected), 50.0, value, reached);
      expect_true({section, ", Counters"}, reached,
                  $sformatf("ECC_CORRECTED went from %0d to %0d, %0d more expected", corrected_before, value, corrected));
      injected_corrected += corrected;
    end
    #5000;
    read_expect({section, ", Counters"}, REGISTER_ECC_CORRECTED, corrected_before + 32'(corrected));
    read_expect({section, ", Counters"}, REGISTER_ECC_UNCORRECTABLE, uncorrectable_before);
  endtask

  task automatic check_registers_in_traffic();
    // positions are {word, bit}, and bits 72 and above flip nothing
    inject_in_traffic("engine store, bits 72 and 127 flip nothing", 4'b1001, {3'd2, 7'd72}, {3'd6, 7'd127}, 0, 0);
    inject_in_traffic("fill, bits 100 and 127 of one word flip nothing", 4'b1101, {3'd3, 7'd100}, {3'd3, 7'd127}, 0, 0);
    inject_in_traffic("fill, overall parity bit", 4'b0101, {3'd5, 7'd71}, 10'd0, 1, 1);
    inject_in_traffic("fill, two words count as one load", 4'b1101, {3'd0, 7'd0}, {3'd7, 7'd64}, 1, 1);
    inject_in_traffic("write-back, one check bit", 4'b0011, {3'd2, 7'd70}, 10'd0, 1, 0);
    register_traffic_done = 1;
  endtask

  task automatic wait_link_restart(input string section, input logic [31:0] restarts_before);
    logic [31:0] value;
    bit reached;
    restarts_expected++;
    poll_register(REGISTER_LINK_RESTARTS, ALL_ONES, restarts_before + 1, 200.0, value, reached);
    expect_true({section, ", Counters, LINK_RESTARTS"}, reached,
                $sformatf("LINK_RESTARTS went from %0d to %0d, one restart expected", restarts_before, value));
    poll_register(REGISTER_STATUS, 32'h2, 32'h2, 1000.0, value, reached);
    expect_true({section, ", Training and restart"}, reached && host.link_up(), "link not up 1 ms after the restart");
    #2000;
    read_expect({section, ", Counters, LINK_RESTARTS (one per restart)"}, REGISTER_LINK_RESTARTS, restarts_before + 1);
  endtask

  task automatic check_registers_at_end();
    logic [31:0] counters [11];
    logic [31:0] value, generation, restarts, refreshes, mover_restarts;
    bit reached;

    // each corrected fill shows in exactly one verdict
    expect_true("Error injection (a fill is decoded by the load of the engine that missed)", corrected_verdicts_allowed == 0,
                $sformatf("%0d corrected fills never showed ECC_CORRECTED in a verdict", corrected_verdicts_allowed));

    // counters hold still at rest
    for (int i = 0; i < 11; i++) qspi.read_register(REGISTER_FRAMES_RECEIVED + 16'(i), counters[i]);
    #5000;
    for (int i = 0; i < 11; i++)
      if (i != 9) read_expect("Counters (at rest)", REGISTER_FRAMES_RECEIVED + 16'(i), counters[i]);
    expect_true("Counters (miss rate)", counters[7] <= counters[6],
                $sformatf("FILLS %0d above LOOKUPS %0d", counters[7], counters[6]));
    expect_true("Counters, EVICTIONS", counters[8] != 0, "no eviction in the run, so the write-back injection was not tried");

    // sdram reset drops an armed write-back injection
    qspi.read_register(REGISTER_GENERATION, generation);
    qspi.read_register(REGISTER_LINK_RESTARTS, restarts);
    qspi.read_register(REGISTER_SDRAM_REFRESHES, refreshes);
    qspi.read_register(REGISTER_MOVER_RESTARTS, mover_restarts);
    qspi.write_register(REGISTER_INJECT_FIRST, 32'h005);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h3);
    read_expect("Error injection (ARM reads 1 while armed)", REGISTER_INJECT_CONTROL, 32'h3, 32'hF);
    qspi.write_register(REGISTER_RESET, 32'h8);
    poll_register(REGISTER_INJECT_CONTROL, 32'h1, 32'h0, 100.0, value, reached);
    expect_true("Where requests meet (sdram reset with an armed injection)", reached, "ARM still set 100 us after the reset");
    poll_register(REGISTER_MOVER_RESTARTS, ALL_ONES, mover_restarts + 1, 1000.0, value, reached);
    expect_true("Counters, MOVER_RESTARTS", reached,
                $sformatf("MOVER_RESTARTS went from %0d to %0d after an sdram reset", mover_restarts, value));
    qspi.read_register(REGISTER_SDRAM_REFRESHES, value);
    expect_true("Counters, SDRAM_REFRESHES (initialization after an sdram reset)", value - refreshes >= 2,
                $sformatf("SDRAM_REFRESHES went from %0d to %0d over an sdram reset", refreshes, value));
    read_expect("Host link, Training and restart (an sdram reset is no link restart)", REGISTER_LINK_RESTARTS, restarts);
    read_expect("Rule generation (an sdram reset does not advance it)", REGISTER_GENERATION, generation);
    sdram_resets++;

    // rx reset restarts the link and drops an armed store injection
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h1);
    read_expect("Error injection (ARM reads 1 while armed)", REGISTER_INJECT_CONTROL, 32'h1, 32'hF);
    qspi.write_register(REGISTER_RESET, 32'h1);
    qspi.read_register(REGISTER_LINK_STATUS, value);
    expect_value("Link status (cleared by the link restart)", "LINK_STATUS trained after an rx reset", value, 32'h0, 32'h1);
    wait_link_restart("Host link (rx reset)", restarts);
    read_expect("Where requests meet (link restart with an armed store injection)", REGISTER_INJECT_CONTROL, 32'h0, 32'h1);
    read_expect("Rule generation (advanced by a link restart)", REGISTER_GENERATION, generation + 1);
    check_link_registers("Link status (after an rx reset)");

    // tx reset
    qspi.read_register(REGISTER_GENERATION, generation);
    qspi.read_register(REGISTER_LINK_RESTARTS, restarts);
    qspi.write_register(REGISTER_RESET, 32'h2);
    wait_link_restart("Host link (tx reset)", restarts);
    read_expect("Rule generation (advanced by a link restart)", REGISTER_GENERATION, generation + 1);

    // core reset drops an armed store injection
    qspi.read_register(REGISTER_GENERATION, generation);
    qspi.read_register(REGISTER_LINK_RESTARTS, restarts);
    qspi.write_register(REGISTER_INJECT_CONTROL, 32'h1);
    read_expect("Error injection (ARM reads 1 while armed)", REGISTER_INJECT_CONTROL, 32'h1, 32'hF);
    qspi.write_register(REGISTER_RESET, 32'h4);
    poll_register(REGISTER_INJECT_CONTROL, 32'h1, 32'h0, 100.0, value, reached);
    expect_true("Where requests meet (core reset with an armed injection)", reached, "ARM still set 100 us after the reset");
    wait_link_restart("Host link (core reset)", restarts);
    read_expect("Rule generation (a core reset and its link restart advance it once)", REGISTER_GENERATION,
                generation + 1);
    read_expect("Rule staging, RULE_STATUS (kept by a core reset, which is no commit request)", REGISTER_RULE_STATUS,
                32'(held_event_count));
    read_expect("Register map, STATUS (after a core reset)", REGISTER_STATUS, 32'h3, 32'hF);
  endtask
