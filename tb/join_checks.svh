  // second restart events joined to a host TRAIN restart
  localparam real CLOCK_STOP = 2000.0;

  // The card decides to send SYNC about this long before its first SYNC word
  // reaches the host. Each event's sweep ends so that its reset lands before
  // that decision.
  localparam real JOIN_NEAR = 60.0;

  bit join_checks = 0;
  int join_first_ns = 0, join_step_ns = 0, join_last_ns = -1;
  string join_events [$];

  initial begin
    string text, events, name;
    int fields, colons;
    if ($value$plusargs("join_sweep_ns=%s", text)) begin
      // $sscanf gives -1 in this simulator when the text ends before the format
      colons = 0;
      for (int c = 0; c < text.len(); c++) colons += int'(text.getc(c) == ":");
      fields = 0;
      if (colons == 1) fields = $sscanf(text, "%d:%d", join_first_ns, join_step_ns);
      else if (colons == 2) fields = $sscanf(text, "%d:%d:%d", join_first_ns, join_step_ns, join_last_ns);
      if (!(fields inside {2, 3}) || join_step_ns <= 0 || (fields == 3 && (join_first_ns < 0 || join_last_ns < join_first_ns)))
        fail($sformatf("+join_sweep_ns=%s is not <first>:<step>[:<last>] in ns", text));
      else join_checks = 1;
      events = "core";
      void'($value$plusargs("join_events=%s", events));
      name = "";
      for (int c = 0; c <= events.len(); c++)
        if (c == events.len() || events.getc(c) == ",") begin
          if (name inside {"core", "rx", "tx", "clock"}) join_events.push_back(name);
          else begin
            fail($sformatf("+join_events names %s, which is none of core, rx, tx and clock", name));
            join_checks = 0;
          end
          name = "";
        end else name = $sformatf("%s%c", name, events.getc(c));
    end
  end

  // The card's first SYNC or READY word after its TRAIN words. A card that
  // already holds the host's SYNC words when its transmitter restarts can go
  // from TRAIN straight to READY.
  realtime card_train_at = -1.0, card_sync_at = -1.0;

  always @(posedge host.receive_strobe)
    if (host.receive_code == CODE_IDLE) begin
      if (card_train_at < 0.0 && host.receive_data == IDLE_TRAIN) card_train_at = $realtime;
      if (card_train_at >= 0.0 && card_sync_at < 0.0 && host.receive_data inside {IDLE_SYNC, IDLE_READY})
        card_sync_at = $realtime;
    end

  // The RESET word's last rising SCK edge comes this long after the write
  // starts. It is measured on the core reset alone, before the sweep.
  realtime reset_write_lead = 1350.0;
  realtime join_window = 0.0;

  function automatic string join_event_name(input string kind);
    case (kind)
      "core": return "core reset (RESET bit 2)";
      "rx": return "rx reset (RESET bit 0)";
      "tx": return "tx reset (RESET bit 1)";
      "clock": return "2 us stop of the forwarded clock";
      "core_alone": return "core reset (RESET bit 2) alone with the link up";
      default: return "host TRAIN restart alone";
    endcase
  endfunction

  // Time from the event until the card's link control sees it: the
  // synchronizers behind a RESET write, the 640 ns that make a loss of the
  // forwarded clock, and for the rx and tx domains the crossing of their reset
  // into the core clock. A SYNC or READY word that reaches the host less than
  // 400 ns after that was sent before the event reached the card, because a
  // joined restart holds the card in TRAIN for microseconds.
  function automatic real join_reach(input string kind);
    case (kind)
      "core": return 100.0;
      "clock": return 900.0;
      default: return 300.0;
    endcase
  endfunction

`ifndef NETLIST
  // where the card's restart stands when the second event's reset rises, for the log
  bit card_restart_raised = 0, card_train_sent = 0, card_trained = 0;
  string landed_phase [string];
  realtime landed_at [string];
  realtime card_marks [string];
  string timeline [$] = '{"link_restart", "flush", "rebuild", "advance", "link_restart end", "receiver trained",
                          "1,024 TRAIN sent", "SYNC decided"};

  function automatic void card_mark(input string name);
    if (!card_marks.exists(name)) card_marks[name] = $realtime;
  endfunction

  function automatic string card_phase();
    string core, link;
    if (dut.link_up) return "link up";
    if (dut.core_flush) core = "flush";
    else if (dut.ingress_rebuild) core = "rebuild";
    else if (dut.generation_advance) core = "advance";
    else if (dut.core_restart_done) core = "core done";
    else if (dut.link_restart) core = "drain";
    else if (!card_restart_raised) core = "before drain";
    else core = "after core done";
    link = card_trained ? "rx trained" : "rx training";
    if (card_train_sent) link = {link, ", 1,024 TRAIN sent"};
    if (dut.link.trained) link = "sending SYNC";
    return {core, "; ", link};
  endfunction

  always @(posedge dut.link_restart) begin
    card_restart_raised = 1;
    card_mark("link_restart");
  end
  always @(negedge dut.link_restart) card_mark("link_restart end");
  always @(posedge dut.core_flush) card_mark("flush");
  always @(posedge dut.ingress_rebuild) card_mark("rebuild");
  always @(posedge dut.generation_advance) card_mark("advance");
  always @(posedge dut.link.tx_train_done) begin
    card_train_sent = 1;
    card_mark("1,024 TRAIN sent");
  end
  always @(posedge dut.link_status[0]) begin
    card_trained = 1;
    card_mark("receiver trained");
  end
  always @(posedge dut.link.trained) card_mark("SYNC decided");

  always @(posedge dut.core_reset) begin
    landed_phase["core"] = card_phase();
    landed_at["core"] = $realtime;
  end
  always @(posedge dut.rx_reset) begin
    landed_phase["rx"] = card_phase();
    landed_at["rx"] = $realtime;
  end
  always @(posedge dut.link.tx_reset) begin
    landed_phase["tx"] = card_phase();
    landed_at["tx"] = $realtime;
  end
`endif

  function automatic void clear_round_marks();
    card_train_at = -1.0;
    card_sync_at = -1.0;
`ifndef NETLIST
    card_restart_raised = 0;
    card_train_sent = 0;
    card_trained = 0;
    landed_phase.delete();
    landed_at.delete();
    card_marks.delete();
`endif
  endfunction

  // the card's phase when the event's reset rose, and how long after the event
  function automatic string landing(input string kind, input realtime event_at, output string phase);
    string key;
    phase = "not probed";
`ifndef NETLIST
    key = kind == "clock" ? "rx" : kind;
    phase = "no reset seen";
    if (!landed_at.exists(key)) return phase;
    phase = landed_phase[key];
    return $sformatf("%s, reset %0.0f ns after", phase, landed_at[key] - event_at);
`else
    return phase;
`endif
  endfunction

  function automatic void report_timeline(input realtime origin);
    string line;
    line = "";
    if (card_train_at >= 0.0) line = $sformatf(" first TRAIN at the host %0.3f", (card_train_at - origin) / 1000.0);
`ifndef NETLIST
    foreach (timeline[i])
      if (card_marks.exists(timeline[i]))
        line = $sformatf("%s, %s %0.3f", line, timeline[i], (card_marks[timeline[i]] - origin) / 1000.0);
`endif
    $display("kk_tb: join: card's restart, us after the host's 16th TRAIN word:%s, first SYNC at the host %0.3f", line,
             (card_sync_at - origin) / 1000.0);
  endfunction

  // offsets inside the restart and after the card's SYNC, by event
  real join_offsets [string][$];
  real join_outside [string][$];
  int join_phases [string][string];

  // One host TRAIN restart and, unless kind is "none", a second event the
  // given offset after the end of the host's 16th TRAIN word. The event's time
  // is the RESET word's last rising SCK edge, or the last forwarded clock edge
  // before the stop. The host restarts on the first word strobe after its
  // request, and its 16th TRAIN word ends 17 words after that strobe.
  task automatic join_round(input string kind, input real offset);
    logic [31:0] generation_before, generation_after, restarts_before, restarts_after;
    realtime restart_at, event_at, train_end, start;
    real word, host_delay, event_delay, lead, actual;
    int host_restarts;
    bit outside;
    string where, what, phase;

    read_register(REGISTER_GENERATION, generation_before);
    read_register(REGISTER_LINK_RESTARTS, restarts_before);
    clear_round_marks();
    restarts_expected++;
    host_restarts = host.restarts;
    word = 4.0 * host.sender.bit_time($realtime);
    lead = kind == "clock" ? 0.0 : reset_write_lead;
    host_delay = lead - offset - 17.5 * word;
    if (host_delay < 0.0) host_delay = 0.0;
    event_delay = host_delay + 17.5 * word + offset - lead;
    restart_at = -1.0;
    event_at = -1.0;

    if (kind == "core_alone") begin
      start = $realtime;
      qspi.write_register(REGISTER_RESET, 32'h4);
      event_at = sck_rise;
      reset_write_lead = sck_rise - start;
      while (host.restarts == host_restarts && $realtime - start < 100000.0) #100;
    end else
      fork
        begin
          #(host_delay);
          host.request_restart();
          wait (host.restarts != host_restarts);
          restart_at = $realtime;
        end
        if (kind != "none") begin
          #(event_delay);
          case (kind)
            "clock": begin
              event_at = $realtime;
              host.sender.stop_clock(CLOCK_STOP, 2);
            end
            "rx": qspi.write_register(REGISTER_RESET, 32'h1);
            "tx": qspi.write_register(REGISTER_RESET, 32'h2);
            default: qspi.write_register(REGISTER_RESET, 32'h4);
          endcase
          if (kind != "clock") event_at = sck_rise;
        end
      join

    train_end = restart_at + 17.0 * word;
    actual = event_at - train_end;
    wait_link_up();
    #2000;
    read_register(REGISTER_GENERATION, generation_after);
    read_register(REGISTER_LINK_RESTARTS, restarts_after);

    what = join_event_name(kind);
    where = "";
    outside = 0;
    if (kind == "none") begin
      join_window = card_sync_at - train_end;
      report_timeline(train_end);
    end else if (kind != "core_alone") begin
      where = $sformatf(" %0.3f us after the host's 16th TRAIN word (%s)", actual / 1000.0,
                        landing(kind, event_at, phase));
      outside = card_sync_at >= 0.0 && card_sync_at < event_at + join_reach(kind) + 400.0;
      if (outside) join_outside[kind].push_back(actual);
      else begin
        join_offsets[kind].push_back(actual);
        join_phases[kind][phase] = join_phases[kind].exists(phase) ? join_phases[kind][phase] + 1 : 1;
      end
    end
    if (kind != "core_alone" && card_sync_at >= 0.0)
      where = $sformatf("%s, card's first SYNC or READY %0.3f us after the host's 16th TRAIN word", where,
                        (card_sync_at - train_end) / 1000.0);
    $display("kk_tb: %0.3f ns: join: %s%s: GENERATION +%0d, LINK_RESTARTS +%0d", $realtime, what, where,
             generation_after - generation_before, restarts_after - restarts_before);

    // An event that reaches the card after it has sent SYNC starts a restart of
    // its own, so the sweep has run past the window.
    if (outside)
      fail($sformatf("%s%s: the card had sent SYNC before the event reached it, so the sweep ends too late", what,
                     where));
    else if (generation_after - generation_before != 32'd1 || restarts_after - restarts_before != 32'd1)
      fail($sformatf("GENERATION +%0d and LINK_RESTARTS +%0d over a host TRAIN restart with %s%s, +1 and +1 expected",
                     generation_after - generation_before, restarts_after - restarts_before, what, where));
    else passed++;
  endtask

  // last offset of an event, so that its reset lands before the card decides to send SYNC
  function automatic real join_end(input string kind);
    real last;
    last = join_window - JOIN_NEAR - join_reach(kind);
    if (join_last_ns >= 0 && real'(join_last_ns) < last) last = real'(join_last_ns);
    return last;
  endfunction

  // The events inside the restart must start at the first offset, leave no
  // gap above a step, and reach the event's last offset.
  function automatic void check_join_sweep();
    foreach (join_events[e]) begin
      real offsets [$];
      real widest, word, reach;
      int outside;
      int phases [string];
      string kind, line;
      kind = join_events[e];
      if (join_offsets.exists(kind)) offsets = join_offsets[kind];
      offsets.sort();
      outside = join_outside.exists(kind) ? join_outside[kind].size() : 0;
      word = 4.0 * host.sender.bit_time($realtime);
      reach = join_end(kind) - word;
      widest = 0.0;
      for (int i = 1; i < offsets.size(); i++) if (offsets[i] - offsets[i - 1] > widest) widest = offsets[i] - offsets[i - 1];
      if (offsets.size() < 2 || offsets[0] > real'(join_first_ns) + word || offsets[$] < reach ||
          widest > real'(join_step_ns) + word)
        fail($sformatf("%0d %s events inside the restart from %0.0f to %0.0f ns with steps up to %0.0f ns, %0d to %0.0f ns in steps of %0d ns wanted",
                       offsets.size(), kind, offsets.size() != 0 ? offsets[0] : 0.0,
                       offsets.size() != 0 ? offsets[$] : 0.0, widest, join_first_ns, join_end(kind), join_step_ns));
      else passed++;
      line = "";
      if (join_phases.exists(kind)) phases = join_phases[kind];
      foreach (phases[phase]) line = $sformatf("%s %0d in %s,", line, phases[phase], phase);
      $display("kk_tb: join: %0d %s events inside the restart from %0.3f to %0.3f us, steps up to %0.0f ns, %0d after the card's SYNC; card at the reset:%s",
               offsets.size(), kind, offsets.size() != 0 ? offsets[0] / 1000.0 : 0.0,
               offsets.size() != 0 ? offsets[$] / 1000.0 : 0.0, widest, outside, line);
    end
  endfunction

  // The two events alone, then the sweep. Each event takes the offsets from
  // the first in steps, and its last offset as well. A negative first offset
  // counts back from the card's first SYNC word.
  task automatic join_checks_before_traffic();
    real offsets [string][$];
    int rounds;
    if (!join_checks) return;

    join_round("none", 0.0);
    join_round("core_alone", 0.0);
    $display("kk_tb: join: card's first SYNC word %0.3f us after the host's 16th TRAIN word, RESET word's last rising SCK edge %0.0f ns into the write",
             join_window / 1000.0, reset_write_lead);
    if (join_window <= 0.0) begin
      fail("no SYNC word from the card after the host TRAIN restart alone, so the window is unknown");
      finish_run();
    end

    if (join_first_ns < 0) join_first_ns = int'(join_window) + join_first_ns;
    rounds = 0;
    foreach (join_events[e]) begin
      string kind;
      real last;
      kind = join_events[e];
      last = join_end(kind);
      if (join_first_ns < 0 || real'(join_first_ns) > last) begin
        fail($sformatf("the %s sweep starts at %0d ns, outside 0 to %0.0f ns", kind, join_first_ns, last));
        finish_run();
      end
      for (int offset = join_first_ns; real'(offset) <= last; offset += join_step_ns) offsets[kind].push_back(real'(offset));
      if (offsets[kind][$] < last - 1.0) offsets[kind].push_back(last);
      if (offsets[kind].size() > rounds) rounds = offsets[kind].size();
      $display("kk_tb: join: %s at %0d to %0.0f ns in steps of %0d ns", kind, join_first_ns, last, join_step_ns);
    end
    for (int i = 0; i < rounds; i++)
      foreach (join_events[e])
        if (i < offsets[join_events[e]].size()) join_round(join_events[e], offsets[join_events[e]][i]);
    check_join_sweep();
    finish_run();
  endtask
