  // flash operations refused by both the protection and the form rules

  int flash_selects = 0;

  always @(negedge flash_cs_n) flash_selects++;

  task automatic refused_flash_operation(input logic [2:0] code, input logic [23:0] address, input int length,
                                         input logic [3:0] expected, input string what);
    logic [31:0] status;
    int selects;
    selects = flash_selects;
    qspi.write_register(REGISTER_FLASH_ADDRESS, {8'd0, address});
    qspi.write_register(REGISTER_FLASH_LENGTH, 32'(length));
    qspi.write_register(REGISTER_FLASH_COMMAND, {29'd0, code});
    flash_wait(what, status);
    if (status[3:0] !== expected)
      fail($sformatf("FLASH_STATUS %h after the %s, bits 3:0 %h expected", status, what, expected));
    else passed++;
    if (flash_selects != selects)
      fail($sformatf("the %s was refused and still selected the flash %0d times", what, flash_selects - selects));
    else passed++;
    qspi.write_register(REGISTER_FLASH_STATUS, 32'hE);
  endtask

  task automatic flash_protect_checks();
    logic [31:0] status;
    $display("kk_tb: %0.3f ns: flash operations against protection and form together", $realtime);
    flash_wait("reset", status);
    qspi.write_register(REGISTER_FLASH_STATUS, 32'hE);

    // each rule alone
    refused_flash_operation(3'd2, 24'h010005, 300, 4'h4, "program of 300 bytes outside the protected blocks");
    refused_flash_operation(3'd2, 24'h2000F0, 16, 4'h2, "program inside one page of the golden image");

    // both rules
    refused_flash_operation(3'd2, 24'h200005, 300, 4'h6, "program of 300 bytes into the golden image");
    refused_flash_operation(3'd2, 24'h3FFFFF, 257, 4'h6, "program of 257 bytes at the last golden byte");
    refused_flash_operation(3'd2, 24'hFFFF00, 0, 4'h6, "program of length 0 into the jump table");
    refused_flash_operation(3'd2, 24'hFF0010, 0, 4'h6, "program of length 0 into the jump table block");
    refused_flash_operation(3'd2, 24'h2000F0, 32, 4'h6, "program across a page end in the golden image");
    refused_flash_operation(3'd2, 24'h3FFF01, 256, 4'h6, "program of a whole page from the middle of a golden page");
    refused_flash_operation(3'd2, 24'hFFFF80, 200, 4'h6, "program across the jump table's page end");
    if (flash.errors != 0) fail($sformatf("%0d flash protocol errors", flash.errors));
  endtask

  // A commit, and RESET bit 2 written so that the core reset lands as the
  // commit ends. The vectors follow each such commit with a core reset phase,
  // which is taken here together with the commit.
  int core_reset_steps = 0;
  realtime commit_tail = 0.0, reset_latency = 0.0;
  realtime sck_rise = 0.0, reset_sck_rise = 0.0;

  always @(posedge qspi_sck) sck_rise = $realtime;

`ifndef NETLIST
  realtime reg_rise = 0.0, core_reset_rise = 0.0;
  realtime engine_job [ENGINES];

  always @(posedge dut.reg_clk) reg_rise = $realtime;

  always @(posedge dut.core_reset) core_reset_rise = $realtime;

  always @(posedge dut.core_clk)
    for (int engine = 0; engine < ENGINES; engine++)
      if (dut.core.job_valid[engine] && dut.core.job_ready[engine]) engine_job[engine] = $realtime;

  // every engine must scan a frame of the step, or its image goes unchecked
  task automatic check_engines_scanned(input int step, input realtime since, input int frames);
    logic [ENGINES-1:0] idle;
    while (resolved.size() < frames) #1000;
    foreach (engine_job[engine]) idle[engine] = engine_job[engine] < since;
    if (idle != 0) fail($sformatf("engines %b scanned no frame after commit step %0d", idle, step));
    else passed++;
  endtask

  // The reg and core clocks repeat their relative phase every 100 ns. The core
  // edge that follows a reg edge most closely is taken as the origin, so that
  // a delay from it gives the same commit timing each time.
  task automatic wait_clock_origin();
    realtime closest, gap;
    closest = 1.0e9;
    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      @(posedge dut.core_clk);
      gap = $realtime - reg_rise;
      if (edge_count >= 20 && gap <= closest + 0.001) return;
      if (gap < closest) closest = gap;
    end
    fail("no repeating phase found between the reg and core clocks");
  endtask

  task automatic wait_commit_clear(input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      #1000;
      read_register(REGISTER_STATUS, status);
    end while (status[3:1] != 3'b001 && $realtime - start < 1.0e6);
    if (status[3:1] != 3'b001) fail($sformatf("STATUS %h 1 ms after %s, link up and no commit expected", status, what));
  endtask

  task automatic check_generation(input logic [31:0] previous, input int steps, input string what);
    logic [31:0] value;
    #2000;
    read_register(REGISTER_GENERATION, value);
    if (value !== previous + 32'(steps))
      fail($sformatf("GENERATION went from %0d to %0d over %s, %0d expected", previous, value, what,
                     previous + 32'(steps)));
    else passed++;
  endtask

  // RESET bit 2, then the link restart that the core reset causes
  task automatic reset_core_and_restart(input string what);
    int restarts;
    realtime start;
    restarts = host.restarts;
    start = $realtime;
    qspi.write_register(REGISTER_RESET, 32'h4);
    reset_sck_rise = sck_rise;
    while (host.restarts == restarts && $realtime - start < 100000.0) #100;
    wait_link_up();
    wait_commit_clear(what);
  endtask

  // A commit of the staged image and a core reset alone, which give the two
  // delays that place the reset: first broadcast word to done, and the RESET
  // write's last SCK rising edge to the core reset.
  task automatic time_commit_and_reset();
    logic [31:0] generation;
    realtime broadcast, start;
    read_register(REGISTER_GENERATION, generation);
    wait_clock_origin();
    qspi.write_register(REGISTER_CONTROL, 32'h1);
    @(posedge dut.registers.commit.config_write);
    broadcast = $realtime;
    @(posedge dut.registers.commit.done);
    commit_tail = $realtime - broadcast;
    wait_commit_clear("the timing commit");
    check_generation(generation, 1, "a commit alone");

    read_register(REGISTER_GENERATION, generation);
    restarts_expected++;
    start = $realtime;
    reset_core_and_restart("a core reset alone");
    reset_latency = core_reset_rise - start;
    check_generation(generation, 1, "a core reset alone");
    $display("kk_tb: %0.3f ns: first broadcast word to done %0.2f ns, RESET write to core reset %0.2f ns",
             $realtime, commit_tail, reset_latency);
  endtask

  // Step i starts its CONTROL write 20 ns times i modulo 5 after the clock
  // origin, so that the commit ends at each phase of the reg clock in turn. It
  // starts the RESET write from 18 ns before to 6 ns after the time that puts
  // the core reset on the predicted end of the commit, 6 ns later every fifth
  // step.
  task automatic commit_core_reset(input int phase, input string name);
    logic [31:0] words [$];
    logic [31:0] generation;
    realtime control_sck_rise, done_expected, start;
    int step, count, frames;
    bit ok;
    string what;

    if (phase + 1 >= phase_action.size() || phase_action[phase + 1] != "reset" || phase_argument[phase + 1] != "core") begin
      fail($sformatf("+commit_core_reset needs a core reset phase after the commit of %s", name));
      load_image(name);
      return;
    end
    action_done[phase + 1] = 1;
    restarts_expected++;
    read_image(path_of(name), ok);
    if (!ok) return;
    if (core_reset_steps == 0) time_commit_and_reset();
    step = core_reset_steps++;

    for (int i = 0; i < image_length; i++) words.push_back(image[i]);
    stage_changed_words(words);
    stage_events(name);
    count = count_of_image();
    read_register(REGISTER_GENERATION, generation);

    wait_clock_origin();
    #(20.0 * (step % 5));
    qspi.write_register(REGISTER_CONTROL, 32'h1);
    control_sck_rise = sck_rise;
    @(posedge dut.registers.commit.config_write);
    done_expected = $realtime + commit_tail;
    start = done_expected - reset_latency + 6.0 * (step / 5 - 3);
    if (start <= $realtime) begin
      fail($sformatf("commit step %0d: the RESET write would start before the broadcast", step));
      return;
    end
    #(start - $realtime);
    what = $sformatf("commit step %0d of %s", step, name);
    reset_core_and_restart(what);
    what = $sformatf("%s, RESET's last SCK rise %0.3f us after CONTROL's", what,
                     (reset_sck_rise - control_sck_rise) / 1000.0);
    $display("kk_tb: %0.3f ns: %s, offset %0.1f ns, core reset %0.1f ns from the end of the commit", $realtime,
             what, start - (done_expected - reset_latency), core_reset_rise - done_expected);

    check_generation(generation, 2, what);
    held_event_count = count;
    check_rule_status(what, 4'h0, count);
    check_count_cleared(name);
    staged[EVENT_COUNT_WORD] = 32'h0;

    frames = 0;
    foreach (frame_phase[i]) if (frame_phase[i] <= phase + 1) frames++;
    fork
      check_engines_scanned(step, $realtime, frames);
    join_none
  endtask
`else
  task automatic commit_core_reset(input int phase, input string name);
    fail("+commit_core_reset needs the RTL hierarchy to place the reset");
  endtask
`endif

  // only the changed words are written and read back, one at a time
  task automatic stage_changed_words(input logic [31:0] words [$]);
    logic [31:0] value;
    int changed;
    changed = 0;
    foreach (words[i])
      if (!staged_known || words[i] !== staged[i]) changed++;
    if (changed > 40) begin
      int first;
      stage_image(words, first);
      return;
    end
    foreach (words[i])
      if (words[i] !== staged[i]) begin
        qspi.write_register(REGISTER_STAGING + 16'(i), words[i]);
        read_register(REGISTER_STAGING + 16'(i), value);
        if (value !== words[i]) fail($sformatf("staging word %0d reads %h, written %h", i, value, words[i]));
        staged[i] = words[i];
      end
  endtask
