  // refresh schedule at the pins
  // The bounds are those of the SDRAM interface timing document, Command and
  // access schedule: a refresh is at most 27 cycles late, so two are at most
  // 1,587 cycles apart, and the first after an initialisation is due 1,563
  // cycles after its LOAD MODE REGISTER.
  localparam longint REFRESH_INTERVAL = 1560;
  localparam longint REFRESH_LATENESS = 27;
  localparam longint REFRESH_GAP_LIMIT = REFRESH_INTERVAL + REFRESH_LATENESS;
  localparam longint MODE_GAP_LIMIT = 1563 + REFRESH_LATENESS;

  int sdram_reset_writes = 0;
  int refresh_resets_noted = 0;
  longint unsigned refreshes_noted = 0, modes_noted = 0, precharges_noted = 0;
  longint unsigned refresh_cycles [$];
  realtime refresh_times [$];
  longint unsigned interval_start = 0;
  bit interval_open = 0, interval_from_mode = 0, schedule_paused = 0;
  longint unsigned intervals_checked = 0, longest_interval = 0;

  // initialisations cut by a reset, with the refreshes they had issued
  bit pins_initialising = 0;
  int init_refreshes_seen = 0, cut_initialisations = 0, cut_init_refreshes = 0;

  // the check pauses from a RESET write of the sdram domain to the LOAD MODE REGISTER after it
  always @(negedge sdram_clk) begin
    if (sdram_resets + sdram_reset_writes != refresh_resets_noted) begin
      refresh_resets_noted = sdram_resets + sdram_reset_writes;
      schedule_paused = 1;
      interval_open = 0;
    end

    if (sdram.precharge_all_commands != precharges_noted) begin
      precharges_noted = sdram.precharge_all_commands;
      if (pins_initialising) begin
        cut_initialisations++;
        cut_init_refreshes = init_refreshes_seen;
      end
      pins_initialising = 1;
      init_refreshes_seen = 0;
      schedule_paused = 1;
      interval_open = 0;
    end

    if (sdram.refresh_commands != refreshes_noted) begin
      longint unsigned gap;
      refreshes_noted = sdram.refresh_commands;
      refresh_cycles.push_back(sdram.refresh_cycle);
      refresh_times.push_back(sdram.last_refresh_time);
      if (pins_initialising) init_refreshes_seen++;
      if (interval_open) begin
        gap = sdram.refresh_cycle - interval_start;
        intervals_checked++;
        if (gap > longest_interval) longest_interval = gap;
        if (interval_from_mode) begin
          if (gap > MODE_GAP_LIMIT)
            fail($sformatf("AUTO REFRESH %0d cycles after LOAD MODE REGISTER, at most %0d allowed", gap,
                           MODE_GAP_LIMIT));
        end else if (gap > REFRESH_GAP_LIMIT)
          fail($sformatf("AUTO REFRESH %0d cycles after the previous one, at most %0d allowed", gap,
                         REFRESH_GAP_LIMIT));
      end
      if (!schedule_paused) begin
        interval_start = sdram.refresh_cycle;
        interval_open = 1;
        interval_from_mode = 0;
      end
    end

    if (sdram.mode_commands != modes_noted) begin
      modes_noted = sdram.mode_commands;
      pins_initialising = 0;
      schedule_paused = 0;
      interval_start = sdram.mode_cycle;
      interval_open = 1;
      interval_from_mode = 1;
    end
  end

  function automatic void check_refresh_schedule();
    longint unsigned open_for;
    open_for = interval_open ? sdram.cycle - interval_start : 0;
    $display("kk_tb: refresh schedule: %0d intervals checked, longest %0d cycles, at most %0d allowed",
             intervals_checked, longest_interval, REFRESH_GAP_LIMIT);
    if (intervals_checked == 0) fail("no interval between AUTO REFRESH commands was checked");
    else if (open_for > MODE_GAP_LIMIT) fail($sformatf("no AUTO REFRESH for the last %0d cycles", open_for));
    else passed++;
  endfunction

  // AUTO REFRESH commands on the pins up to a time
  function automatic int pin_refreshes_by(input realtime limit);
    int count;
    count = refresh_times.size();
    while (count > 0 && refresh_times[count - 1] > limit) count--;
    return count;
  endfunction

  // Counter events reach the register side within 1 us, so a command from 1 us
  // before the read began is counted and none after the read ended can be.
  function automatic void compare_refresh_count(input logic [31:0] counted, input realtime read_start,
                                                input realtime read_end);
    longint low, high;
    low = longint'(pin_refreshes_by(read_start - 1000.0));
    high = longint'(sdram.refresh_commands);
    if (longint'(counted) < low || longint'(counted) > high) begin
      if (low == high)
        fail($sformatf("SDRAM_REFRESHES reads %0d, %0d AUTO REFRESH commands seen on the pins", counted, high));
      else
        fail($sformatf("SDRAM_REFRESHES reads %0d, %0d to %0d AUTO REFRESH commands seen on the pins", counted,
                       low, high));
    end else passed++;
  endfunction

  // sweeps given as first:last:step in ns
  function automatic void read_sweep(input string name, output int steps [$]);
    string text;
    int first, last, step;
    steps = {};
    if (!$value$plusargs({name, "=%s"}, text)) return;
    if ($sscanf(text, "%d:%d:%d", first, last, step) != 3 || step <= 0 || last < first) begin
      fail($sformatf("+%s=%s is not first:last:step in ns", name, text));
      return;
    end
    for (int value = first; value <= last; value += step) steps.push_back(value);
  endfunction

  // set once a reset has landed with misses queued
  bit fills_dropped = 0;

  function automatic bit reset_dropped_fills();
    return fills_dropped;
  endfunction

  int core_reset_offsets [$], rx_reset_offsets [$], second_reset_offsets [$];
  int core_rounds = 0, rx_rounds = 0;

  initial begin
    read_sweep("core_reset_before_refresh_ns", core_reset_offsets);
    read_sweep("rx_reset_after_sdram_ns", rx_reset_offsets);
    read_sweep("second_sdram_reset_ns", second_reset_offsets);
  end

  function automatic void check_sweeps_ran();
    if (core_rounds != core_reset_offsets.size())
      fail($sformatf("%0d of %0d core resets timed against a refresh were made", core_rounds,
                     core_reset_offsets.size()));
    if (rx_rounds != rx_reset_offsets.size())
      fail($sformatf("%0d of %0d link restarts after an sdram reset were made", rx_rounds, rx_reset_offsets.size()));
  endfunction

  // the time at which the model will see a cycle
  function automatic realtime cycle_time(input longint unsigned cycle_number);
    return sdram.previous_edge_time + real'(longint'(cycle_number) - longint'(sdram.cycle)) * sdram.clock_period;
  endfunction

  task automatic wait_eviction_on_pins();
    realtime start;
    start = $realtime;
    while ($realtime - sdram.write_command_time > 1000.0) begin
      if ($realtime - start > 200000.0) begin
        fail("no WRITE on the SDRAM pins within 200 us of the phase's frames, so no eviction was queued");
        return;
      end
      #100;
    end
  endtask

`ifndef NETLIST
  // A refresh seen while the SDRAM is idle went out as it fell due, and gives
  // the phase of every later one until the next sdram reset.
  longint unsigned refresh_phase = 0;
  // RESET word's last SCK edge 1,350 ns into the write, then two synchronizers
  realtime core_reset_latency = 1410.0;
  realtime core_reset_landed, activate_at_landing;

  task automatic learn_refresh_phase();
    longint unsigned seen;
    realtime start;
    seen = sdram.refresh_commands;
    start = $realtime;
    while (sdram.refresh_commands == seen && $realtime - start < 20000.0) #100;
    if (sdram.refresh_commands == seen) fail("no AUTO REFRESH on the pins within 20 us of an idle SDRAM");
    refresh_phase = sdram.refresh_cycle;
    $display("kk_tb: %0.3f ns: refresh due at cycle %0d and every %0d cycles after it", $realtime, refresh_phase,
             REFRESH_INTERVAL);
  endtask

  // The RESET write is started so that the core reset lands the given time
  // before a refresh falls due, with the write's latency measured on the round before.
  task automatic core_reset_before_refresh(input int offset_ns);
    longint unsigned due, issued;
    realtime write_start;
    int index;

    wait_eviction_on_pins();
    due = refresh_phase + ((sdram.cycle - refresh_phase) / REFRESH_INTERVAL + 1) * REFRESH_INTERVAL;
    while (cycle_time(due) - real'(offset_ns) - core_reset_latency < $realtime + 100.0) due += REFRESH_INTERVAL;
    #(cycle_time(due) - real'(offset_ns) - core_reset_latency - $realtime);

    core_reset_landed = -1.0;
    fork
      begin
        @(posedge dut.core_reset);
        core_reset_landed = $realtime;
        activate_at_landing = sdram.last_activate_time;
      end
    join_none
    write_start = $realtime;
    fills_dropped = 1;
    reset_domain("core");
    core_rounds++;
    if (core_reset_landed < 0.0) begin
      fail("the core reset written through RESET never came");
      return;
    end
    core_reset_latency = core_reset_landed - write_start;

    // the first refresh at or after the cycle it fell due
    while (sdram.cycle < due + longint'(REFRESH_GAP_LIMIT) && refresh_cycles[$] < due) #100;
    index = refresh_cycles.size() - 1;
    while (index > 0 && refresh_cycles[index - 1] >= due) index--;
    issued = refresh_cycles[index];
    $display("kk_tb: %0.3f ns: core reset landed %0.0f ns before the refresh due at cycle %0d, %0.0f ns after the last ACTIVE; AUTO REFRESH %0d cycles after it fell due",
             $realtime, cycle_time(due) - core_reset_landed, due, core_reset_landed - activate_at_landing,
             longint'(issued) - longint'(due));
    if (core_reset_landed - activate_at_landing > 600.0)
      fail($sformatf("no ACTIVE on the pins for %0.0f ns before the core reset, so no move was under way",
                     core_reset_landed - activate_at_landing));
    else if (issued < due)
      fail($sformatf("no AUTO REFRESH within %0d cycles of the refresh due at cycle %0d", REFRESH_GAP_LIMIT, due));
    else if (issued - due > REFRESH_LATENESS)
      fail($sformatf("AUTO REFRESH %0d cycles after it fell due, with a core reset %0.0f ns before, at most %0d allowed",
                     longint'(issued) - longint'(due), cycle_time(due) - core_reset_landed, REFRESH_LATENESS));
    else passed++;
  endtask

  // An sdram reset with misses queued, and a link restart requested the given
  // time after the RESET write of the sdram reset began. Each sdram reset must
  // add exactly one to MOVER_RESTARTS. The first cycle after the rx reset is not
  // checked here, because the host has no credit left for a frame to put in it.
  task automatic sdram_reset_then_rx(input int offset_ns);
    logic [31:0] restarts_before, restarts_after;
    realtime start;

    read_register(REGISTER_MOVER_RESTARTS, restarts_before);
    wait_eviction_on_pins();
    sdram_resets++;
    sdram_reset_writes++;
    $display("kk_tb: %0.3f ns: reset of sdram through the RESET register, rx to follow %0d ns after", $realtime,
             offset_ns);
    start = $realtime;
    qspi.write_register(REGISTER_RESET, 32'h8);
    if ($realtime - start > real'(offset_ns))
      fail($sformatf("the RESET write took %0.0f ns, longer than the %0d ns before the next", $realtime - start,
                     offset_ns));
    else #(start + real'(offset_ns) - $realtime);
    fork
      watch_after_reset("rx");
    join_none
    $display("kk_tb: %0.3f ns: reset of rx through the RESET register", $realtime);
    qspi.write_register(REGISTER_RESET, 32'h1);
    wait_link_up();
    rx_rounds++;

    #2000;
    read_register(REGISTER_MOVER_RESTARTS, restarts_after);
    if (restarts_after - restarts_before != 32'd1)
      fail($sformatf("MOVER_RESTARTS advanced by %0d over an sdram reset with the link restart %0d ns later, 1 expected",
                     restarts_after - restarts_before, offset_ns));
    else passed++;
  endtask

  // Two RESET writes of the sdram domain, the second the given time after the
  // first, so that it lands among the first initialisation's refreshes. The
  // counter is read where no refresh is near, so that it must match the pins,
  // and MOVER_RESTARTS must advance once for every initialisation that completed.
  task automatic read_refreshes_quiet(output logic [31:0] counted, output longint unsigned seen);
    realtime next;
    next = sdram.last_refresh_time + real'(REFRESH_INTERVAL) * sdram.clock_period;
    if (next - $realtime < 4000.0) begin
      seen = sdram.refresh_commands;
      while (sdram.refresh_commands == seen && $realtime < next + 1000.0) #100;
    end
    while ($realtime - sdram.last_refresh_time < 1000.0) #100;
    seen = sdram.refresh_commands;
    read_register(REGISTER_SDRAM_REFRESHES, counted);
  endtask

  task automatic double_sdram_reset(input int offset_ns);
    logic [31:0] restarts_before, restarts_after, counted_before, counted_after;
    longint unsigned seen_before, seen_after, modes_before, modes_after, cuts_before;
    realtime start;
    string landing;

    read_refreshes_quiet(counted_before, seen_before);
    read_register(REGISTER_MOVER_RESTARTS, restarts_before);
    modes_before = sdram.mode_commands;
    cuts_before = cut_initialisations;
    start = $realtime;
    sdram_reset_writes++;
    qspi.write_register(REGISTER_RESET, 32'h8);
    if ($realtime - start > real'(offset_ns)) begin
      fail($sformatf("the RESET write took %0.0f ns, longer than the %0d ns before the next", $realtime - start,
                     offset_ns));
      return;
    end
    #(start + real'(offset_ns) - $realtime);
    sdram_reset_writes++;
    qspi.write_register(REGISTER_RESET, 32'h8);

    // the reset has landed once the write is over
    modes_after = sdram.mode_commands;
    start = $realtime;
    while (sdram.mode_commands == modes_after && $realtime - start < 10000.0) #100;
    if (sdram.mode_commands == modes_after) begin
      fail("no LOAD MODE REGISTER on the pins within 10 us of the second sdram reset");
      return;
    end

    read_refreshes_quiet(counted_after, seen_after);
    read_register(REGISTER_MOVER_RESTARTS, restarts_after);
    landing = "outside the first initialisation's refreshes";
    if (cut_initialisations != cuts_before)
      landing = $sformatf("after %0d refreshes of the first initialisation", cut_init_refreshes);
    $display("kk_tb: %0.3f ns: second sdram reset %0d ns after the first, %s; SDRAM_REFRESHES +%0d, AUTO REFRESH +%0d on the pins; MOVER_RESTARTS +%0d",
             $realtime, offset_ns, landing, counted_after - counted_before, seen_after - seen_before,
             restarts_after - restarts_before);
    if (counted_after - counted_before != 32'(seen_after - seen_before))
      fail($sformatf("SDRAM_REFRESHES advanced by %0d over two sdram resets %0d ns apart, %0d AUTO REFRESH commands seen on the pins",
                     counted_after - counted_before, offset_ns, seen_after - seen_before));
    else passed++;
    if (restarts_after - restarts_before != 32'(sdram.mode_commands - modes_before))
      fail($sformatf("MOVER_RESTARTS advanced by %0d over two sdram resets that completed %0d initialisations",
                     restarts_after - restarts_before, sdram.mode_commands - modes_before));
    else passed++;
  endtask
`endif

  // plusarg dispatch
  task automatic mover_checks_before_traffic();
`ifndef NETLIST
    int landed;
    if (core_reset_offsets.size() != 0) learn_refresh_phase();
    if (second_reset_offsets.size() == 0) return;
    landed = 0;
    foreach (second_reset_offsets[i]) begin
      int cuts;
      cuts = cut_initialisations;
      double_sdram_reset(second_reset_offsets[i]);
      if (cut_initialisations != cuts && cut_init_refreshes > 0 && cut_init_refreshes < 8) landed++;
    end
    $display("kk_tb: %0d of %0d second sdram resets landed among the first initialisation's refreshes", landed,
             second_reset_offsets.size());
    if (landed == 0) fail("no second sdram reset landed among the first initialisation's refreshes");
    finish_run();
`endif
  endtask

  task automatic mover_phase_action(input int phase, output bit handled);
    handled = 0;
`ifndef NETLIST
    if (phase_action[phase] != "reset") return;
    if (phase_argument[phase] == "core" && core_rounds < core_reset_offsets.size()) begin
      core_reset_before_refresh(core_reset_offsets[core_rounds]);
      handled = 1;
    end else if (phase_argument[phase] == "rx" && rx_rounds < rx_reset_offsets.size()) begin
      sdram_reset_then_rx(rx_reset_offsets[rx_rounds]);
      handled = 1;
    end
`endif
  endtask
