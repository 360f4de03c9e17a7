  // forwarded clock held off with the link status read throughout
  real clock_stop_us = 0.0;
  realtime rx_clock_edge = 0.0;

  initial void'($value$plusargs("clock_stop_us=%f", clock_stop_us));

  always @(posedge rx_clk or negedge rx_clk) rx_clock_edge = $realtime;

  // A loss is 16 reference cycles without an rx_sclk edge, and it holds the rx
  // domain in reset at once. Every read that starts from that point until the
  // clock returns must give 0 in both registers.
  task automatic stop_clock_reading_link_status();
    logic [31:0] status, skew, first_status, first_skew;
    realtime stop_end, loss, start, first_late;
    int checked, nonzero;

    // trained values before the stop
    read_register(REGISTER_LINK_STATUS, status);
    read_register(REGISTER_LINK_SKEW, skew);
    check_lane_skew(status, skew, 8'd0);

    $display("kk_tb: %0.3f ns: forwarded clock stopped for %0.0f us, LINK_STATUS %h, LINK_SKEW %h", $realtime,
             clock_stop_us, status, skew);
    host.sender.stop_clock(clock_stop_us * 1000.0, 2);
    stop_end = $realtime + clock_stop_us * 1000.0;
    #20;
    loss = rx_clock_edge + 32.0 * ref_half_period;
    if (loss > $realtime) #(loss - $realtime);

    checked = 0;
    nonzero = 0;
    while ($realtime + 5000.0 < stop_end) begin
      start = $realtime;
      read_register(REGISTER_LINK_STATUS, status);
      read_register(REGISTER_LINK_SKEW, skew);
      checked++;
      if (status !== 32'h0 || skew !== 32'h0) begin
        if (nonzero == 0) begin
          first_status = status;
          first_skew = skew;
          first_late = start - rx_clock_edge;
        end
        nonzero++;
      end
    end
    if (checked < 10)
      fail($sformatf("only %0d reads of LINK_STATUS and LINK_SKEW while the forwarded clock was stopped", checked));
    else if (nonzero != 0)
      fail($sformatf("LINK_STATUS %h and LINK_SKEW %h read %0.2f us after the last forwarded clock edge, and %0d of %0d reads from %0.2f to %0.0f us were not 0; both must read 0 while the rx domain is held in reset",
                     first_status, first_skew, first_late / 1000.0, nonzero, checked, (loss - rx_clock_edge) / 1000.0,
                     clock_stop_us));
    else begin
      passed++;
      $display("kk_tb: %0.3f ns: LINK_STATUS and LINK_SKEW read 0 in %0d reads from %0.2f us after the last clock edge",
               $realtime, checked, (loss - rx_clock_edge) / 1000.0);
    end

    // trained again once the clock is back
    #(stop_end - $realtime + 1000.0);
    wait_link_up();
    read_register(REGISTER_LINK_STATUS, status);
    read_register(REGISTER_LINK_SKEW, skew);
    check_lane_skew(status, skew, 8'd0);
    $display("kk_tb: %0.3f ns: retrained, LINK_STATUS %h, LINK_SKEW %h", $realtime, status, skew);
  endtask

  // link restarts swept over the drain of a frame-error pair
  localparam int INGRESS_BLOCKS = 768;
  int sweep_first_ns = 0, sweep_last_ns = 0;
  bit restart_sweep = 0;
  int sweep_restarts = 0;
  real sweep_offsets [$];

  initial begin
    string text;
    if ($value$plusargs("restart_sweep_ns=%s", text)) begin
      if ($sscanf(text, "%d:%d", sweep_first_ns, sweep_last_ns) != 2 || sweep_first_ns < 0 ||
          sweep_last_ns <= sweep_first_ns)
        fail($sformatf("+restart_sweep_ns=%s is not <first>:<last> in ascending ns", text));
      else restart_sweep = 1;
    end
  end

  task automatic check_allowance(input string when);
    realtime start;
    start = $realtime;
    while (!host.allowance_seen && $realtime - start < 10000.0) #100;
    if (!host.allowance_seen) fail($sformatf("no credit record 10 us after the link came up %s", when));
    else if (host.block_allowance != longint'(BLOCK_CAP) || host.slot_allowance != longint'(SLOT_CAP))
      fail($sformatf("initial allowance of %0d blocks and %0d slots %s, %0d and %0d expected", host.block_allowance,
                     host.slot_allowance, when, BLOCK_CAP, SLOT_CAP));
    else passed++;
  endtask

  // The restart is asked for half a word ahead, so that the host starts its
  // TRAIN words on the first word at or after the offset.
  task automatic restart_after_frame_pair();
    realtime end_time, due;
    real target, word_period;
    int short_id, restarts_before;

    if (sweep_restarts == 0) foreach (phase_action[phase]) sweep_restarts += int'(phase_action[phase] == "link_restart");
    target = real'(sweep_first_ns);
    if (sweep_restarts > 1)
      target += real'(sweep_last_ns - sweep_first_ns) * real'(sweep_offsets.size()) / real'(sweep_restarts - 1);

    short_id = host.current_id;
    if (short_id < 1 || short_id >= frame_count || !frame_bad_crc[short_id] || !frame_bad_crc[short_id - 1] ||
        frame_length[short_id - 1] != MAX_LENGTH || frame_length[short_id] > 64)
      fail($sformatf("frame %0d, the last before restart %0d of the sweep, does not end a pair of a 2,048-byte and a short frame with bad CRCs",
                     short_id, sweep_offsets.size() + 1));

    end_time = host.last_end;
    word_period = 4.0 * host.sender.bit_time($realtime);
    due = end_time + target - word_period / 2.0;
    if (due < $realtime) fail($sformatf("restart %0d of the sweep due %0.1f ns after the short frame, which is past",
                                        sweep_offsets.size() + 1, target));
    else #(due - $realtime);
    restarts_before = host.restarts;
    host.request_restart();
    wait (host.restarts != restarts_before);
    sweep_offsets.push_back($realtime - end_time);
    $display("kk_tb: %0.3f ns: restart %0d of the sweep %0.2f ns after the last word of the short frame", $realtime,
             sweep_offsets.size(), $realtime - end_time);
    #1000;
    wait_link_up();
    check_allowance($sformatf("after restart %0d of the sweep", sweep_offsets.size()));
  endtask

  // The offsets must cover the sweep with no step above a word, and the frames
  // after the last restart must have taken every ingress block.
  task automatic check_restart_sweep();
    real offsets [$];
    real word_period, widest;
    offsets = sweep_offsets;
    offsets.sort();
    word_period = 4.0 * host.sender.bit_time($realtime);
    widest = 0.0;
    for (int i = 1; i < offsets.size(); i++) if (offsets[i] - offsets[i - 1] > widest) widest = offsets[i] - offsets[i - 1];
    if (offsets.size() < 2 || offsets.size() != sweep_restarts)
      fail($sformatf("%0d restarts swept, %0d link restarts in the vectors", offsets.size(), sweep_restarts));
    else if (offsets[0] > real'(sweep_first_ns) + word_period || offsets[$] < real'(sweep_last_ns) ||
             widest > word_period + 0.01)
      fail($sformatf("restarts from %0.2f to %0.2f ns after the short frame with steps up to %0.2f ns, %0d to %0d ns in steps of a word wanted",
                     offsets[0], offsets[$], widest, sweep_first_ns, sweep_last_ns));
    else passed++;
    $display("kk_tb: %0d restarts from %0.2f to %0.2f ns after the short frame's last word, steps up to %0.2f ns",
             offsets.size(), offsets.size() != 0 ? offsets[0] : 0.0, offsets.size() != 0 ? offsets[$] : 0.0, widest);

    if (host.blocks_used < longint'(INGRESS_BLOCKS))
      fail($sformatf("%0d ingress blocks taken after the last restart, fewer than the %0d of the buffer",
                     host.blocks_used, INGRESS_BLOCKS));
    else passed++;
    $display("kk_tb: %0d ingress blocks and %0d slots taken after the last restart", host.blocks_used, host.slots_used);
  endtask
