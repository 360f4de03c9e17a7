`timescale 1ns / 1ps

module dispatcher_tb;
  import kk_pkg::*;

  // crowded sets, the first two in every run
  localparam logic [8:0] CROWDED_SETS [8] = '{9'd37, 9'd402, 9'd118, 9'd255, 9'd0, 9'd511, 9'd300, 9'd61};

  // core sequencing, as kk_core and rule_commit count it
  localparam int FLUSH_CYCLES = 16;
  localparam int COMMIT_SETTLE_CYCLES = 8;
  localparam int COMMIT_BROADCAST_CYCLES = 709;
  localparam int COMMIT_HOLD_CYCLES = 16;

  // cache port a
  localparam int LOAD_RETURN_CYCLES = 4;
  localparam int STORE_DONE_LATENCY = 3;
  localparam int STORE_DONE_SPACING = 2;

  localparam int STALL_CYCLES = 20000;

  logic clk = 1'b0;
  int cycle = 0;

  always #5.5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // dispatcher ports
  logic reset = 1'b1;
  logic descriptor_valid = 1'b0;
  descriptor_t descriptor = '0;
  logic descriptor_ready;
  logic [ENGINES-1:0] job_valid;
  engine_job_t job;
  logic [ENGINES-1:0] job_ready = '0;
  logic [1:0] half_busy [ENGINES] = '{default: '0};
  logic copy_job_valid;
  copy_job_t copy_job;
  logic copy_job_ready = 1'b0;
  logic error_verdict_valid;
  verdict_t error_verdict;
  logic error_verdict_ready = 1'b0;
  logic store_done_valid = 1'b0;
  logic [2:0] store_done_engine = '0;
  logic [LINE_BITS-1:0] store_done_line = '0;
  logic mover_request_valid;
  mover_request_t mover_request;
  logic mover_request_ready = 1'b0;
  logic mover_response_valid = 1'b0;
  mover_response_t mover_response = '0;
  logic mover_response_ready;
  logic mover_restarted = 1'b0;
  logic dispatch_enable = 1'b0;
  logic window_empty;
  logic ready;

  dispatcher dut (
    .clk,
    .reset,
    .descriptor_valid,
    .descriptor,
    .descriptor_ready,
    .job_valid,
    .job,
    .job_ready,
    .half_busy,
    .copy_job_valid,
    .copy_job,
    .copy_job_ready,
    .error_verdict_valid,
    .error_verdict,
    .error_verdict_ready,
    .store_done_valid,
    .store_done_engine,
    .store_done_line,
    .mover_request_valid,
    .mover_request,
    .mover_request_ready,
    .mover_response_valid,
    .mover_response,
    .mover_response_ready,
    .mover_restarted,
    .dispatch_enable,
    .window_empty,
    .ready
  );

  // dispatch rules
  logic [ENGINES-1:0] load_valid = '0;
  logic [LINE_BITS-1:0] load_line [ENGINES] = '{default: '0};
  logic verdict_valid = 1'b0;
  logic verdict_ready = 1'b0;
  verdict_t verdict = '0;

  dispatch_rules_monitor rules (
    .clk,
    .reset,
    .dispatch_enable,
    .descriptor_valid,
    .descriptor_ready,
    .descriptor,
    .job_valid,
    .job_ready,
    .job,
    .load_valid,
    .load_line,
    .store_done_valid,
    .store_done_engine,
    .store_done_line,
    .mover_request_valid,
    .mover_request_ready,
    .mover_request,
    .mover_response_valid,
    .mover_response_ready,
    .mover_response,
    .verdict_valid,
    .verdict_ready,
    .verdict
  );

  // tag pipeline against the cache rules
  tag_reference tags (
    .clk,
    .reset,
    .op_valid(dut.op_valid),
    .op_ready(dut.op_ready),
    .op(dut.op),
    .replay_room(dut.replay_room),
    .result_valid(dut.tag_result_valid),
    .result(dut.tag_result)
  );

  // results
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // run settings
  int seed;
  int context_count;
  int set_count;
  int link_restart_total;
  int restart_from;
  int packet_total;
  int cycle_limit;
  int context_list[$];

  // a token per stored context traces every load, skipped load and line copy
  // to the scan that wrote it
  typedef struct {
    bit valid;
    int context_number;
    int version;
    int generation;
  } token_t;

  token_t truth [int];
  token_t sdram [int];
  token_t line_data [LINES];
  int versions = 0;
  int generation = 1;

  function automatic string show_token(token_t token);
    if (!token.valid) return "nothing";
    return $sformatf("context %h version %0d generation %0d", token.context_number, token.version, token.generation);
  endfunction

  function automatic bit same_token(token_t a, token_t b);
    return a.valid == b.valid && a.context_number == b.context_number && a.version == b.version
      && a.generation == b.generation;
  endfunction

  function automatic token_t initial_token(int context_number);
    token_t token;
    token.valid = 1'b1;
    token.context_number = context_number;
    token.version = 0;
    token.generation = 0;
    return token;
  endfunction

  function automatic logic [8:0] set_of(logic [CONTEXT_BITS-1:0] context_number);
    return context_number[8:0] ^ context_number[17:9];
  endfunction

  // packets
  typedef struct {
    descriptor_t descriptor;
    int epoch;
    int accepted_at;
    int jobs;
    int error_verdicts;
    int copies;
    int engine;
    logic half;
    int copy_engine;
    logic copy_half;
    bit released;
    bit ended;
  } packet_t;

  packet_t packets[$];
  int by_sequence [int];
  int by_block [int];
  int epoch = 0;
  int next_sequence = 0;

  // jobs of each flow, awaited in arrival order and outstanding from dispatch to store done
  int flow_queue [int][$];
  int flow_jobs [int];
  int flow_engine [int];
  int outstanding = 0;

  // tallies
  int count_jobs = 0;
  int count_skips = 0;
  int count_loads = 0;
  int count_fills = 0;
  int count_evictions = 0;
  int count_error_verdicts = 0;
  int count_released = 0;
  int count_commits = 0;
  int count_sdram_resets = 0;
  int count_core_resets = 0;
  int count_ended = 0;
  int count_lost_jobs = 0;
  int count_reissued = 0;
  int count_first_cycle = 0;
  int count_restarted_status = 0;
  int count_link_restarts = 0;
  int count_sequence_wraps = 0;
  int count_stops = 0;
  int count_one_cycle_stops = 0;
  int count_bound_stops = 0;
  int count_bound_one_cycle_stops = 0;
  int count_short_commits = 0;
  int count_release_before_take = 0;
  int count_release_no_half = 0;
  int count_release_tracked_full = 0;

  // hazards seen inside the dispatcher: a bound entry ready at a dispatch stop,
  // and a binding ended in the pick cycle of its entry, held for the take
  logic [ENGINES-1:0] binding_before [WINDOW];

  function automatic bit bound_entry_ready();
    for (int i = 0; i < WINDOW; i++)
      if (dut.valid[i] && dut.state[i] == dispatch_pkg::ENTRY_READY && dut.resolved[i] && !dut.waiting[i]
          && dut.binding[i] != '0)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!reset && dut.take)
      for (int i = 0; i < WINDOW; i++)
        if (dut.picked[i] && dut.skip_binding[i] != '0 && binding_before[i] == '0) begin
          int e;
          count_release_before_take++;
          e = int'(dut.least_picked);
          if ((half_busy[e] | dut.reserved[e]) == 2'b11) count_release_no_half++;
          else if (dut.tracked_count[e] == 3'd4) count_release_tracked_full++;
        end
    for (int i = 0; i < WINDOW; i++) binding_before[i] = dut.binding[i];
  end
  int last_progress = 0;

  // stress settings, redrawn every few thousand cycles
  int offer_gap_max = 0;
  int repeat_percent = 50;
  int error_percent = 5;
  int scan_divisor = 1;
  int scan_extra_max = 8;
  int grant_delay_max = 0;
  int store_delay_max = 0;
  int copy_pause_max = 0;
  int verdict_stall_percent = 0;
  int error_stall_percent = 0;
  int release_stall_percent = 0;
  int mover_min = 20;
  int mover_max = 60;
  int response_hold_max = 0;
  int stop_interval = 0;
  int slow_engine = -1;
  int slow_delay = 0;
  int follow_percent = 0;
  int next_redraw = 0;

  function automatic void redraw();
    offer_gap_max = pick(0, 2) == 0 ? 0 : pick(1, 30);
    repeat_percent = pick(0, 3) * 30;
    error_percent = pick(0, 2) == 0 ? 0 : pick(1, 12);
    scan_divisor = 1 << pick(0, 3);
    scan_extra_max = pick(0, 1) == 0 ? 4 : pick(5, 60);
    grant_delay_max = pick(0, 2) == 0 ? 0 : pick(1, 12);
    store_delay_max = pick(0, 2) == 0 ? 0 : pick(1, 20);
    copy_pause_max = pick(0, 2) == 0 ? 0 : pick(1, 20);
    verdict_stall_percent = pick(0, 2) == 0 ? 0 : pick(10, 90);
    error_stall_percent = pick(0, 2) == 0 ? 0 : pick(10, 95);
    release_stall_percent = pick(0, 2) == 0 ? 0 : pick(10, 80);
    mover_min = pick(8, 30);
    mover_max = mover_min + (pick(0, 3) == 0 ? pick(100, 300) : pick(0, 40));
    response_hold_max = pick(0, 1) == 0 ? 0 : pick(1, 15);
    stop_interval = pick(0, 2) == 0 ? 0 : pick(20, 400);

    // A low-numbered engine whose store dones come late is often the least
    // loaded engine with a full tracked list.
    slow_engine = pick(0, 1) == 0 ? pick(0, 2) : -1;
    slow_delay = pick(300, 1000);
    follow_percent = pick(0, 1) == 0 ? 0 : pick(50, 100);
    if (follow_percent != 0 && pick(0, 1) == 0) offer_gap_max = pick(20, 80);
    next_redraw = cycle + pick(500, 6000);
  endfunction

  // core sequencing
  typedef enum int {RUN_RESET, RUN_GAP, RUN_DRAIN, RUN_FLUSH, RUN_CLEAR, RUN_START, RUN_ON} run_state_t;
  typedef enum int {COMMIT_NONE, COMMIT_STOP, COMMIT_SETTLE, COMMIT_DRAIN, COMMIT_BROADCAST, COMMIT_HOLD} commit_state_t;

  run_state_t run_state = RUN_RESET;
  commit_state_t commit_state = COMMIT_NONE;
  int run_until = 0;
  int commit_until = 0;
  int next_commit = 0;
  int commit_broadcast = 0;
  int commit_hold = 0;
  int link_restart_at[$];
  int drain_from = 0;
  int sdram_reset_at = 0;
  int core_reset_at = 0;
  int sdram_armed_at = -1;
  int core_armed_at = -1;
  bit was_ready = 1'b0;
  int ready_rise = -1;

  // descriptor source
  bit offer_valid = 1'b0;
  bit offer_across_reset = 1'b0;
  descriptor_t offer;
  int next_offer_at = 0;
  int recent[$];
  int accepted = 0;

  function automatic void make_offer(int follow = -1);
    int index;
    offer = '0;
    if (follow >= 0)
      offer.context_number = CONTEXT_BITS'(follow);
    else if (recent.size() != 0 && pick(1, 100) <= repeat_percent)
      offer.context_number = CONTEXT_BITS'(recent[pick(0, recent.size() - 1)]);
    else
      offer.context_number = CONTEXT_BITS'(context_list[pick(0, context_count - 1)]);
    recent.push_back(int'(offer.context_number));
    if (recent.size() > 3) void'(recent.pop_front());
    offer.sequence_number = 16'(next_sequence);
    if (offer.sequence_number == 0 && next_sequence != 0) count_sequence_wraps++;
    offer.frame_error = pick(1, 100) <= error_percent;
    offer.flow_start = pick(1, 100) <= 3;
    index = pick(1, 100);
    offer.length = index <= 80 ? 12'(pick(1, 128)) : index <= 98 ? 12'(pick(129, 1024)) : 12'(pick(1025, MAX_LENGTH));
    offer.head_block = BLOCK_BITS'(packets.size());
    offer_valid = 1'b1;
  endfunction

  function automatic void take_offer();
    packet_t packet;
    packet.descriptor = offer;
    packet.epoch = epoch;
    packet.accepted_at = cycle;
    packet.jobs = 0;
    packet.error_verdicts = 0;
    packet.copies = 0;
    packet.engine = -1;
    packet.half = 1'b0;
    packet.copy_engine = -1;
    packet.copy_half = 1'b0;
    packet.released = 1'b0;
    packet.ended = 1'b0;
    if (by_block.exists(int'(offer.head_block)) && !packets[by_block[int'(offer.head_block)]].ended
        && (!packets[by_block[int'(offer.head_block)]].released || packets[by_block[int'(offer.head_block)]].copies == 0))
      fail($sformatf("testbench reused head block %0d while its packet is outstanding", offer.head_block));
    if (!offer.frame_error) flow_queue[int'(offer.context_number)].push_back(packets.size());
    by_sequence[int'(offer.sequence_number)] = packets.size();
    by_block[int'(offer.head_block)] = packets.size();
    packets.push_back(packet);
    next_sequence++;
    accepted++;
    outstanding++;
    offer_valid = 1'b0;
    if (offer_across_reset) begin
      offer_across_reset = 1'b0;
      if (cycle == ready_rise) count_first_cycle++;
      else fail($sformatf("descriptor held through the reset taken at cycle %0d, ready rose at %0d", cycle, ready_rise));
    end
    next_offer_at = cycle + pick(0, offer_gap_max);
    last_progress = cycle;
  endfunction

  function automatic string show_packet(int index);
    packet_t packet;
    string flags;
    packet = packets[index];
    flags = "";
    if (packet.descriptor.frame_error) flags = {flags, " frame_error"};
    if (packet.descriptor.flow_start) flags = {flags, " flow_start"};
    return $sformatf("sequence %0d context %h%s length %0d", packet.descriptor.sequence_number,
                     packet.descriptor.context_number, flags, packet.descriptor.length);
  endfunction

  // reorder buffer in front of the transmit link
  verdict_t held_verdicts [int];
  int release_next = 0;

  function automatic void post_verdict(verdict_t value);
    if (held_verdicts.exists(int'(value.sequence_number)))
      fail($sformatf("second verdict for sequence %0d", value.sequence_number));
    held_verdicts[int'(value.sequence_number)] = value;
  endfunction

  // engines
  typedef enum int {FINISH_EMPTY, FINISH_STORE, FINISH_VERDICT} finish_t;
  typedef enum int {PORT_NONE, PORT_LOAD, PORT_STORE} port_kind_t;

  typedef struct {
    bit valid;
    bit copied;
    bit started;
    bit loads;
    engine_job_t job;
    int packet;
  } slot_t;

  slot_t slots [ENGINES][2];
  bit oldest [ENGINES];
  token_t held [ENGINES];
  bit load_busy [ENGINES];
  bit load_half [ENGINES];
  bit load_ready [ENGINES];
  int load_ready_at [ENGINES];
  token_t load_token [ENGINES];
  bit scanning [ENGINES];
  bit scan_half [ENGINES];
  int scan_end [ENGINES];
  verdict_t scan_verdict [ENGINES];
  finish_t finish [ENGINES];
  token_t finish_token [ENGINES];
  logic [LINE_BITS-1:0] finish_line [ENGINES];
  verdict_t finish_verdict [ENGINES];
  port_kind_t port_request [ENGINES];

  function automatic void reset_engines();
    for (int e = 0; e < ENGINES; e++) begin
      for (int h = 0; h < 2; h++) begin
        if (slots[e][h].valid) count_lost_jobs++;
        slots[e][h] = '{default: 0};
      end
      if (finish[e] != FINISH_EMPTY) count_lost_jobs++;
      oldest[e] = 1'b0;
      held[e] = '{default: 0};
      load_busy[e] = 1'b0;
      load_ready[e] = 1'b0;
      scanning[e] = 1'b0;
      finish[e] = FINISH_EMPTY;
      port_request[e] = PORT_NONE;
    end
  endfunction

  function automatic bit engine_idle(int e);
    return !slots[e][0].valid && !slots[e][1].valid && finish[e] == FINISH_EMPTY && port_request[e] == PORT_NONE;
  endfunction

  function automatic bit engines_idle();
    for (int e = 0; e < ENGINES; e++)
      if (!engine_idle(e)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void accept_job(int e);
    int index;
    packet_t packet;
    count_jobs++;
    count_skips += job.skip_load;
    last_progress = cycle;
    if (slots[e][job.half].valid)
      fail($sformatf("job of sequence %0d sent to engine %0d half %0d, which holds sequence %0d", job.sequence_number,
                     e, job.half, slots[e][job.half].job.sequence_number));
    if (!by_sequence.exists(int'(job.sequence_number))) begin
      fail($sformatf("job of sequence %0d, which no descriptor of this epoch has", job.sequence_number));
      index = -1;
    end else begin
      index = by_sequence[int'(job.sequence_number)];
      packet = packets[index];
      if (packet.descriptor.frame_error)
        fail($sformatf("job for the frame-error descriptor %s", show_packet(index)));
      if (packet.jobs != 0 || packet.error_verdicts != 0)
        fail($sformatf("second answer for descriptor %s", show_packet(index)));
      if (job.context_number != packet.descriptor.context_number || job.length != packet.descriptor.length
          || job.flow_start != packet.descriptor.flow_start)
        fail($sformatf("job context %h length %0d flow_start %0d for descriptor %s", job.context_number, job.length,
                       job.flow_start, show_packet(index)));
      if (job.line[10:2] != set_of(job.context_number))
        fail($sformatf("job of context %h names line %0d outside its set %0d", job.context_number, job.line,
                       set_of(job.context_number)));
      if (packet.copy_engine >= 0 && (packet.copy_engine != e || packet.copy_half != job.half))
        fail($sformatf("job of %s to engine %0d half %0d, its copy to engine %0d half %0d", show_packet(index), e,
                       job.half, packet.copy_engine, packet.copy_half));
      if (flow_queue[int'(job.context_number)].size() == 0 || flow_queue[int'(job.context_number)][0] != index)
        fail($sformatf("job of %s ahead of the flow's older %s", show_packet(index),
                       flow_queue[int'(job.context_number)].size() == 0 ? "nothing"
                       : show_packet(flow_queue[int'(job.context_number)][0])));
      else void'(flow_queue[int'(job.context_number)].pop_front());
      if (flow_jobs[int'(job.context_number)] != 0 && flow_engine[int'(job.context_number)] != e)
        fail($sformatf("job of %s to engine %0d while %0d jobs of the flow are outstanding on engine %0d",
                       show_packet(index), e, flow_jobs[int'(job.context_number)], flow_engine[int'(job.context_number)]));
      flow_jobs[int'(job.context_number)]++;
      flow_engine[int'(job.context_number)] = e;
      packets[index].jobs++;
      packets[index].engine = e;
      packets[index].half = job.half;
    end
    slots[e][job.half].valid = 1'b1;
    slots[e][job.half].started = 1'b0;
    slots[e][job.half].loads = !job.flow_start && !job.skip_load;
    slots[e][job.half].job = job;
    slots[e][job.half].packet = index;
    if (!slots[e][!job.half].valid) oldest[e] = job.half;
  endfunction

  function automatic bit slot_ready(int e, bit h);
    return slots[e][h].valid && !slots[e][h].started && slots[e][h].copied
      && (!slots[e][h].loads || (load_busy[e] && load_half[e] == h && load_ready[e]));
  endfunction

  function automatic bit load_pending(int e, bit h);
    return slots[e][h].valid && !slots[e][h].started && slots[e][h].loads;
  endfunction

  function automatic void start_scan(int e, bit h);
    engine_job_t started_job;
    token_t token;
    logic [7:0] status;
    started_job = slots[e][h].job;
    status = '0;
    if (started_job.flow_start) begin
      status[STATUS_FLOW_START] = 1'b1;
    end else if (started_job.skip_load) begin
      token = held[e];
      if (!token.valid || token.context_number != int'(started_job.context_number))
        fail($sformatf("skipped load of context %h sequence %0d on engine %0d resumes %s", started_job.context_number,
                       started_job.sequence_number, e, show_token(token)));
      else if (!same_token(token, truth[int'(started_job.context_number)]))
        fail($sformatf("skipped load of context %h sequence %0d on engine %0d resumes %s, the flow's last is %s",
                       started_job.context_number, started_job.sequence_number, e, show_token(token),
                       show_token(truth[int'(started_job.context_number)])));
      else if (token.generation != generation)
        fail($sformatf("skipped load of context %h sequence %0d on engine %0d resumes generation %0d in generation %0d",
                       started_job.context_number, started_job.sequence_number, e, token.generation, generation));
    end else begin
      token = load_token[e];
      load_busy[e] = 1'b0;
      if (!token.valid || token.context_number != int'(started_job.context_number))
        fail($sformatf("engine %0d loaded %s from line %0d for context %h sequence %0d", e, show_token(token),
                       started_job.line, started_job.context_number, started_job.sequence_number));
      else if (!same_token(token, truth[int'(started_job.context_number)]))
        fail($sformatf("engine %0d loaded %s from line %0d for sequence %0d, the flow's last is %s", e,
                       show_token(token), started_job.line, started_job.sequence_number,
                       show_token(truth[int'(started_job.context_number)])));
      if (token.generation != generation) begin
        status[STATUS_RESTARTED] = 1'b1;
        count_restarted_status++;
      end
    end
    slots[e][h].started = 1'b1;
    scanning[e] = 1'b1;
    scan_half[e] = h;
    scan_end[e] = cycle + 1 + int'(started_job.length) / scan_divisor + pick(0, scan_extra_max);
    scan_verdict[e] = '0;
    scan_verdict[e].sequence_number = started_job.sequence_number;
    scan_verdict[e].status = status;
    scan_verdict[e].context_number = started_job.context_number;
    scan_verdict[e].length = started_job.length;
  endfunction

  function automatic void end_scan(int e);
    bit h;
    token_t token;
    h = scan_half[e];
    versions++;
    token.valid = 1'b1;
    token.context_number = int'(slots[e][h].job.context_number);
    token.version = versions;
    token.generation = generation;
    truth[token.context_number] = token;
    held[e] = token;
    finish[e] = FINISH_STORE;
    finish_token[e] = token;
    finish_line[e] = slots[e][h].job.line;
    finish_verdict[e] = scan_verdict[e];
    slots[e][h] = '{default: 0};
    if (oldest[e] == h) oldest[e] = !h;
    scanning[e] = 1'b0;
  endfunction

  // cache port a
  int port_owner = -1;
  int port_rotate = 0;
  int port_phase = 0;
  int port_at = 0;

  typedef struct {
    int engine;
    logic [LINE_BITS-1:0] line;
    token_t token;
    int due;
  } store_done_t;

  store_done_t store_dones[$];
  int store_done_context;
  int last_store_due [ENGINES] = '{default: 0};
  int last_store_issue = 0;

  // payload copier
  bit copier_busy = 1'b0;
  int copier_end = 0;
  copy_job_t copier_job;

  typedef struct {
    int engine;
    bit half;
    int due;
  } copy_done_t;

  copy_done_t copy_dones[$];

  function automatic void accept_copy();
    int index;
    if (!by_block.exists(int'(copy_job.head_block))) begin
      fail($sformatf("copy job for head block %0d, which no descriptor has", copy_job.head_block));
      return;
    end
    index = by_block[int'(copy_job.head_block)];
    if (packets[index].epoch != epoch || packets[index].ended) begin
      fail($sformatf("copy job for head block %0d of an ended descriptor %s", copy_job.head_block,
                     show_packet(index)));
      return;
    end
    if (packets[index].copies != 0)
      fail($sformatf("second copy job for %s", show_packet(index)));
    packets[index].copies++;
    if (copy_job.length != packets[index].descriptor.length)
      fail($sformatf("copy job of length %0d for %s", copy_job.length, show_packet(index)));
    if (copy_job.free_only != packets[index].descriptor.frame_error)
      fail($sformatf("copy job with free_only %0d for %s", copy_job.free_only, show_packet(index)));
    if (!copy_job.free_only) begin
      packets[index].copy_engine = int'(copy_job.engine);
      packets[index].copy_half = copy_job.half;
      if (packets[index].jobs != 0
          && (packets[index].engine != int'(copy_job.engine) || packets[index].half != copy_job.half))
        fail($sformatf("copy of %s to engine %0d half %0d, its job to engine %0d half %0d", show_packet(index),
                       copy_job.engine, copy_job.half, packets[index].engine, packets[index].half));
      if (slots[copy_job.engine][copy_job.half].valid && slots[copy_job.engine][copy_job.half].packet != index)
        fail($sformatf("copy of %s into engine %0d half %0d, which holds sequence %0d", show_packet(index),
                       copy_job.engine, copy_job.half, slots[copy_job.engine][copy_job.half].job.sequence_number));
    end
    copier_busy = 1'b1;
    copier_job = copy_job;
    if (copy_job.free_only) copier_end = cycle + 3 * ((int'(copy_job.length) + 63) / 64);
    else copier_end = cycle + (int'(copy_job.length) + 7) / 8 + pick(0, copy_pause_max);
  endfunction

  // mover and context store
  typedef struct {
    mover_request_t request;
    int due;
  } timed_request_t;

  typedef struct {
    mover_response_t response;
    int due;
  } timed_response_t;

  typedef enum int {SLOT_EMPTY, SLOT_CHECK, SLOT_FULL} response_slot_t;

  bit awaiting_restart = 1'b1;
  int restart_at = -1;
  bit restart_from_sdram = 1'b0;
  bit restart_pulse = 1'b0;
  bit holding = 1'b0;
  timed_request_t mover_queue[$];
  bit mover_busy = 1'b0;
  mover_request_t mover_current;
  int mover_end = 0;
  token_t mover_token;
  timed_response_t response_queue[$];
  response_slot_t response_slot = SLOT_EMPTY;
  mover_response_t slot_response;
  int slot_at = 0;
  mover_request_t unanswered[$];
  mover_request_t reissue[$];

  function automatic string show_request(mover_request_t request);
    string kind;
    kind = request.kind == MOVER_FILL ? string'("FILL") : string'("EVICT");
    return $sformatf("%s line %0d context %h", kind, request.line, request.context_number);
  endfunction

  function automatic void accept_request();
    mover_request_t request;
    request = mover_request;
    last_progress = cycle;
    if (request.kind != MOVER_FILL && request.kind != MOVER_EVICT)
      fail($sformatf("mover request of kind %0d", request.kind));
    if (request.line[10:2] != set_of(request.context_number))
      fail($sformatf("mover request %s outside the context's set %0d", show_request(request),
                     set_of(request.context_number)));
    if (reissue.size() != 0) begin
      if (request != reissue[0])
        fail($sformatf("after RESTARTED the request %s came where %s was owed again", show_request(request),
                       show_request(reissue[0])));
      void'(reissue.pop_front());
      count_reissued++;
    end else
      unanswered.push_back(request);
    holding = 1'b1;
    mover_queue.push_back('{request, cycle + pick(3, 6)});
  endfunction

  function automatic void mover_begin();
    timed_request_t head;
    head = mover_queue.pop_front();
    mover_current = head.request;
    mover_busy = 1'b1;
    mover_end = cycle + pick(mover_min, mover_max);
    if (mover_current.kind == MOVER_EVICT) begin
      mover_token = line_data[mover_current.line];
      if (!mover_token.valid || mover_token.context_number != int'(mover_current.context_number))
        fail($sformatf("eviction of context %h reads %s from line %0d", mover_current.context_number,
                       show_token(mover_token), mover_current.line));
      else if (!same_token(mover_token, truth[int'(mover_current.context_number)]))
        fail($sformatf("eviction of context %h reads %s from line %0d, the flow's last is %s",
                       mover_current.context_number, show_token(mover_token), mover_current.line,
                       show_token(truth[int'(mover_current.context_number)])));
    end
  endfunction

  function automatic void mover_complete();
    mover_response_t response;
    int context_number;
    context_number = int'(mover_current.context_number);
    if (mover_current.kind == MOVER_EVICT) begin
      sdram[context_number] = mover_token;
    end else begin
      if (!same_token(sdram[context_number], truth[context_number]))
        fail($sformatf("fill of context %h into line %0d brings %s, the flow's last is %s", context_number,
                       mover_current.line, show_token(sdram[context_number]), show_token(truth[context_number])));
      line_data[mover_current.line] = sdram[context_number];
    end
    response.kind = mover_current.kind;
    response.line = mover_current.line;
    response_queue.push_back('{response, cycle + pick(3, 6)});
    mover_busy = 1'b0;
  endfunction

  // an operation under way when its side is reset may or may not have reached its port b access
  function automatic void mover_abandon();
    if (mover_busy && pick(0, 1) == 1) begin
      if (mover_current.kind == MOVER_EVICT) sdram[int'(mover_current.context_number)] = mover_token;
      else line_data[mover_current.line] = sdram[int'(mover_current.context_number)];
    end
    mover_busy = 1'b0;
    mover_queue.delete();
    response_queue.delete();
  endfunction

  function automatic void sdram_reset();
    count_sdram_resets++;
    mover_abandon();
    holding = 1'b0;
    response_slot = SLOT_EMPTY;
    awaiting_restart = 1'b1;
    reissue = unanswered;
    restart_at = cycle + pick(120, 400);
    restart_from_sdram = 1'b1;
    $display("dispatcher_tb: sdram reset at cycle %0d with %0d requests unanswered", cycle, unanswered.size());
  endfunction

  // A core reset clears every unit of the core and the context store's core side.
  // The flush of a link restart clears the same units except the engines, which
  // the drain has left idle, and the cache port A, whose store dones still queued
  // are lost with the dispatcher's own.
  function automatic void end_epoch(bit link_restart);
    if (link_restart) count_link_restarts++;
    else count_core_resets++;
    mover_abandon();
    holding = 1'b0;
    response_slot = SLOT_EMPTY;
    awaiting_restart = 1'b1;
    restart_at = -1;
    restart_from_sdram = 1'b0;
    unanswered.delete();
    reissue.delete();
    if (!link_restart) reset_engines();
    store_dones.delete();
    copier_busy = 1'b0;
    copy_dones.delete();
    held_verdicts.delete();
    release_next = 0;
    port_owner = -1;
    for (int index = 0; index < packets.size(); index++)
      if (!packets[index].released && !packets[index].ended) begin
        packets[index].ended = 1'b1;
        if (packets[index].jobs == 0 && packets[index].error_verdicts == 0) count_ended++;
      end
    outstanding = 0;
    by_sequence.delete();
    flow_queue.delete();
    foreach (flow_jobs[context_number]) flow_jobs[context_number] = 0;
    for (int line = 0; line < LINES; line++) line_data[line] = '{default: 0};
    foreach (truth[context_number]) truth[context_number] = sdram[context_number];
    if (link_restart) $display("dispatcher_tb: link restart flush at cycle %0d, %0d descriptors ended", cycle, count_ended);
    else $display("dispatcher_tb: core reset at cycle %0d, %0d descriptors ended", cycle, count_ended);

    // The receive side numbers frames from zero after the link restart. One
    // descriptor is offered through the reset and the clear, to be taken in
    // the first cycle of ready.
    epoch++;
    next_sequence = 0;
    if (accepted < packet_total) begin
      make_offer();
      offer_across_reset = 1'b1;
    end else
      offer_valid = 1'b0;
  endfunction

  // what a stall waits for
  task automatic give_up(string message);
    int shown;
    fail(message);
    $display("  run %s, commit %s, dispatch_enable %0d, ready %0d, window_empty %0d, generation %0d",
             run_state.name(), commit_state.name(), dispatch_enable, ready, window_empty, generation);
    $display("  descriptor offered %0d (ready %0d), %0d of %0d accepted, %0d outstanding", offer_valid,
             descriptor_ready, accepted, packet_total, outstanding);
    shown = 0;
    for (int index = 0; index < packets.size() && shown < 6; index++)
      if (!packets[index].released && !packets[index].ended) begin
        $display("  waiting: %s, accepted at %0d, %0d jobs%s, copies %0d, error verdicts %0d", show_packet(index),
                 packets[index].accepted_at, packets[index].jobs,
                 packets[index].jobs != 0 ? $sformatf(" on engine %0d", packets[index].engine) : "",
                 packets[index].copies, packets[index].error_verdicts);
        shown++;
      end
    for (int e = 0; e < ENGINES; e++)
      if (!engine_idle(e))
        $display("  engine %0d: halves %0d%0d, copied %0d%0d, scanning %0d, finish %s, port %s", e,
                 slots[e][1].valid, slots[e][0].valid, slots[e][1].copied, slots[e][0].copied, scanning[e],
                 finish[e].name(), port_request[e].name());
    $display("  mover: %0d unanswered, %0d owed again, awaiting restart %0d, busy %0d, request offered %0d",
             unanswered.size(), reissue.size(), awaiting_restart, mover_busy, mover_request_valid);
    if (unanswered.size() != 0) $display("  oldest unanswered: %s", show_request(unanswered[0]));
    $display("  store dones queued %0d, copier busy %0d, next release sequence %0d", store_dones.size(), copier_busy,
             release_next);
    finish_run(1'b0);
  endtask

  task automatic finish_run(bit completed);
    if (completed) begin
      if (!window_empty) fail("window not empty at the end of the run");
      foreach (packets[index])
        if (!packets[index].ended
            && (!packets[index].released || packets[index].copies != 1
                || packets[index].jobs + packets[index].error_verdicts != 1))
          fail($sformatf("descriptor %s ends with %0d jobs, %0d error verdicts, %0d copies, released %0d",
                         show_packet(index), packets[index].jobs, packets[index].error_verdicts,
                         packets[index].copies, packets[index].released));
      if (count_jobs + count_error_verdicts + count_ended != accepted)
        fail($sformatf("%0d jobs, %0d error verdicts and %0d ended descriptors for %0d packets", count_jobs,
                       count_error_verdicts, count_ended, accepted));
    end
    $display("dispatcher_tb: %0d packets, %0d jobs, %0d skipped loads, %0d fills, %0d evictions, %0d error verdicts",
             accepted, count_jobs, count_skips, count_fills, count_evictions, count_error_verdicts);
    $display("dispatcher_tb: %0d loads, %0d verdicts released, %0d restarted, %0d commits, %0d sdram resets (%0d requests sent again), %0d core resets (%0d descriptors ended, %0d jobs lost in engines), %0d first-cycle accesses, %0d cycles",
             count_loads, count_released, count_restarted_status, count_commits, count_sdram_resets, count_reissued,
             count_core_resets, count_ended, count_lost_jobs, count_first_cycle, cycle);
    $display("dispatcher_tb: events: %0d link restarts, %0d sequence wraps, %0d short commits, %0d stops (%0d of one cycle), %0d stops with a bound entry ready (%0d of one cycle), %0d bindings ended before the take (%0d with the least loaded engine full, %0d with its tracked list full)",
             count_link_restarts, count_sequence_wraps, count_short_commits, count_stops, count_one_cycle_stops, count_bound_stops,
             count_bound_one_cycle_stops, count_release_before_take, count_release_no_half, count_release_tracked_full);
    $display("tag reference: %0d operations, %0d ready hits, %0d FILL_PENDING hits, %0d pending tag hits, %0d EVICTING hits, %0d allocations, %0d retries, %0d mismatches",
             tags.operations, tags.ready_hits, tags.fill_pending_hits, tags.pending_tag_hits, tags.evicting_hits,
             tags.allocations, tags.retries, tags.mismatches);
    if (rules.dispatches() != count_jobs)
      fail($sformatf("the monitor counted %0d dispatches, the engines took %0d jobs", rules.dispatches(), count_jobs));
    if (rules.loads() != count_loads)
      fail($sformatf("the monitor counted %0d loads, the engines made %0d", rules.loads(), count_loads));
    if (rules.skipped_loads() != count_skips)
      fail($sformatf("the monitor counted %0d skipped loads, the engines took %0d", rules.skipped_loads(), count_skips));
    rules.report();
    if (errors == 0 && rules.violations() == 0 && tags.mismatches == 0) $display("dispatcher_tb : passed");
    else $display("dispatcher_tb : FAILED, %0d errors, %0d rule violations, %0d tag mismatches", errors,
                  rules.violations(), tags.mismatches);
    $finish;
  endtask

  function automatic bit run_complete();
    if (accepted < packet_total || offer_valid || outstanding != 0) return 1'b0;
    if (count_sdram_resets == 0 || count_core_resets == 0 || link_restart_at.size() != 0) return 1'b0;
    if (run_state != RUN_ON || commit_state != COMMIT_NONE || !engines_idle()) return 1'b0;
    return store_dones.size() == 0 && !copier_busy && copy_dones.size() == 0 && unanswered.size() == 0
      && !awaiting_restart;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("contexts=%d", context_count)) context_count = 12;
    if (!$value$plusargs("sets=%d", set_count)) set_count = 2;
    if (!$value$plusargs("link_restarts=%d", link_restart_total)) link_restart_total = 1;
    if (!$value$plusargs("restart_from=%d", restart_from)) restart_from = 10;
    if (!$value$plusargs("packets=%d", packet_total)) packet_total = 3000;
    void'($urandom(seed));
    cycle_limit = 150 * packet_total + 100000;
    if (context_count < 1 || context_count > 200) begin
      $display("dispatcher_tb : FAILED, context count %0d outside 1 to 200", context_count);
      $finish;
    end
    if (set_count < 1 || set_count > 8 || restart_from < 0 || restart_from > 90) begin
      $display("dispatcher_tb : FAILED, %0d sets or restarts from %0d %% outside 1 to 8 and 0 to 90", set_count,
               restart_from);
      $finish;
    end
    for (int index = 0; index < context_count; index++) begin
      logic [8:0] set, tag;
      set = CROWDED_SETS[index % set_count];
      tag = 9'(3 + 5 * (index / set_count));
      context_list.push_back(int'({tag, set ^ tag}));
      truth[context_list[index]] = initial_token(context_list[index]);
      flow_jobs[context_list[index]] = 0;
      sdram[context_list[index]] = initial_token(context_list[index]);
    end
    for (int line = 0; line < LINES; line++) line_data[line] = '{default: 0};
    reset_engines();
    redraw();
    next_commit = pick(packet_total / 10, packet_total / 4);
    sdram_reset_at = packet_total * pick(25, 40) / 100;
    core_reset_at = packet_total * pick(restart_from > 55 ? restart_from : 55, 75) / 100;
    for (int index = 0; index < link_restart_total; index++)
      link_restart_at.push_back(packet_total * pick(restart_from, 95) / 100);
    link_restart_at.sort();
    run_until = pick(4, 12);
    make_offer();
    offer_across_reset = 1'b1;
    $display("dispatcher_tb: seed %0d, %0d contexts in %0d sets, %0d packets, %0d link restarts", seed, context_count,
             set_count, packet_total, link_restart_total);
  end

  always @(posedge clk) begin
    logic [ENGINES-1:0] next_load_valid;
    logic next_store_done_valid;
    int next_store;
    bit model_reset, flush_reset;

    next_load_valid = '0;
    next_store_done_valid = 1'b0;
    model_reset = run_state == RUN_RESET;
    flush_reset = model_reset || run_state == RUN_FLUSH;
    if (cycle >= next_redraw) redraw();

    // port rules after a reset
    if (!ready && (descriptor_ready || mover_response_ready || |job_valid || copy_job_valid || error_verdict_valid
                   || mover_request_valid))
      fail($sformatf("port active while ready is low: descriptor_ready %0d mover_response_ready %0d job_valid %b copy %0d error %0d request %0d",
                     descriptor_ready, mover_response_ready, job_valid, copy_job_valid, error_verdict_valid,
                     mover_request_valid));
    if (ready && !was_ready && !reset) ready_rise = cycle;
    was_ready = ready && !reset;
    if (!$onehot0(job_valid)) fail($sformatf("job offered to several engines %b", job_valid));
    if (mover_restarted && mover_request_valid) fail("mover request offered in the cycle of restarted");

    // descriptors
    if (!reset && descriptor_valid && descriptor_ready) take_offer();

    // In a follow phase the next packet of a flow is offered two or three cycles
    // ahead of the store done of the flow's last job, so that its lookup enters
    // the tag pipeline just ahead of the store done and the binding it takes
    // ends in its first cycle of eligibility.
    if (!offer_valid && accepted < packet_total && run_state == RUN_ON && follow_percent != 0)
      foreach (store_dones[k]) begin
        int context_number;
        context_number = store_dones[k].token.context_number;
        if (store_dones[k].due - cycle inside {[2:3]} && flow_jobs[context_number] == 1
            && flow_queue[context_number].size() == 0 && pick(1, 100) <= follow_percent) begin
          make_offer(context_number);
          break;
        end
      end
    if (!offer_valid && accepted < packet_total && cycle >= next_offer_at && run_state == RUN_ON) make_offer();

    // store dones, written to the line as the pulse rises and ending the job
    // at the edge that takes the pulse, ahead of the jobs of that edge
    if (store_done_valid && !reset) flow_jobs[store_done_context]--;
    // in order for each engine, and at least two cycles apart
    next_store = -1;
    if (!flush_reset && cycle >= last_store_issue + STORE_DONE_SPACING)
      for (int k = 0; k < store_dones.size() && next_store < 0; k++)
        if (store_dones[k].due <= cycle) begin
          next_store = k;
          for (int j = 0; j < k; j++)
            if (store_dones[j].engine == store_dones[k].engine) next_store = -1;
        end
    if (next_store >= 0) begin
      store_done_t done;
      done = store_dones[next_store];
      store_dones.delete(next_store);
      last_store_issue = cycle;
      line_data[done.line] = done.token;
      store_done_context = done.token.context_number;
      next_store_done_valid = 1'b1;
      store_done_engine <= 3'(done.engine);
      store_done_line <= done.line;
      last_progress = cycle;
    end

    // engines take jobs
    if (!model_reset)
      for (int e = 0; e < ENGINES; e++)
        if (job_valid[e] && job_ready[e]) accept_job(e);

    // copier
    if (!flush_reset) begin
      if (copier_busy && cycle >= copier_end) begin
        copier_busy = 1'b0;
        if (!copier_job.free_only) copy_dones.push_back('{int'(copier_job.engine), copier_job.half, cycle + 3});
      end
      if (copy_job_valid && copy_job_ready) accept_copy();
      while (copy_dones.size() != 0 && copy_dones[0].due <= cycle) begin
        copy_done_t done;
        done = copy_dones.pop_front();
        if (!model_reset) slots[done.engine][done.half].copied = 1'b1;
      end
    end

    // error verdicts
    if (!flush_reset && error_verdict_valid && error_verdict_ready) begin
      int index;
      count_error_verdicts++;
      last_progress = cycle;
      if (!by_sequence.exists(int'(error_verdict.sequence_number)))
        fail($sformatf("error verdict for sequence %0d, which no descriptor of this epoch has",
                       error_verdict.sequence_number));
      else begin
        index = by_sequence[int'(error_verdict.sequence_number)];
        if (!packets[index].descriptor.frame_error)
          fail($sformatf("error verdict for %s", show_packet(index)));
        if (packets[index].jobs != 0 || packets[index].error_verdicts != 0)
          fail($sformatf("second answer for descriptor %s", show_packet(index)));
        if (error_verdict.status != 8'(1 << STATUS_FRAME_ERROR) || error_verdict.context_number
            != packets[index].descriptor.context_number || error_verdict.length != packets[index].descriptor.length
            || error_verdict.first_offset != 16'hFFFF || error_verdict.first_valid || error_verdict.rule_bitmap != 0
            || error_verdict.match_count != 0 || error_verdict.first_rule != 0 || error_verdict.flow_offset != 0)
          fail($sformatf("error verdict status %h context %h length %0d first_offset %h for %s", error_verdict.status,
                         error_verdict.context_number, error_verdict.length, error_verdict.first_offset,
                         show_packet(index)));
        packets[index].error_verdicts++;
        post_verdict(error_verdict);
      end
    end

    // cache port a
    if (!flush_reset) begin
      if (port_owner < 0) begin
        for (int step = 0; step < ENGINES; step++) begin
          int e;
          e = (port_rotate + step) % ENGINES;
          if (port_request[e] != PORT_NONE) begin
            port_owner = e;
            port_phase = 0;
            port_at = cycle + pick(1, grant_delay_max + 1);
            port_rotate = e + 1;
            break;
          end
        end
      end else if (cycle >= port_at) begin
        int e;
        e = port_owner;
        if (port_phase == 0) begin
          if (port_request[e] == PORT_LOAD) begin
            logic [LINE_BITS-1:0] line;
            line = slots[e][load_half[e]].job.line;
            next_load_valid[e] = 1'b1;
            load_line[e] <= line;
            load_token[e] = line_data[line];
            count_loads++;
          end
          port_phase = 1;
          port_at = cycle + 1;
        end else begin
          if (port_request[e] == PORT_LOAD) begin
            load_ready_at[e] = cycle + LOAD_RETURN_CYCLES;
          end else begin
            int due;
            finish[e] = FINISH_VERDICT;
            due = cycle + STORE_DONE_LATENCY + pick(0, store_delay_max) + (e == slow_engine ? slow_delay : 0);
            if (due < last_store_due[e]) due = last_store_due[e];
            last_store_due[e] = due;
            store_dones.push_back('{e, finish_line[e], finish_token[e], due});
          end
          port_request[e] = PORT_NONE;
          port_owner = -1;
        end
      end
    end

    // engines load, scan, store and post verdicts
    if (!model_reset)
      for (int e = 0; e < ENGINES; e++) begin
        if (load_busy[e] && !load_ready[e] && port_request[e] != PORT_LOAD && cycle >= load_ready_at[e])
          load_ready[e] = 1'b1;
        if (scanning[e] && cycle >= scan_end[e] && finish[e] == FINISH_EMPTY) end_scan(e);
        if (!scanning[e]) begin
          if (slot_ready(e, oldest[e])) start_scan(e, oldest[e]);
          else if (slot_ready(e, !oldest[e]) && slots[e][oldest[e]].started) start_scan(e, !oldest[e]);
        end
        if (port_request[e] == PORT_NONE && port_owner != e) begin
          if (finish[e] == FINISH_STORE) begin
            port_request[e] = PORT_STORE;
          end else if (!load_busy[e] && finish[e] != FINISH_STORE) begin
            bit h;
            h = load_pending(e, oldest[e]) ? oldest[e] : !oldest[e];
            if (load_pending(e, h)) begin
              load_busy[e] = 1'b1;
              load_half[e] = h;
              load_ready[e] = 1'b0;
              port_request[e] = PORT_LOAD;
            end
          end
        end
        if (finish[e] == FINISH_VERDICT && pick(1, 100) > verdict_stall_percent) begin
          post_verdict(finish_verdict[e]);
          finish[e] = FINISH_EMPTY;
        end
      end

    // release towards the transmit link
    if (!flush_reset) begin
      if (verdict_valid && verdict_ready) begin
        int index;
        count_released++;
        last_progress = cycle;
        if (by_sequence.exists(int'(verdict.sequence_number))) begin
          index = by_sequence[int'(verdict.sequence_number)];
          if (!packets[index].released) begin
            packets[index].released = 1'b1;
            outstanding--;
          end
        end
        release_next = (release_next + 1) % 65536;
        verdict_valid <= 1'b0;
      end else if (!verdict_valid && held_verdicts.exists(release_next)) begin
        verdict <= held_verdicts[release_next];
        held_verdicts.delete(release_next);
        verdict_valid <= 1'b1;
      end
      verdict_ready <= pick(1, 100) > release_stall_percent;
    end else begin
      verdict_valid <= 1'b0;
      verdict_ready <= 1'b0;
    end

    // mover, core side and sdram side
    if (!flush_reset) begin
      if (mover_request_valid && mover_request_ready) accept_request();
      else holding = 1'b0;
      if (mover_response_valid && mover_response_ready) begin
        last_progress = cycle;
        if (unanswered.size() == 0 || unanswered[0].kind != mover_response.kind
            || unanswered[0].line != mover_response.line)
          fail("testbench mover answered out of order");
        else void'(unanswered.pop_front());
        if (mover_response.kind == MOVER_FILL) count_fills++;
        else count_evictions++;
        response_slot = SLOT_EMPTY;
      end
    end
    restart_pulse = 1'b0;
    if (restart_at >= 0 && cycle >= restart_at) begin
      restart_at = -1;
      restart_pulse = restart_from_sdram;
      restart_from_sdram = 1'b0;
      awaiting_restart = 1'b0;
    end
    if (!mover_busy && mover_queue.size() != 0 && mover_queue[0].due <= cycle && restart_at < 0 && !flush_reset)
      mover_begin();
    if (mover_busy && cycle >= mover_end) mover_complete();
    if (!flush_reset)
      case (response_slot)
        SLOT_EMPTY:
          if (response_queue.size() != 0 && response_queue[0].due <= cycle) begin
            timed_response_t head;
            head = response_queue.pop_front();
            slot_response = head.response;
            slot_at = cycle + 1 + pick(0, response_hold_max);
            response_slot = SLOT_CHECK;
          end
        SLOT_CHECK:
          if (cycle >= slot_at) response_slot = SLOT_FULL;
        default: ;
      endcase

    // core sequencing, commits and resets
    case (run_state)
      RUN_RESET:
        if (cycle >= run_until) begin
          run_state = RUN_GAP;
          run_until = cycle + 2;
        end
      RUN_GAP:
        if (cycle >= run_until) begin
          run_state = RUN_FLUSH;
          run_until = cycle + FLUSH_CYCLES;
        end
      // A job taken in the last cycle before the stop is offered two cycles
      // later, so the drain looks at the engines from the third cycle on.
      RUN_DRAIN:
        if (cycle >= drain_from + 3 && engines_idle() && job_valid == '0) begin
          end_epoch(1'b1);
          run_state = RUN_FLUSH;
          run_until = cycle + FLUSH_CYCLES;
        end
      RUN_FLUSH:
        if (cycle >= run_until) begin
          run_state = RUN_CLEAR;
          restart_at = cycle + pick(10, 40);
        end
      RUN_CLEAR:
        if (ready) begin
          run_state = RUN_START;
          run_until = cycle + pick(3, 20);
        end
      RUN_START:
        if (cycle >= run_until) begin
          run_state = RUN_ON;
          generation++;
        end
      default: ;
    endcase

    if (run_state == RUN_ON)
      case (commit_state)
        // Half of the commits are shorter than the core's, with the settle
        // wait cut to the two cycles of a taken job's offer.
        COMMIT_NONE:
          if (accepted >= next_commit && accepted < packet_total) begin
            commit_state = COMMIT_SETTLE;
            next_commit = accepted + pick(packet_total / 8, packet_total / 3);
            if (pick(0, 1) == 0) begin
              commit_until = cycle + COMMIT_SETTLE_CYCLES;
              commit_broadcast = COMMIT_BROADCAST_CYCLES;
              commit_hold = COMMIT_HOLD_CYCLES;
            end else begin
              count_short_commits++;
              commit_until = cycle + pick(2, 8);
              commit_broadcast = pick(0, 20);
              commit_hold = pick(0, 4);
            end
          end else if (stop_interval != 0 && pick(1, stop_interval) == 1) begin
            int length;
            length = pick(0, 1) == 0 ? 1 : pick(2, 8);
            commit_state = COMMIT_STOP;
            commit_until = cycle + length;
            count_stops++;
            if (length == 1) count_one_cycle_stops++;
            if (bound_entry_ready()) begin
              count_bound_stops++;
              if (length == 1) count_bound_one_cycle_stops++;
            end
          end
        COMMIT_STOP:
          if (cycle >= commit_until) commit_state = COMMIT_NONE;
        COMMIT_SETTLE:
          if (cycle >= commit_until) commit_state = COMMIT_DRAIN;
        COMMIT_DRAIN:
          if (engines_idle() && job_valid == '0) begin
            commit_state = COMMIT_BROADCAST;
            commit_until = cycle + commit_broadcast;
          end
        COMMIT_BROADCAST:
          if (cycle >= commit_until) begin
            generation++;
            count_commits++;
            commit_state = COMMIT_HOLD;
            commit_until = cycle + commit_hold;
          end
        COMMIT_HOLD:
          if (cycle >= commit_until) commit_state = COMMIT_NONE;
        default: ;
      endcase

    // The sdram reset waits for misses outstanding and the core reset for a
    // fill under way. With few contexts the lines stay resident, so the sdram
    // reset then waits for the misses after the core reset, or for the end.
    if (run_state == RUN_ON && commit_state == COMMIT_NONE && !awaiting_restart) begin
      if (count_sdram_resets == 0 && accepted >= sdram_reset_at) begin
        if (sdram_armed_at < 0) sdram_armed_at = cycle;
        if (unanswered.size() >= 2 || (unanswered.size() != 0 && cycle - sdram_armed_at > 3000)
            || accepted >= packet_total)
          sdram_reset();
      end
      if (count_core_resets == 0 && accepted >= core_reset_at && !awaiting_restart) begin
        if (core_armed_at < 0) core_armed_at = cycle;
        if ((mover_busy && mover_current.kind == MOVER_FILL) || cycle - core_armed_at > 3000) begin
          end_epoch(1'b0);
          count_loads -= $countones(next_load_valid);
          next_load_valid = '0;
          run_state = RUN_RESET;
          run_until = cycle + pick(2, 20);
        end
      end
      if (run_state == RUN_ON && link_restart_at.size() != 0 && accepted >= link_restart_at[0]) begin
        void'(link_restart_at.pop_front());
        run_state = RUN_DRAIN;
        drain_from = cycle;
      end
    end

    // outputs
    model_reset = run_state == RUN_RESET;
    flush_reset = model_reset || run_state == RUN_FLUSH;
    reset <= flush_reset;
    dispatch_enable <= run_state == RUN_ON && commit_state == COMMIT_NONE;
    descriptor_valid <= offer_valid;
    descriptor <= offer;
    for (int e = 0; e < ENGINES; e++) begin
      job_ready[e] <= !model_reset && !(slots[e][0].valid && slots[e][1].valid);
      half_busy[e] <= {slots[e][1].valid, slots[e][0].valid};
    end
    load_valid <= next_load_valid;
    store_done_valid <= next_store_done_valid;
    copy_job_ready <= !flush_reset && (!copier_busy || copier_end <= cycle + 1);
    error_verdict_ready <= !flush_reset && pick(1, 100) > error_stall_percent;
    mover_request_ready <= !flush_reset && !awaiting_restart && !holding;
    mover_response_valid <= !flush_reset && response_slot == SLOT_FULL;
    mover_response <= slot_response;
    mover_restarted <= restart_pulse;

    // progress
    if (run_complete()) finish_run(1'b1);
    if (cycle - last_progress > STALL_CYCLES)
      give_up($sformatf("no descriptor, job, store, verdict or mover transfer for %0d cycles", STALL_CYCLES));
    if (cycle > cycle_limit) give_up($sformatf("run not complete after %0d cycles", cycle_limit));
  end

endmodule
