`timescale 1ns / 1ps

module engine_tb;
  import kk_pkg::*;

  localparam int MAX_IMAGES = 12;
  localparam int RELEASE_WORDS = 644;
  localparam int PAYLOAD_BYTES = 1 << 21;
  localparam int REBUILD_CYCLES = 512;

  // port A of the cache acknowledges a beat a cycle after the request at the
  // earliest and returns load data six cycles after each acknowledge. behind
  // seven other engines the round-robin arbiter grants at most 14 cycles
  // later, and port B has a RAM port of its own. draws reach about twice
  // that, so the engine is run well past any wait that the core gives it.
  localparam int READ_PIPELINE = 6;
  localparam int LATENCY_LEAST = 1 + READ_PIPELINE;
  localparam int LATENCY_CORE = LATENCY_LEAST + 2 * 7;
  localparam int LATENCY_BOUND = 40;
  localparam int GRANT_BOUND = LATENCY_BOUND - READ_PIPELINE;

  // stalls of the testbench's own ports
  localparam int COPY_START_MAX = 30;
  localparam int COPY_PAUSE_RUN = 8;
  localparam int COPY_DONE_MAX = 6;
  localparam int VERDICT_STALL_RUN = 200;

  // wait limits in cycles, with the 266 cycles of a table rebuild after a reset
  localparam int ACCEPT_LIMIT = 2;
  localparam int LOAD_REQUEST_LIMIT = 16;
  localparam int SCAN_OVERHEAD = 16;
  // a store can wait for the next job's load to take its two beats
  localparam int STORE_REQUEST_LIMIT = 8 + GRANT_BOUND + 1;
  localparam int VERDICT_OFFER_LIMIT = 4;
  localparam int IDLE_LIMIT = 4;
  localparam int REBUILD_LIMIT = 266;
  localparam int BROADCAST_SETTLE = 2;
  localparam int WAIT_SLACK = 64;

  // ecc flags of a load, numbered as in the stimulus
  localparam int ECC_NONE = 0;
  localparam int ECC_CORRECTED_0 = 1;
  localparam int ECC_CORRECTED_1 = 2;
  localparam int ECC_UNCORRECTABLE_0 = 3;
  localparam int ECC_UNCORRECTABLE_1 = 4;
  localparam int ECC_BOTH = 5;

  // dispatch that a job asks for
  localparam int DISPATCH_ANY = 0;
  localparam int DISPATCH_FOLLOW = 1;
  localparam int DISPATCH_LOAD = 2;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;

  always #5.5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // engine ports
  logic job_valid = 1'b0;
  engine_job_t job = '0;
  logic job_ready;
  logic [1:0] half_busy;
  logic idle;
  logic pbuf_write_enable = 1'b0;
  logic [8:0] pbuf_write_address = '0;
  logic [63:0] pbuf_write_data = '0;
  logic copy_done = 1'b0;
  logic copy_done_half = 1'b0;
  logic cache_request, cache_write;
  logic [LINE_BITS-1:0] cache_line;
  logic [255:0] cache_write_data;
  logic cache_ack = 1'b0;
  logic cache_read_valid = 1'b0;
  logic cache_read_beat = 1'b0;
  logic [255:0] cache_read_data = '0;
  logic cache_read_corrected = 1'b0;
  logic cache_read_uncorrectable = 1'b0;
  logic verdict_valid;
  verdict_t verdict;
  logic verdict_ready = 1'b0;
  logic config_write = 1'b0;
  logic [9:0] config_address = '0;
  logic [31:0] config_data = '0;
  logic [31:0] generation = '0;

  engine #(.INDEX(0)) dut (
    .clk,
    .reset,
    .job_valid,
    .job,
    .job_ready,
    .half_busy,
    .idle,
    .pbuf_write_enable,
    .pbuf_write_address,
    .pbuf_write_data,
    .copy_done,
    .copy_done_half,
    .cache_request,
    .cache_write,
    .cache_line,
    .cache_write_data,
    .cache_ack,
    .cache_read_valid,
    .cache_read_beat,
    .cache_read_data,
    .cache_read_corrected,
    .cache_read_uncorrectable,
    .verdict_valid,
    .verdict,
    .verdict_ready,
    .config_write,
    .config_address,
    .config_data,
    .generation
  );

  // results
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // a wait past its limit ends the run, because a stalled engine would hold
  // every later job until the time-out
  function automatic void give_up(string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
    $display("engine_tb : FAILED, %0d errors, stopped at cycle %0d", errors, cycle);
    $finish;
  endfunction

  // stimulus files
  string directory;
  int seed;
  logic [31:0] image_words [MAX_IMAGES * IMAGE_WORDS];
  int image_length [MAX_IMAGES];
  logic [7:0] payload [PAYLOAD_BYTES];
  int current_image = -1;

  // job records; the queues hold record indices
  typedef struct {
    logic [15:0] sequence_number;
    logic [CONTEXT_BITS-1:0] context_number;
    logic [LINE_BITS-1:0] line;
    logic flow_start;
    logic skip_load;
    logic half;
    int ecc;
    int dispatch;
    int length;
    int offset;
    verdict_t expected;
    logic [63:0] positions;
    logic [31:0] state;
    logic [63:0] word2;
    bit store_acked;
    bit finished;
    int accept_cycle;
    bit copied;
    int load_request_cycle;
    int load_return_cycle;
    int scan_start_cycle;
    int scan_end_cycle;
    int store_request_cycle;
    int store_ack_cycle;
    int offer_cycle;
  } job_record_t;

  job_record_t records[$];
  int copy_queue[$];
  int load_queue[$];
  int store_queue[$];
  int verdict_queue[$];
  int in_flight[$];
  int last_accepted = -1;

  // coverage tallies
  int count_jobs = 0;
  int count_verdicts = 0;
  int count_stores = 0;
  int count_loads = 0;
  int count_skips = 0;
  int count_forced_follow = 0;
  int count_forced_load = 0;
  int count_dispatch_missed = 0;
  int count_ecc = 0;
  int count_table_checks = 0;
  int count_resets = 0;
  int count_lost = 0;
  int count_stalled = 0;
  int count_reset_offers = 0;
  int count_first_cycle = 0;

  // stall settings, redrawn every few thousand cycles
  int verdict_stall_percent = 0;
  int copy_pause_percent = 0;
  int issue_gap_max = 0;
  int copy_start_max = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  initial begin
    int period;
    forever begin
      verdict_stall_percent = pick(0, 3) == 0 ? 0 : (pick(0, 1) == 0 ? pick(10, 50) : pick(80, 98));
      copy_pause_percent = pick(0, 2) == 0 ? 0 : pick(10, 70);
      issue_gap_max = pick(0, 2) == 0 ? 0 : pick(1, 40);
      copy_start_max = pick(0, 1) == 0 ? 0 : pick(1, COPY_START_MAX);
      period = pick(200, 3000);
      repeat (period) @(posedge clk);
    end
  end

  // context lines behind port A, two beats each
  logic [255:0] memory [LINES][2];

  initial
    for (int line = 0; line < LINES; line++) begin
      memory[line][0] = '0;
      memory[line][1] = '0;
    end

  // word 2 holds the generation, poisoned, the next-event index and the closed mask
  function automatic logic [255:0] context_beat(logic [63:0] positions, logic [31:0] state, logic [31:0] offset,
                                                logic [63:0] word2);
    return {64'd0, word2, offset, state, positions};
  endfunction

  // payload copy, one job at a time in acceptance order
  typedef enum {
    COPY_IDLE,
    COPY_START,
    COPY_DATA,
    COPY_DONE
  } copy_state_t;

  copy_state_t copy_state = COPY_IDLE;
  int copy_record, copy_dword, copy_wait, copy_paused;

  function automatic logic [63:0] payload_dword(int record_index, int dword);
    logic [63:0] value;
    for (int index = 0; index < 8; index++) begin
      int offset = 8 * dword + index;
      logic [7:0] data;
      // bytes past the end are junk that the engine must not scan
      data = offset < records[record_index].length ? payload[records[record_index].offset + offset]
                                                   : 8'($urandom);
      value[8 * (7 - index) +: 8] = data;
    end
    return value;
  endfunction

  always @(posedge clk) begin
    pbuf_write_enable <= 1'b0;
    pbuf_write_data <= 64'($urandom) << 32 | 64'($urandom);
    copy_done <= 1'b0;
    copy_done_half <= 1'($urandom);
    if (reset) begin
      copy_state <= COPY_IDLE;
    end else case (copy_state)
      COPY_IDLE:
        if (copy_queue.size() != 0) begin
          copy_record <= copy_queue.pop_front();
          copy_wait <= pick(0, copy_start_max);
          copy_dword <= 0;
          copy_paused <= 0;
          copy_state <= COPY_START;
        end
      COPY_START:
        if (copy_wait > 0) copy_wait <= copy_wait - 1;
        else copy_state <= COPY_DATA;
      COPY_DATA:
        if (copy_pause_percent == 0 || copy_paused == COPY_PAUSE_RUN || pick(1, 100) > copy_pause_percent) begin
          copy_paused <= 0;
          pbuf_write_enable <= 1'b1;
          pbuf_write_address <= {records[copy_record].half, 8'(copy_dword)};
          pbuf_write_data <= payload_dword(copy_record, copy_dword);
          copy_dword <= copy_dword + 1;
          if (copy_dword == (records[copy_record].length - 1) / 8) begin
            copy_wait <= pick(0, 1) == 0 ? 0 : pick(1, COPY_DONE_MAX);
            copy_state <= COPY_DONE;
          end
        end else copy_paused <= copy_paused + 1;
      COPY_DONE:
        if (copy_wait > 0) copy_wait <= copy_wait - 1;
        else begin
          copy_done <= 1'b1;
          copy_done_half <= records[copy_record].half;
          records[copy_record].copied = 1'b1;
          copy_state <= COPY_IDLE;
        end
    endcase
  end

  // cache port A: each access waits for a drawn grant, takes two
  // acknowledged beats in a row, and a load returns each beat six cycles
  // after its acknowledge, as the cache pipeline does
  typedef enum {
    PORT_IDLE,
    PORT_WAIT,
    PORT_BEAT0,
    PORT_BEAT1
  } port_state_t;

  typedef struct {
    int due;
    logic beat;
    logic [255:0] data;
    logic corrected;
    logic uncorrectable;
    int record;
  } read_return_t;

  port_state_t port_state = PORT_IDLE;
  int port_wait;
  logic port_write;
  logic [LINE_BITS-1:0] port_line;
  logic [255:0] port_beat0;
  int port_ecc, port_load, port_record;
  int port_request_cycle, port_latency;
  bit port_withheld;
  read_return_t read_returns[$];

  // latency draws, set per seed
  localparam int LONG_PERCENTS [4] = '{70, 5, 95, 30};
  int long_percent;
  int read_count = 0;
  int read_at_least = 0;
  int read_long = 0;
  int read_least = 1 << 30;
  int read_most = 0;
  int read_total = 0;
  int store_count = 0;
  int store_least = 1 << 30;
  int store_most = 0;
  int store_total = 0;

  // planted stalls
  string break_name = "";
  int load_number = 0;
  bit withhold_next = 1'b0;
  localparam int BREAK_LOAD = 3;

  function automatic int draw_latency();
    if (pick(1, 100) <= long_percent) return pick(LATENCY_CORE + 1, LATENCY_BOUND);
    return pick(0, 1) == 0 ? LATENCY_LEAST : pick(LATENCY_LEAST, LATENCY_CORE);
  endfunction

  function automatic logic [255:0] corrupt(logic [255:0] data);
    for (int flip = 0; flip < 4; flip++) begin
      int bit_index = int'($urandom_range(255));
      data[bit_index] = !data[bit_index];
    end
    data[160] ^= 1'($urandom);
    data[128 +: 32] ^= 32'($urandom);
    return data;
  endfunction

  function automatic void start_read(logic beat, logic [255:0] data, int ecc, int record);
    read_return_t entry;
    entry.due = cycle + READ_PIPELINE - 1;
    entry.beat = beat;
    entry.corrected = beat ? ecc == ECC_CORRECTED_1 : ecc == ECC_CORRECTED_0 || ecc == ECC_BOTH;
    entry.uncorrectable = beat ? ecc == ECC_UNCORRECTABLE_1 || ecc == ECC_BOTH : ecc == ECC_UNCORRECTABLE_0;
    entry.data = entry.uncorrectable ? corrupt(data) : data;
    entry.record = record;
    read_returns.push_back(entry);
  endfunction

  function automatic void finish_store(logic [LINE_BITS-1:0] line, logic [255:0] beat0, logic [255:0] beat1);
    int index;
    logic [255:0] expected;
    if (store_queue.size() == 0) begin
      fail($sformatf("store to line %0d with no job waiting for one", line));
      return;
    end
    index = store_queue.pop_front();
    expected = context_beat(records[index].positions, records[index].state, records[index].expected.flow_offset,
                            records[index].word2);
    if (line != records[index].line)
      fail($sformatf("job %0h stored to line %0d, expected line %0d", records[index].sequence_number, line,
                     records[index].line));
    if (beat0[191:161] !== expected[191:161])
      fail($sformatf("job %0h stored next event %0d and closed mask %h, expected %0d and %h",
                     records[index].sequence_number, beat0[166:161], beat0[182:167], expected[166:161],
                     expected[182:167]));
    if (beat0 !== expected)
      fail($sformatf("job %0h stored beat 0 %h, expected %h", records[index].sequence_number, beat0, expected));
    if (beat1 !== '0)
      fail($sformatf("job %0h stored beat 1 %h, expected zero", records[index].sequence_number, beat1));
    records[index].store_acked = 1'b1;
    records[index].store_ack_cycle = cycle;
    count_stores++;
  endfunction

  always @(posedge clk) begin
    cache_read_valid <= 1'b0;
    cache_read_beat <= 1'($urandom);
    cache_read_data <= {8{$urandom}};
    cache_read_corrected <= 1'($urandom);
    cache_read_uncorrectable <= 1'($urandom);
    if (reset) begin
      port_state <= PORT_IDLE;
      cache_ack <= 1'b0;
      read_returns.delete();
      // a withheld load lost in a reset is withheld again on the next one
      if (port_withheld) withhold_next = 1'b1;
      port_withheld = 1'b0;
    end else begin
      if (read_returns.size() != 0 && read_returns[0].due == cycle) begin
        cache_read_valid <= 1'b1;
        cache_read_beat <= read_returns[0].beat;
        cache_read_data <= read_returns[0].data;
        cache_read_corrected <= read_returns[0].corrected;
        cache_read_uncorrectable <= read_returns[0].uncorrectable;
        if (read_returns[0].beat && read_returns[0].record >= 0)
          records[read_returns[0].record].load_return_cycle = cycle + 1;
        void'(read_returns.pop_front());
      end

      case (port_state)
        PORT_IDLE:
          if (cache_request) begin
            port_request_cycle = cycle;
            port_write = cache_write;
            port_line = cache_line;
            port_record = -1;
            if (port_write) begin
              if (store_queue.size() != 0 && records[store_queue[0]].store_request_cycle < 0)
                records[store_queue[0]].store_request_cycle = cycle;
            end else begin
              // two queued jobs that load are never of one flow, so the line names the job
              port_load = -1;
              foreach (load_queue[index])
                if (port_load < 0 && records[load_queue[index]].line == port_line) port_load = index;
              if (port_load >= 0) begin
                port_record = load_queue[port_load];
                records[port_record].load_request_cycle = cycle;
              end
              load_number++;
              port_withheld = break_name == "load_data" && (load_number == BREAK_LOAD || withhold_next);
              if (port_withheld) withhold_next = 1'b0;
            end
            port_wait = draw_latency() - READ_PIPELINE - 1;
            if (port_wait == 0) begin
              cache_ack <= 1'b1;
              port_state <= PORT_BEAT0;
            end else port_state <= PORT_WAIT;
          end
        PORT_WAIT: begin
          if (!cache_request) fail("port A request dropped before its grant");
          if (cache_write != port_write || cache_line != port_line)
            fail("port A write or line changed while the request waited for its grant");
          port_wait = port_wait - 1;
          if (port_wait == 0) begin
            cache_ack <= 1'b1;
            port_state <= PORT_BEAT0;
          end
        end
        PORT_BEAT0: begin
          if (cache_write != port_write || cache_line != port_line)
            fail("port A write or line changed between the request and the first beat");
          port_beat0 = cache_write_data;
          if (port_write) begin
            memory[port_line][0] = cache_write_data;
            port_latency = cycle - port_request_cycle;
            store_count++;
            store_total += port_latency;
            if (port_latency < store_least) store_least = port_latency;
            if (port_latency > store_most) store_most = port_latency;
          end else begin
            port_ecc = ECC_NONE;
            if (port_record < 0) fail($sformatf("load of line %0d, which no queued job needs", port_line));
            else port_ecc = records[port_record].ecc;
            if (!port_withheld) start_read(1'b0, memory[port_line][0], port_ecc, -1);
            port_latency = cycle + READ_PIPELINE - port_request_cycle;
            read_count++;
            read_total += port_latency;
            read_at_least += port_latency == LATENCY_LEAST;
            read_long += port_latency > LATENCY_CORE;
            if (port_latency < read_least) read_least = port_latency;
            if (port_latency > read_most) read_most = port_latency;
          end
          port_state <= PORT_BEAT1;
        end
        PORT_BEAT1: begin
          cache_ack <= 1'b0;
          port_state <= PORT_IDLE;
          if (cache_write != port_write || cache_line != port_line)
            fail("port A write or line changed between the two beats");
          if (port_write) begin
            memory[port_line][1] = cache_write_data;
            finish_store(port_line, port_beat0, cache_write_data);
          end else begin
            if (!port_withheld) start_read(1'b1, memory[port_line][1], port_ecc, port_record);
            if (port_load >= 0) begin
              load_queue.delete(port_load);
              count_loads++;
              count_ecc += port_ecc != ECC_NONE;
            end
          end
        end
      endcase
    end
  end

  // verdicts
  function automatic string show(verdict_t value);
    return $sformatf("sequence %h status %h context %h first %0d rule %0d bitmap %h offset %h count %h length %0d flow_offset %h",
                     value.sequence_number, value.status, value.context_number, value.first_valid, value.first_rule,
                     value.rule_bitmap, value.first_offset, value.match_count, value.length, value.flow_offset);
  endfunction

  int verdict_held = 0;

  always @(posedge clk) begin
    logic ready;
    ready = verdict_stall_percent == 0 || verdict_held == VERDICT_STALL_RUN || pick(1, 100) > verdict_stall_percent;
    verdict_ready <= ready;
    verdict_held <= ready ? 0 : verdict_held + 1;
    if (!reset && verdict_valid && verdict_queue.size() != 0 && records[verdict_queue[0]].offer_cycle < 0)
      records[verdict_queue[0]].offer_cycle = cycle;
    if (!reset && verdict_valid && verdict_ready) begin
      int index;
      if (verdict_queue.size() == 0) fail("verdict with no job outstanding");
      else begin
        index = verdict_queue.pop_front();
        if (verdict !== records[index].expected)
          fail($sformatf("job %0h verdict\n    got      %s\n    expected %s", records[index].sequence_number,
                         show(verdict), show(records[index].expected)));
        if (!records[index].store_acked)
          fail($sformatf("job %0h verdict before its context store", records[index].sequence_number));
        records[index].finished = 1'b1;
        count_verdicts++;
      end
    end
  end

  // scan start and end, seen inside the engine
  function automatic int running_record(logic [15:0] sequence_number);
    foreach (in_flight[index])
      if (!records[in_flight[index]].finished && records[in_flight[index]].sequence_number == sequence_number)
        return in_flight[index];
    return -1;
  endfunction

  always @(posedge clk)
    if (!reset) begin
      int index;
      if (dut.feed_start) begin
        index = running_record(dut.slot_job[dut.start_candidate].sequence_number);
        if (index >= 0) records[index].scan_start_cycle = cycle;
      end
      if (dut.release_slot) begin
        index = running_record(dut.run_sequence);
        if (index >= 0) records[index].scan_end_cycle = cycle;
      end
    end

  // wait limits
  function automatic bit loads(int index);
    return !records[index].flow_start && !records[index].skip_load;
  endfunction

  // each term is the most that a step can take with the stalls above, so a
  // job that is oldest must have its verdict taken within the sum
  function automatic int job_budget(int index);
    int length = records[index].length;
    int budget;
    budget = COPY_START_MAX + (length + 7) / 8 * (COPY_PAUSE_RUN + 1) + COPY_DONE_MAX + 2;
    if (loads(index)) budget += LOAD_REQUEST_LIMIT + LATENCY_BOUND + 1;
    budget += length + SCAN_OVERHEAD;
    budget += STORE_REQUEST_LIMIT + GRANT_BOUND + 1;
    budget += VERDICT_OFFER_LIMIT + VERDICT_STALL_RUN + 1;
    return budget;
  endfunction

  function automatic int outstanding_budget();
    int budget = WAIT_SLACK;
    foreach (in_flight[index])
      if (!records[in_flight[index]].finished) budget += job_budget(in_flight[index]);
    if (!dut.tables_ready) budget += REBUILD_LIMIT;
    return budget;
  endfunction

  function automatic string job_name(int index);
    return $sformatf("job %0d (sequence 0x%0h)", index, records[index].sequence_number);
  endfunction

  function automatic string job_stage(int index);
    if (loads(index) && records[index].load_request_cycle < 0) return "waiting for the engine's load request";
    if (loads(index) && records[index].load_return_cycle < 0) return "waiting for its load data";
    if (!records[index].copied) return "waiting for its payload copy";
    if (!dut.tables_ready) return "waiting for the table rebuild";
    if (records[index].scan_start_cycle < 0) return "waiting for its scan to start";
    if (records[index].scan_end_cycle < 0) return "in scan";
    if (records[index].store_request_cycle < 0) return "waiting for the engine's store request";
    if (!records[index].store_acked) return "waiting for its store acknowledge";
    if (records[index].offer_cycle < 0) return "waiting for the engine to offer its verdict";
    return "waiting for its verdict to be taken";
  endfunction

  function automatic string engine_state();
    string phase, start_register, port;
    logic scanning;
    scanning = dut.feeding;
    for (int stage = 0; stage < 5; stage++) scanning |= dut.token[stage].valid;
    if (!dut.tables_ready) phase = "in table rebuild";
    else if (dut.load_busy && !dut.load_ready) phase = "waiting for load data";
    else if (scanning) phase = "in scan";
    else if (int'(dut.finish_state) == 1) phase = "storing a context";
    else if (int'(dut.finish_state) == 2) phase = "offering a verdict";
    else if (dut.slot_valid != '0) phase = "holding jobs not started";
    else phase = "empty";
    start_register = "free";
    if (dut.load_busy && dut.load_ready) start_register = "loaded";
    else if (dut.load_busy) start_register = "loading";
    port = "idle";
    if (dut.port_busy && dut.port_write) port = "storing";
    else if (dut.port_busy) port = "loading";
    return $sformatf("engine %s (slots %b, started %b, copied %b, start register %s, port A %s)", phase, dut.slot_valid,
                     dut.slot_started, dut.slot_copied, start_register, port);
  endfunction

  function automatic string builder_state();
    return $sformatf("enable tables at block %0d of %0d with %0d received, trigger tables at block %0d of %0d with %0d received",
                     dut.automaton.enable_build.read_block, POSITIONS / 4, dut.automaton.enable_build.limit,
                     dut.automaton.trigger_build.read_block, STATES / 4, dut.automaton.trigger_build.limit);
  endfunction

  // the oldest job and the waits on it
  int watched = -1;
  int watched_since = 0;
  int watched_limit = 0;
  int wait_most = 0;
  int wait_most_limit = 1;

  always @(posedge clk) begin
    while (in_flight.size() != 0 && records[in_flight[0]].finished) begin
      if (in_flight[0] == watched && (cycle - watched_since) * wait_most_limit > wait_most * watched_limit) begin
        wait_most = cycle - watched_since;
        wait_most_limit = watched_limit;
      end
      void'(in_flight.pop_front());
    end
    if (!reset && idle)
      foreach (in_flight[index])
        if (records[in_flight[index]].accept_cycle <= cycle && !records[in_flight[index]].finished) begin
          fail($sformatf("engine idle with job %0h outstanding", records[in_flight[index]].sequence_number));
          break;
        end
    if (!reset && verdict_valid && !verdict_ready && in_flight.size() > 1) count_stalled++;

    if (reset || in_flight.size() == 0) watched = -1;
    else begin
      int oldest, start;
      oldest = in_flight[0];
      if (oldest != watched) begin
        watched = oldest;
        watched_since = cycle;
        watched_limit = job_budget(oldest) + (dut.tables_ready ? 0 : REBUILD_LIMIT);
      end
      start = records[oldest].accept_cycle > watched_since ? records[oldest].accept_cycle : watched_since;
      if (loads(oldest) && records[oldest].load_request_cycle < 0 && cycle - start > LOAD_REQUEST_LIMIT)
        give_up($sformatf("no load request for %s after %0d cycles, %s", job_name(oldest), LOAD_REQUEST_LIMIT,
                          engine_state()));
      if (records[oldest].scan_end_cycle >= 0 && records[oldest].store_request_cycle < 0
          && cycle - records[oldest].scan_end_cycle > STORE_REQUEST_LIMIT)
        give_up($sformatf("no store request for %s %0d cycles after its scan ended, %s", job_name(oldest),
                          STORE_REQUEST_LIMIT, engine_state()));
      if (records[oldest].store_acked && records[oldest].offer_cycle < 0
          && cycle - records[oldest].store_ack_cycle > VERDICT_OFFER_LIMIT)
        give_up($sformatf("no verdict offered for %s %0d cycles after its store, %s", job_name(oldest),
                          VERDICT_OFFER_LIMIT, engine_state()));
      if (cycle - watched_since > watched_limit)
        give_up($sformatf("no verdict for %s after %0d cycles, %s, %s", job_name(oldest), watched_limit,
                          job_stage(oldest), engine_state()));
    end
  end

  // table check by hierarchical reads
  logic table_check = 1'b0;
  int table_check_at = -1;
  int checked_image = -1;

  always @(posedge clk)
    if (table_check_at == cycle) table_check <= 1'b1;
    else table_check <= 1'b0;

  function automatic logic [31:0] word_of(int address);
    return image_words[checked_image * IMAGE_WORDS + address];
  endfunction

  function automatic logic [31:0] pred_word(int position);
    return word_of(512 + position);
  endfunction

  function automatic logic [63:0] trig_word(int state);
    return {word_of(577 + 2 * state), word_of(576 + 2 * state)};
  endfunction

  // bit j of entry a is set when a shares a set bit with row j of the group
  function automatic logic [3:0] table_entry(logic [3:0] address, logic [3:0] row0, logic [3:0] row1,
                                             logic [3:0] row2, logic [3:0] row3);
    return {|(address & row3), |(address & row2), |(address & row1), |(address & row0)};
  endfunction

  // run-time bounds, because an unrolled check takes longer to compile than to run
  int class_rows = 256;
  int position_blocks = POSITIONS / 4;
  int state_blocks = STATES / 4;

  // a class RAM holds bits 15:0 of row r in 18-bit word r and bits 31:16 in
  // word 512 + r, each word as two 9-bit bytes of the block RAM model
  function automatic logic [31:0] class_word(bit high, int row);
    logic [8:0] bytes [4];
    for (int part = 0; part < 4; part++) begin
      int address = 2 * (row + 512 * (part / 2)) + part % 2;
      bytes[part] = high ? dut.automaton.class_high.memory.memory[address]
                         : dut.automaton.class_low.memory.memory[address];
    end
    return {bytes[3][6:0], bytes[2], bytes[1][6:0], bytes[0]};
  endfunction

  always @(posedge clk)
    if (table_check) begin
      count_table_checks++;
      if (dut.automaton.first !== {word_of(641), word_of(640)}) fail("first differs from the image");
      if (dut.automaton.sticky !== word_of(642)) fail("sticky differs from the image");
      if (dut.automaton.init !== word_of(643)) fail("init differs from the image");
      for (int b = 0; b < class_rows; b++) begin
        if (class_word(0, b) !== word_of(2 * b))
          fail($sformatf("class[%0d][31:0] is %h, image word %h", b, class_word(0, b), word_of(2 * b)));
        if (class_word(1, b) !== word_of(2 * b + 1))
          fail($sformatf("class[%0d][63:32] is %h, image word %h", b, class_word(1, b), word_of(2 * b + 1)));
      end
    end

  // the LUT-RAM tables are copied out a cycle before the check
  logic [63:0] enable_contents [POSITIONS / 4][STATES / 4];
  logic [63:0] trigger_contents [STATES / 4][POSITIONS / 4];

  for (genvar block = 0; block < POSITIONS / 4; block++) begin : enable_copy
    for (genvar group = 0; group < STATES / 4; group++) begin : groups
      always @(posedge clk)
        if (table_check_at == cycle)
          for (int address = 0; address < 16; address++)
            enable_contents[block][group][4 * address +: 4] <=
              dut.automaton.enable_blocks[block].groups[group].table_ram.entry.entry[address];
    end
  end

  for (genvar block = 0; block < STATES / 4; block++) begin : trigger_copy
    for (genvar group = 0; group < POSITIONS / 4; group++) begin : groups
      always @(posedge clk)
        if (table_check_at == cycle)
          for (int address = 0; address < 16; address++)
            trigger_contents[block][group][4 * address +: 4] <=
              dut.automaton.trigger_blocks[block].groups[group].table_ram.entry.entry[address];
    end
  end

  function automatic logic [63:0] expected_table(logic [3:0] row0, logic [3:0] row1, logic [3:0] row2,
                                                 logic [3:0] row3);
    logic [63:0] contents;
    for (int address = 0; address < 16; address++)
      contents[4 * address +: 4] = table_entry(4'(address), row0, row1, row2, row3);
    return contents;
  endfunction

  always @(posedge clk)
    if (table_check) begin
      for (int block = 0; block < position_blocks; block++)
        for (int group = 0; group < state_blocks; group++) begin
          logic [63:0] expected;
          expected = expected_table(pred_word(4 * block)[4 * group +: 4], pred_word(4 * block + 1)[4 * group +: 4],
                                    pred_word(4 * block + 2)[4 * group +: 4], pred_word(4 * block + 3)[4 * group +: 4]);
          if (enable_contents[block][group] !== expected)
            fail($sformatf("enable table of positions %0d to %0d and states %0d to %0d is %h, expected %h",
                           4 * block, 4 * block + 3, 4 * group, 4 * group + 3, enable_contents[block][group], expected));
        end
      for (int block = 0; block < state_blocks; block++)
        for (int group = 0; group < position_blocks; group++) begin
          logic [63:0] expected;
          expected = expected_table(trig_word(4 * block)[4 * group +: 4], trig_word(4 * block + 1)[4 * group +: 4],
                                    trig_word(4 * block + 2)[4 * group +: 4], trig_word(4 * block + 3)[4 * group +: 4]);
          if (trigger_contents[block][group] !== expected)
            fail($sformatf("trigger table of states %0d to %0d and positions %0d to %0d is %h, expected %h",
                           4 * block, 4 * block + 3, 4 * group, 4 * group + 3, trigger_contents[block][group], expected));
        end
    end

  // event table of the last broadcast
  localparam int ENTRY_CELLS = (EVENT_POSITION_BITS + 5 + 3) / 4;

  // words of the last commit, which a short image leaves in staging
  logic [31:0] staged [IMAGE_WORDS];

  initial
    for (int address = 0; address < IMAGE_WORDS; address++) staged[address] = '0;

  logic [3:0] entry_contents [2][ENTRY_CELLS][16];
  logic [3:0] mask_contents [2][RULES / 4][16];

  for (genvar bank = 0; bank < 2; bank++) begin : event_copy
    for (genvar part = 0; part < ENTRY_CELLS; part++) begin : entries
      always @(posedge clk)
        if (table_check_at == cycle)
          for (int address = 0; address < 16; address++)
            entry_contents[bank][part][address] <=
              dut.events.banks[bank].entry_cells[part].table_ram.entry.entry[address];
    end
    for (genvar part = 0; part < RULES / 4; part++) begin : masks
      always @(posedge clk)
        if (table_check_at == cycle)
          for (int address = 0; address < 16; address++)
            mask_contents[bank][part][address] <=
              dut.events.banks[bank].mask_cells[part].table_ram.entry.entry[address];
    end
  end

  int event_slots = EVENTS;

  // an entry is held less one, and a mask under the index after its entry's
  always @(posedge clk)
    if (table_check) begin
      if (dut.events.event_count !== staged[EVENT_COUNT_WORD][5:0])
        fail($sformatf("event count is %0d, image word %h", dut.events.event_count, staged[EVENT_COUNT_WORD]));
      for (int entry = 0; entry < event_slots; entry++) begin
        logic [31:0] word;
        logic [4 * ENTRY_CELLS - 1:0] expected, held;
        logic [RULES-1:0] mask_held;
        int slot;
        word = staged[EVENT_ENTRY_BASE + entry];
        expected = {word[4 * ENTRY_CELLS - 1:EVENT_POSITION_BITS], word[EVENT_POSITION_BITS-1:0] - 17'd1};
        for (int part = 0; part < ENTRY_CELLS; part++)
          held[4 * part +: 4] = entry_contents[entry / 16][part][entry % 16];
        if (held !== expected) fail($sformatf("event entry %0d is %h, image word %h", entry, held, word));
        slot = (entry + 1) % EVENTS;
        for (int part = 0; part < RULES / 4; part++)
          mask_held[4 * part +: 4] = mask_contents[slot / 16][part][slot % 16];
        if (mask_held !== staged[EVENT_MASK_BASE + entry][RULES-1:0])
          fail($sformatf("event mask %0d is %h, image word %h", entry, mask_held, staged[EVENT_MASK_BASE + entry]));
      end
    end

  // table build times
  int build_start = -1;
  int build_last_word = -1;
  int rebuild_since = -1;
  bit build_gapped;
  int build_most = 0;
  int build_contiguous_most = 0;
  int build_after_last_most = 0;
  int rebuild_most = 0;
  logic tables_were_ready = 1'b0;

  always @(posedge clk) begin
    if (dut.tables_ready && !tables_were_ready && build_start >= 0) begin
      if (cycle - build_start > build_most) build_most = cycle - build_start;
      if (!build_gapped && cycle - build_start > build_contiguous_most) build_contiguous_most = cycle - build_start;
      if (cycle - build_last_word > build_after_last_most) build_after_last_most = cycle - build_last_word;
      build_start = -1;
    end
    tables_were_ready = dut.tables_ready;

    if (rebuild_since >= 0) begin
      if (dut.tables_ready) begin
        if (cycle - rebuild_since > rebuild_most) rebuild_most = cycle - rebuild_since;
        rebuild_since = -1;
      end else if (cycle - rebuild_since > REBUILD_LIMIT)
        give_up($sformatf("table rebuild not done %0d cycles after the core reset, %s", REBUILD_LIMIT,
                          builder_state()));
    end
  end

  // command sequencing
  // these processes act 1 ns after the clock edge, so they see the registers
  // of the cycle that has just begun and drive the inputs for it, whatever
  // order the simulator resumes them in against the always blocks
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_drained();
    int start, limit, idle_since;
    start = cycle;
    limit = outstanding_budget();
    idle_since = -1;
    do begin
      next_cycle();
      if (in_flight.size() == 0 && copy_queue.size() == 0 && copy_state == COPY_IDLE && port_state == PORT_IDLE
          && read_returns.size() == 0 && !idle) begin
        if (idle_since < 0) idle_since = cycle;
        else if (cycle - idle_since > IDLE_LIMIT)
          give_up($sformatf("engine not idle %0d cycles after its last verdict, %s", IDLE_LIMIT, engine_state()));
      end else idle_since = -1;
      if (cycle - start > limit)
        give_up($sformatf("drain not done after %0d cycles, %0d jobs in flight, %s", limit, in_flight.size(),
                          engine_state()));
    end while (in_flight.size() != 0 || copy_queue.size() != 0 || copy_state != COPY_IDLE
               || port_state != PORT_IDLE || read_returns.size() != 0 || !idle);
  endtask

  // broadcast figures
  int broadcast_count = 0;
  int broadcast_gapped = 0;
  int gap_count = 0;
  int gap_longest = 0;
  int gap_total = 0;

  function automatic int draw_run();
    return pick(0, 2) == 0 ? pick(100, 400) : pick(1, 30);
  endfunction

  function automatic int draw_gap();
    int kind = pick(1, 10);
    if (kind <= 6) return pick(1, 3);
    if (kind <= 9) return pick(4, 40);
    return pick(100, 1000);
  endfunction

  task automatic broadcast(int image);
    bit gapped;
    int run, long_step;
    wait_drained();
    // the tables are copied at the check cycle and compared one cycle later
    while (table_check_at + 2 >= cycle) next_cycle();
    current_image = image;

    // an image in the release 1.0 layout commits with the event count cleared
    // and the previous image's entries behind it
    for (int address = 0; address < IMAGE_WORDS; address++)
      if (address < image_length[image]) staged[address] = image_words[image * IMAGE_WORDS + address];
      else if (address == RELEASE_WORDS) staged[address] = '0;

    // the commit sends one word a cycle, and so does the first broadcast of a
    // run. the others mostly leave idle cycles between words, one long gap
    // among the table words while the builders run.
    gapped = broadcast_count != 0 && pick(0, 3) != 0;
    long_step = pick(1, 127);
    run = draw_run();
    broadcast_count++;
    broadcast_gapped += gapped;
    build_gapped = gapped;

    for (int step = 0; step < IMAGE_WORDS; step++) begin
      int address = step < IMAGE_WORDS - 512 ? 512 + step : step - (IMAGE_WORDS - 512);
      if (gapped && step != 0) begin
        int gap = 0;
        run--;
        if (step == long_step) gap = pick(100, 600);
        else if (run <= 0) begin
          gap = draw_gap();
          run = draw_run();
        end
        if (gap != 0) begin
          gap_count++;
          gap_total += gap;
          if (gap > gap_longest) gap_longest = gap;
          config_write = 1'b0;
          repeat (gap) begin
            config_address = 10'($urandom);
            config_data = $urandom;
            next_cycle();
          end
        end
      end

      // the planted stall leaves out the last trigger word, so that build never ends
      if (break_name == "rebuild" && address == 639) continue;
      config_write = 1'b1;
      config_address = 10'(address);
      config_data = staged[address];
      if (address == 512) build_start = cycle;
      if (address == 639) build_last_word = cycle;
      next_cycle();
    end
    config_write = 1'b0;
    config_address = 10'($urandom);
    config_data = $urandom;

    // the tables must be complete when the broadcast ends, apart from the
    // engine's own input register and the RAM write behind it
    for (int settle = 0; !dut.tables_ready; settle++) begin
      if (settle == BROADCAST_SETTLE)
        give_up($sformatf("table rebuild not done %0d cycles after the broadcast of image %0d ended, %s", settle,
                          image, builder_state()));
      next_cycle();
    end
    table_check_at = cycle + 1;
    checked_image = current_image;
  endtask

  task automatic core_reset();
    int hold;
    repeat (pick(0, 400)) next_cycle();
    reset = 1'b1;
    hold = pick(1, 4);
    for (int index = 0; index < hold; index++) begin
      // nothing may be accepted while the engine is in reset
      job_valid = 1'($urandom);
      job = engine_job_t'({$urandom, $urandom, $urandom});
      #1;
      if (job_valid && job_ready) fail("job_ready asserted during reset");
      count_reset_offers += job_valid;
      next_cycle();
    end
    foreach (in_flight[index])
      if (!records[in_flight[index]].finished) count_lost++;
    in_flight.delete();
    copy_queue.delete();
    load_queue.delete();
    store_queue.delete();
    verdict_queue.delete();
    last_accepted = -1;
    job_valid = 1'b0;
    reset = 1'b0;
    rebuild_since = cycle;
    table_check_at = cycle + REBUILD_CYCLES;
    checked_image = current_image;
    count_resets++;
  endtask

  // a job waits while an earlier job of its flow has its store outstanding,
  // unless that job was the last one accepted, which it then follows without a
  // load. a follower can meet the second store beat in the same cycle, as it
  // can in the core, where the dispatcher hears of the store three cycles late.
  function automatic int flow_store_job(logic [CONTEXT_BITS-1:0] context_number);
    foreach (in_flight[index])
      if (records[in_flight[index]].context_number == context_number && !records[in_flight[index]].store_acked)
        return in_flight[index];
    return -1;
  endfunction

  function automatic int flow_hazard(logic [CONTEXT_BITS-1:0] context_number);
    int other = flow_store_job(context_number);
    if (other < 0) return 0;
    return other == last_accepted ? 1 : 2;
  endfunction

  task automatic issue(job_record_t record, bit first_after_reset);
    int index, hazard, blocker;
    int start, limit;
    if (!first_after_reset && record.dispatch != DISPATCH_FOLLOW) repeat (pick(0, issue_gap_max)) next_cycle();
    start = cycle;
    limit = outstanding_budget();
    forever begin
      hazard = flow_hazard(record.context_number);
      if (hazard != 2 && half_busy != 2'b11) break;
      next_cycle();
      if (cycle - start > limit) begin
        string reason;
        blocker = hazard == 2 ? flow_store_job(record.context_number) : in_flight.size() != 0 ? in_flight[0] : -1;
        if (hazard == 2) reason = "the store of its flow by ";
        else reason = "a free buffer half behind ";
        reason = blocker >= 0 ? {reason, job_name(blocker), " ", job_stage(blocker)} : {reason, "no job"};
        give_up($sformatf("job %0d (sequence 0x%0h) not issued after %0d cycles, waiting for %s, %s", records.size(),
                          record.sequence_number, limit, reason, engine_state()));
      end
    end

    record.skip_load = hazard == 1;
    if (record.dispatch == DISPATCH_FOLLOW && !record.skip_load)
      fail($sformatf("job %0h was to follow its flow's previous job, but that job's store is done",
                     record.sequence_number));
    if (record.dispatch == DISPATCH_LOAD && hazard != 0)
      fail($sformatf("job %0h was to load its context, but a store of its flow is outstanding",
                     record.sequence_number));
    count_dispatch_missed += record.dispatch == DISPATCH_FOLLOW && !record.skip_load
                             || record.dispatch == DISPATCH_LOAD && hazard != 0;
    count_forced_follow += record.dispatch == DISPATCH_FOLLOW;
    count_forced_load += record.dispatch == DISPATCH_LOAD;
    if (half_busy == 2'b00) record.half = 1'($urandom);
    else record.half = !half_busy[1];
    job_valid = 1'b1;
    job.sequence_number = record.sequence_number;
    job.flow_start = record.flow_start;
    job.skip_load = record.skip_load;
    job.half = record.half;
    job.context_number = record.context_number;
    job.line = record.line;
    job.length = 12'(record.length);
    #1;
    count_first_cycle += first_after_reset && job_ready;
    for (int waited = 0; !job_ready; waited++) begin
      if (waited == ACCEPT_LIMIT)
        give_up($sformatf("job %0d (sequence 0x%0h) not accepted %0d cycles after it was offered to a free half, %s",
                          records.size(), record.sequence_number, ACCEPT_LIMIT, engine_state()));
      next_cycle();
      #1;
    end
    next_cycle();
    job_valid = 1'b0;
    job = engine_job_t'({$urandom, $urandom, $urandom});

    record.accept_cycle = cycle;
    record.load_request_cycle = -1;
    record.load_return_cycle = -1;
    record.scan_start_cycle = -1;
    record.scan_end_cycle = -1;
    record.store_request_cycle = -1;
    record.store_ack_cycle = -1;
    record.offer_cycle = -1;
    records.push_back(record);
    index = records.size() - 1;
    copy_queue.push_back(index);
    store_queue.push_back(index);
    verdict_queue.push_back(index);
    in_flight.push_back(index);
    if (!record.flow_start && !record.skip_load) load_queue.push_back(index);
    last_accepted = index;
    count_jobs++;
    count_skips += record.skip_load;
  endtask

  int image_count, payload_count;

  function automatic int read_hex(int file, ref logic [31:0] words [MAX_IMAGES * IMAGE_WORDS], input int base,
                                  input int limit);
    int count = 0;
    logic [31:0] value;
    while (count < limit + 1 && $fscanf(file, "%h", value) == 1) begin
      if (count < limit) words[base + count] = value;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic int read_bytes(int file);
    int count = 0;
    logic [7:0] value;
    while (count < PAYLOAD_BYTES && $fscanf(file, "%h", value) == 1) begin
      payload[count] = value;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  initial begin
    int file, status;
    string command;
    bit after_reset;
    int image;
    int sequence_number, context_number, line, flow_start, ecc, dispatch, length, offset;
    int status_bits, first_valid, first_rule, bitmap, first_offset, match_count;
    logic [31:0] flow_offset, state, store_generation;
    logic [63:0] positions, word2;
    job_record_t record;

    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "engine_tb: no +dir=");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    // seeds take turns at mostly short and mostly long port A waits
    if (!$value$plusargs("long_percent=%d", long_percent)) long_percent = LONG_PERCENTS[seed % 4];
    if ($value$plusargs("break=%s", break_name) && break_name != "load_data" && break_name != "rebuild")
      $fatal(1, "engine_tb: +break=%s is neither load_data nor rebuild", break_name);
    image_count = 0;
    for (int index = 0; index < MAX_IMAGES; index++) begin
      int words;
      file = $fopen($sformatf("%s/image%0d.hex", directory, index), "r");
      if (file == 0) break;
      words = read_hex(file, image_words, index * IMAGE_WORDS, IMAGE_WORDS);
      if (words != IMAGE_WORDS && words != RELEASE_WORDS)
        $fatal(1, "engine_tb: image %0d has %0d words", index, words);
      image_length[index] = words;
      image_count++;
    end
    file = $fopen({directory, "/payload.hex"}, "r");
    if (file == 0) $fatal(1, "engine_tb: no %s/payload.hex", directory);
    payload_count = read_bytes(file);
    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "engine_tb: no %s/stimulus.txt", directory);

    repeat (4) next_cycle();
    reset = 1'b0;
    next_cycle();

    after_reset = 1'b0;
    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1) begin
        fail("stimulus ends without an end line");
        break;
      end
      if (command == "end") break;
      case (command)
        "load": begin
          status = $fscanf(file, "%d", image);
          if (image >= image_count) $fatal(1, "engine_tb: no image %0d", image);
          broadcast(image);
        end
        "generation": begin
          status = $fscanf(file, "%h", store_generation);
          generation = store_generation;
        end
        "drain": wait_drained();
        "reset": begin
          core_reset();
          after_reset = 1'b1;
        end
        "poison": begin
          status = $fscanf(file, "%h", line);
          memory[line][0] = context_beat('0, '0, '0, 64'd1 << 32);
          memory[line][1] = '0;
        end
        "preload": begin
          status = $fscanf(file, "%h %h %h %h %h", line, positions, state, flow_offset, word2);
          if (status != 5) $fatal(1, "engine_tb: preload line does not parse");
          memory[line][0] = context_beat(positions, state, flow_offset, word2);
          memory[line][1] = '0;
        end
        "job": begin
          status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                           sequence_number, context_number, line, flow_start, ecc, dispatch, length, offset,
                           status_bits, first_valid, first_rule, bitmap, first_offset, match_count, flow_offset,
                           positions, state, word2);
          if (status != 18) $fatal(1, "engine_tb: job line does not parse");
          if (offset + length > payload_count) $fatal(1, "engine_tb: job %0h runs past the payload file", sequence_number);
          record = '{default: '0};
          record.sequence_number = 16'(sequence_number);
          record.context_number = CONTEXT_BITS'(context_number);
          record.line = LINE_BITS'(line);
          record.flow_start = flow_start[0];
          record.ecc = ecc;
          record.dispatch = dispatch;
          record.length = length;
          record.offset = offset;
          record.expected = '0;
          record.expected.sequence_number = 16'(sequence_number);
          record.expected.status = 8'(status_bits);
          record.expected.context_number = CONTEXT_BITS'(context_number);
          record.expected.first_valid = first_valid[0];
          record.expected.first_rule = 4'(first_rule);
          record.expected.rule_bitmap = 16'(bitmap);
          record.expected.first_offset = 16'(first_offset);
          record.expected.match_count = 16'(match_count);
          record.expected.length = 12'(length);
          record.expected.flow_offset = flow_offset;
          record.positions = positions;
          record.state = state;
          record.word2 = word2;
          issue(record, after_reset);
          after_reset = 1'b0;
        end
        default: $fatal(1, "engine_tb: unknown stimulus command %s", command);
      endcase
    end

    wait_drained();
    repeat (20) next_cycle();
    if (count_verdicts + count_lost != count_jobs)
      fail($sformatf("%0d jobs, but %0d verdicts and %0d lost in resets", count_jobs, count_verdicts, count_lost));
    if (count_verdicts == 0 || count_table_checks == 0 || count_skips == 0 || count_loads == 0)
      fail("the run exercised no verdict, table check, follower job or load");
    if (read_at_least == 0 || read_long == 0 || broadcast_gapped == 0 || gap_longest < 100)
      fail("the run drew no load at the least latency or above the core's, or no broadcast with a long gap");
    $display("engine_tb: %0d jobs, %0d verdicts, %0d stores, %0d loads (%0d with ECC flags), %0d followers",
             count_jobs, count_verdicts, count_stores, count_loads, count_ecc, count_skips);
    $display("engine_tb: %0d jobs set to follow and %0d set to load, %0d not dispatched so", count_forced_follow,
             count_forced_load, count_dispatch_missed);
    $display("engine_tb: %0d table checks, %0d resets (%0d jobs lost, %0d offers in reset, %0d taken in the first cycle after)",
             count_table_checks, count_resets, count_lost, count_reset_offers, count_first_cycle);
    $display("engine_tb: %0d cycles with a verdict held and a job behind it", count_stalled);
    $display("engine_tb: port A, %0d percent drawn long, %0d loads with latency %0d to %0d (mean %0.1f, %0d at the least of %0d, %0d above %0d), %0d stores acknowledged after %0d to %0d (mean %0.1f)",
             long_percent, read_count, read_least, read_most, real'(read_total) / (read_count == 0 ? 1 : read_count),
             read_at_least, LATENCY_LEAST, read_long, LATENCY_CORE, store_count, store_least, store_most,
             real'(store_total) / (store_count == 0 ? 1 : store_count));
    $display("engine_tb: %0d broadcasts, %0d gapped, %0d gaps of up to %0d cycles (%0d idle cycles)", broadcast_count,
             broadcast_gapped, gap_count, gap_longest, gap_total);
    $display("engine_tb: tables built at most %0d cycles after word 512 (%0d with no gaps) and %0d after word 639, rebuilt at most %0d cycles after a reset",
             build_most, build_contiguous_most, build_after_last_most, rebuild_most);
    $display("engine_tb: longest wait of an oldest job for its verdict %0d of its limit of %0d cycles", wait_most,
             wait_most_limit);
    $display("engine_tb: %0d cycles", cycle);
    if (errors == 0) $display("engine_tb : passed");
    else $display("engine_tb : FAILED, %0d errors", errors);
    $finish;
  end

endmodule
