// The context store on the release clocks, with the cache's port B and the
// SDRAM model, timed at its core ports and on the SDRAM pins. Prints the
// figures of the SDRAM interface timing document's rate table.
module context_store_rates
  import kk_pkg::*;
#(
  parameter int CLEAR_CONTEXTS = 2048,
  parameter int MISSES = 64
);

  logic ref_clk = 1'b0;
  always #20.0 ref_clk = ~ref_clk;

  logic tx_eclk, sdram_clk, sdram_capture_clk, reg_clk, core_clk, link_pll_locked, core_pll_locked;

  clock_gen clocks (
    .ref_clk(ref_clk), .pll_reset(1'b0), .tx_eclk(tx_eclk), .sdram_clk(sdram_clk),
    .sdram_capture_clk(sdram_capture_clk), .reg_clk(reg_clk), .core_clk(core_clk),
    .link_pll_locked(link_pll_locked), .core_pll_locked(core_pll_locked)
  );

  // resets released a few cycles after both PLLs lock
  logic core_reset = 1'b1, sdram_reset = 1'b1;
  int core_count = 0, sdram_count = 0;

  always @(posedge core_clk) begin
    if (!(link_pll_locked && core_pll_locked)) core_count <= 0;
    else if (core_count < 16) core_count <= core_count + 1;
    core_reset <= core_count < 16;
  end

  always @(posedge sdram_clk) begin
    if (!(link_pll_locked && core_pll_locked)) sdram_count <= 0;
    else if (sdram_count < 16) sdram_count <= sdram_count + 1;
    sdram_reset <= sdram_count < 16;
  end

  // store, cache port b and part
  logic request_valid = 1'b0, request_ready, response_valid, restarted, store_ready;
  mover_request_t request;
  mover_response_t response;
  logic writeback_corrected, writeback_uncorrectable, refresh_event, inject_done;
  logic port_b_enable, port_b_write;
  logic [11:0] port_b_address;
  logic [287:0] port_b_write_data, port_b_read_data;
  logic sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0] sdram_dqm;
  logic [31:0] sdram_dq_out, sdram_dq_oe;
  wire [31:0] sdram_dq;

  context_store #(.CLEAR_CONTEXTS(CLEAR_CONTEXTS)) store (
    .core_clk(core_clk), .core_reset(core_reset),
    .request_valid(request_valid), .request(request), .request_ready(request_ready),
    .response_valid(response_valid), .response(response), .response_ready(1'b1),
    .restarted(restarted), .store_ready(store_ready),
    .writeback_corrected(writeback_corrected), .writeback_uncorrectable(writeback_uncorrectable),
    .sdram_clk(sdram_clk), .sdram_capture_clk(sdram_capture_clk), .sdram_reset(sdram_reset),
    .port_b_enable(port_b_enable), .port_b_write(port_b_write), .port_b_address(port_b_address),
    .port_b_write_data(port_b_write_data), .port_b_read_data(port_b_read_data),
    .sdram_clk_out(sdram_clk_pin), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_in(sdram_dq),
    .refresh_event(refresh_event),
    .inject_request(1'b0), .inject_setting('0), .inject_done(inject_done)
  );

  logic [255:0] no_data [8] = '{default: '0};
  logic [10:0] no_line [8] = '{default: '0};
  logic [7:0] ack;
  logic read_valid, read_beat, read_corrected, read_uncorrectable, store_done_valid;
  logic [2:0] read_engine, store_done_engine;
  logic [255:0] read_data;
  logic [10:0] store_done_line;
  logic corrected_event, uncorrectable_event, cache_inject_done;

  cache_data cache (
    .core_clk(core_clk), .core_reset(core_reset), .request('0), .write('0), .line(no_line),
    .write_data(no_data), .ack(ack), .read_valid(read_valid), .read_engine(read_engine),
    .read_beat(read_beat), .read_data(read_data), .read_corrected(read_corrected),
    .read_uncorrectable(read_uncorrectable), .store_done_valid(store_done_valid),
    .store_done_engine(store_done_engine), .store_done_line(store_done_line),
    .corrected_event(corrected_event), .uncorrectable_event(uncorrectable_event),
    .inject_request(1'b0), .inject_setting('0), .inject_done(cache_inject_done),
    .sdram_clk(sdram_clk), .sdram_reset(sdram_reset), .port_b_enable(port_b_enable),
    .port_b_write(port_b_write), .port_b_address(port_b_address),
    .port_b_write_data(port_b_write_data), .port_b_read_data(port_b_read_data)
  );

  for (genvar index = 0; index < 32; index++) begin : dq_buffers
    assign sdram_dq[index] = sdram_dq_oe[index] ? sdram_dq_out[index] : 1'bz;
  end

  sdram_model part (
    .clk(sdram_clk_pin), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // commands on the pins, counted in sdram cycles
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  logic [3:0] command;
  assign command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};

  longint cycle = 0;
  longint last_active = -1, last_refresh = -1;
  int actives = 0, refreshes = 0;
  int refresh_to_active_min = 1 << 30;
  bit timing_actives = 0;
  longint timing_since = 0;
  int active_gaps [int];

  always @(posedge sdram_clk_pin) begin
    cycle <= cycle + 1;
    if (command == COMMAND_ACTIVE) begin
      actives <= actives + 1;
      if (last_refresh >= 0 && last_refresh > last_active && cycle - last_refresh < refresh_to_active_min)
        refresh_to_active_min <= int'(cycle - last_refresh);
      if (timing_actives && last_active >= timing_since && !(last_refresh > last_active))
        active_gaps[int'(cycle - last_active)] = active_gaps.exists(int'(cycle - last_active)) ?
          active_gaps[int'(cycle - last_active)] + 1 : 1;
      last_active <= cycle;
    end
    if (command == COMMAND_REFRESH) begin
      refreshes <= refreshes + 1;
      last_refresh <= cycle;
    end
  end

  // requests
  int failures = 0;
  realtime response_time [$];
  mover_response_t responses [$];

  always @(posedge core_clk)
    if (!core_reset && response_valid) begin
      response_time.push_back($realtime);
      responses.push_back(response);
    end

  // ready is looked at on the falling edge, clear of the rising edge that takes the request
  task automatic send(input mover_kind_t kind, input int line, input int context_number, output realtime taken);
    request <= '{kind: kind, line: LINE_BITS'(line), context_number: CONTEXT_BITS'(context_number)};
    request_valid <= 1'b1;
    do @(negedge core_clk); while (!request_ready);
    @(posedge core_clk);
    taken = $realtime;
    request_valid <= 1'b0;
  endtask

  task automatic expect_responses(input int count);
    realtime start = $realtime;
    while (responses.size() < count && $realtime - start < 1.0e6) @(posedge core_clk);
    if (responses.size() < count) begin
      $display("FAIL %0d of %0d responses after 1 ms", responses.size(), count);
      failures++;
    end
  endtask

  // one request on an idle store, request taken to response at the core
  task automatic single(input mover_kind_t kind, input string name);
    realtime taken;
    repeat (400) @(posedge core_clk);
    responses.delete();
    response_time.delete();
    send(kind, 17, 1234, taken);
    expect_responses(1);
    if (responses.size() == 1) begin
      if (responses[0].kind != kind || responses[0].line != 11'd17) begin
        $display("FAIL %s answered with kind %0d line %0d", name, responses[0].kind, responses[0].line);
        failures++;
      end
      $display("one %s, request to response at the core: %0.1f ns, %0.1f sdram cycles", name,
               response_time[0] - taken, (response_time[0] - taken) / 10.0);
    end
  endtask

  // misses with write-back queued back to back; the interval between
  // consecutive fill responses that no refresh falls into is one miss
  task automatic back_to_back(input int banks, input string name);
    realtime taken;
    realtime intervals [$];
    int refreshes_before;
    repeat (400) @(posedge core_clk);
    responses.delete();
    response_time.delete();
    refreshes_before = refreshes;
    active_gaps.delete();
    timing_since = cycle;
    timing_actives = 1;
    for (int miss = 0; miss < MISSES; miss++) begin
      send(MOVER_EVICT, miss % 64, 4 * (2 * miss) + (miss % banks), taken);
      send(MOVER_FILL, miss % 64, 4 * (2 * miss + 1) + (miss % banks), taken);
    end
    expect_responses(2 * MISSES);
    timing_actives = 0;
    foreach (active_gaps[gap])
      $display("  ACTIVE to ACTIVE on %s, no refresh between: %0d cycles, %0d times", name, gap, active_gaps[gap]);
    for (int index = 3; index + 2 < responses.size(); index += 2)
      intervals.push_back(response_time[index + 2] - response_time[index]);
    intervals.sort();
    $display("misses with write-back back to back on %s: %0.1f sdram cycles a miss (median of %0d), %0.1f to %0.1f, %0d refreshes",
             name, intervals[intervals.size() / 2] / 10.0, intervals.size(), intervals[0] / 10.0,
             intervals[intervals.size() - 1] / 10.0, refreshes - refreshes_before);
    for (int index = 0; index < responses.size(); index++)
      if (responses[index].kind != (index % 2 ? MOVER_FILL : MOVER_EVICT)) begin
        $display("FAIL back to back on %s: response %0d has kind %0d", name, index, responses[index].kind);
        failures++;
      end
  endtask

  initial begin
    longint clear_start, clear_end;
    int clear_actives, clear_refreshes, expected_clear;

    // clear after configuration, from the first ACTIVE to the last
    wait (!sdram_reset);
    wait (actives > 0);
    clear_start = last_active;
    clear_refreshes = refreshes;
    clear_actives = actives;
    wait (store_ready);
    clear_end = last_active;
    clear_actives = actives - clear_actives + 1;
    clear_refreshes = refreshes - clear_refreshes;
    if (!$value$plusargs("expect_clear=%d", expected_clear)) expected_clear = CLEAR_CONTEXTS;
    if (clear_actives != expected_clear) begin
      $display("FAIL the clear issued %0d ACTIVE commands for %0d contexts", clear_actives, expected_clear);
      failures++;
    end
    $display("clear of %0d contexts: %0d sdram cycles from first to last ACTIVE, %0d refreshes, %0.2f cycles a context, %0.1f ms for 262,144",
             CLEAR_CONTEXTS, clear_end - clear_start, clear_refreshes,
             real'(clear_end - clear_start) / (CLEAR_CONTEXTS - 1),
             real'(clear_end - clear_start) / (CLEAR_CONTEXTS - 1) * 262144.0 * 10.0e-6);
    wait (request_ready);

    single(MOVER_FILL, "FILL");
    single(MOVER_EVICT, "EVICT");
    back_to_back(1, "one bank");
    back_to_back(4, "four banks");
    $display("refresh to the next ACTIVE: %0d sdram cycles at least", refresh_to_active_min);

    if (failures == 0) $display("context_store_rates : passed");
    else $display("context_store_rates : FAILED (%0d)", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("context_store_rates : FAILED (time-out)");
    $finish;
  end

endmodule
