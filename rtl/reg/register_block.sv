module register_block
  import kk_pkg::*;
#(
  parameter logic [31:0] GENERATION_INITIAL = 32'd1,
  parameter int FLASH_POLL_LIMIT_LOG2 = 28
) (
  input  logic reg_clk,
  input  logic reg_reset,
  input  logic qspi_sck,
  input  logic qspi_cs_n,
  input  logic [3:0] qspi_io_in,
  output logic [3:0] qspi_io_out,
  output logic qspi_io_oe,

  output logic rx_reset_request,
  output logic tx_reset_request,
  output logic core_reset_request,
  output logic sdram_reset_request,
  output logic reg_reset_request,

  input  logic core_clk,
  input  logic core_reset,
  output logic config_write,
  output logic [9:0] config_address,
  output logic [31:0] config_data,
  output logic [31:0] generation,
  input  logic generation_advance,
  output logic commit_stop,
  input  logic engines_idle,
  input  logic store_ready,
  input  logic link_up,
  input  logic [15:0] link_status = '0,
  input  logic [31:0] link_lane_skew = '0,
  input  logic rx_reset = 1'b0,

  // event pulses for the counters, each in its own clock
  input  logic rx_sclk = 1'b0,
  input  logic frame_received_event = 1'b0,
  input  logic frame_bad_crc_event = 1'b0,
  input  logic tx_sclk = 1'b0,
  input  logic verdict_sent_event = 1'b0,
  input  logic link_restart_event = 1'b0,
  input  logic ecc_corrected_event = 1'b0,
  input  logic ecc_uncorrectable_event = 1'b0,
  input  logic lookup_event = 1'b0,
  input  logic fill_event = 1'b0,
  input  logic eviction_event = 1'b0,
  input  logic sdram_clk = 1'b0,
  input  logic sdram_refresh_event = 1'b0,
  input  logic mover_restart_event = 1'b0,

  // error injection, held while a request is high
  output logic [22:0] inject_setting,
  output logic inject_store_request,
  input  logic inject_store_done = 1'b0,
  output logic inject_mover_request,
  input  logic inject_mover_done = 1'b0,

  // configuration flash, clock through USRMCLK
  output logic flash_cs_n,
  output logic [3:0] flash_io_out,
  output logic [3:0] flash_io_oe,
  input  logic [3:0] flash_io_in = 4'hF
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0003;
  localparam logic [15:0] ADDRESS_GENERATION = 16'h0004;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0005;
  localparam logic [15:0] ADDRESS_RESET = 16'h0006;
  localparam logic [15:0] ADDRESS_LINK_STATUS = 16'h0007;
  localparam logic [15:0] ADDRESS_LINK_SKEW = 16'h0010;
  localparam logic [15:0] ADDRESS_INJECT_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_INJECT_FIRST = 16'h0009;
  localparam logic [15:0] ADDRESS_INJECT_SECOND = 16'h000A;
  localparam logic [15:0] ADDRESS_RULE_STATUS = 16'h000B;
  localparam logic [15:0] COUNTER_BASE = 16'h0100;
  localparam logic [15:0] FLASH_BASE = 16'h0200;
  localparam logic [15:0] STAGING_BASE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4B4B_4450;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0006;

  // 640 ns is 16 cycles of the 25 MHz reference, the slowest clock that a
  // request is applied in
  localparam int RESET_PULSE_CYCLES = 32;
  localparam int DOMAINS = 5;
  localparam int COUNTERS = 11;

  // host port
  logic [15:0] address;
  logic write_strobe;
  logic [31:0] write_data, read_data;

  qspi_target target (
    .clk(reg_clk), .reset(reg_reset),
    .sck(qspi_sck), .cs_n(qspi_cs_n), .io_in(qspi_io_in), .io_out(qspi_io_out), .io_oe(qspi_io_oe),
    .address, .write_strobe, .write_data, .read_data
  );

  // address decode
  logic staging_hit, staging_write, control_write, reset_write;

  assign staging_hit = address[15:10] == STAGING_BASE[15:10] && address[9:0] < 10'(IMAGE_WORDS);
  assign staging_write = write_strobe && staging_hit;
  assign control_write = write_strobe && address == ADDRESS_CONTROL;
  assign reset_write = write_strobe && address == ADDRESS_RESET;

  // status inputs
  logic store_ready_sync, link_up_sync;

  sync_bit #(.WIDTH(2)) status_sync (
    .clk(reg_clk), .reset(1'b0), .in({store_ready, link_up}), .out({store_ready_sync, link_up_sync})
  );

  // The link status changes at most once a marker period while the receiver
  // trains and holds still once it is trained, so its bits cross on their own.
  logic [15:0] link_status_sync;
  logic [31:0] link_lane_skew_sync;

  sync_bit #(.WIDTH(48)) link_status_crossing (
    .clk(reg_clk), .reset(1'b0), .in({link_status, link_lane_skew}), .out({link_status_sync, link_lane_skew_sync})
  );

  // The rx domain is held in reset while its forwarded clock is lost, and its
  // flip-flops then keep their values, so both registers read 0 while the rx
  // reset, brought across, is asserted. The extra cycle covers the fields'
  // own synchronizers, which take the cleared values as the reset ends.
  logic rx_reset_sync, rx_reset_last, link_status_held;

  sync_bit #(.WIDTH(1)) rx_reset_crossing (
    .clk(reg_clk), .reset(1'b0), .in(rx_reset), .out(rx_reset_sync)
  );

  always_ff @(posedge reg_clk) rx_reset_last <= rx_reset_sync;

  assign link_status_held = rx_reset_sync || rx_reset_last;

  // commit handshake, reg side
  // the request is held until the core reports done, and a core reset in the
  // middle of a commit makes the core start it again. the request and the
  // synchronized core flags have no reset, so a reg reset during a commit
  // keeps the staging RAM locked and still sees the done that ends it.
  logic commit_busy, commit_running;
  logic commit_request_sync, commit_active, commit_done, commit_active_sync, commit_done_sync;
  logic [11:0] commit_status;
  /* verilator lint_off PROCASSINIT */
  logic commit_request = 1'b0;
  logic count_clear_armed = 1'b0;
  logic [11:0] rule_status = '0;
  /* verilator lint_on PROCASSINIT */

  sync_bit #(.WIDTH(2)) commit_flag_sync (
    .clk(reg_clk), .reset(1'b0), .in({commit_active, commit_done}), .out({commit_active_sync, commit_done_sync})
  );

  assign commit_running = commit_request || commit_active_sync || commit_done_sync;
  assign commit_busy = commit_running || count_clear_armed;

  always_ff @(posedge reg_clk)
    if (commit_done_sync) commit_request <= 1'b0;
    else if (control_write && write_data[0] && !commit_busy) commit_request <= 1'b1;

  // commit outcome
  // commit_status is quasi-static. the core changes it only before it raises
  // done, so it has settled by the first cycle that sees commit_done_sync.
  always_ff @(posedge reg_clk)
    if (commit_request && commit_done_sync) rule_status <= commit_status;

  // event count clear
  // a commit that the core reported done holds commit_busy for one more cycle,
  // in which the staging port writes 0 to the event count. a refused image
  // keeps its count.
  logic count_clear;

  assign count_clear = count_clear_armed && !commit_running;

  always_ff @(posedge reg_clk)
    count_clear_armed <= commit_running && (count_clear_armed || commit_done_sync && !commit_status[8]);

  // registers
  logic [31:0] scratch;
  logic staging_write_dropped;

  always_ff @(posedge reg_clk)
    if (reg_reset) begin
      scratch <= '0;
      staging_write_dropped <= 1'b0;
    end else begin
      if (write_strobe && address == ADDRESS_SCRATCH) scratch <= write_data;

      if (staging_write && commit_busy) staging_write_dropped <= 1'b1;
      else if (control_write && write_data[1]) staging_write_dropped <= 1'b0;
    end

  // error injection
  // The request stays high until the far side acknowledges, and a new one is
  // taken only once that acknowledge has dropped again. The setting changes
  // only then, so it is still whenever the far side can copy it.
  logic [9:0] inject_first, inject_second;
  logic inject_store_done_sync, inject_mover_done_sync, inject_armed;
  logic [1:0] inject_kind;
  logic inject_second_enable;

  sync_bit #(.WIDTH(2)) inject_done_sync (
    .clk(reg_clk), .reset(1'b0), .in({inject_store_done, inject_mover_done}),
    .out({inject_store_done_sync, inject_mover_done_sync})
  );

  assign inject_armed = inject_store_request || inject_mover_request || inject_store_done_sync || inject_mover_done_sync;

  always_ff @(posedge reg_clk)
    if (reg_reset) begin
      inject_first <= '0;
      inject_second <= '0;
      inject_setting <= '0;
      inject_kind <= '0;
      inject_second_enable <= 1'b0;
      inject_store_request <= 1'b0;
      inject_mover_request <= 1'b0;
    end else begin
      if (write_strobe && address == ADDRESS_INJECT_FIRST) inject_first <= write_data[9:0];
      if (write_strobe && address == ADDRESS_INJECT_SECOND) inject_second <= write_data[9:0];

      if (write_strobe && address == ADDRESS_INJECT_CONTROL && !write_data[0]) begin
        inject_kind <= write_data[2:1];
        inject_second_enable <= write_data[3];
        inject_store_request <= 1'b0;
        inject_mover_request <= 1'b0;
      end else if (write_strobe && address == ADDRESS_INJECT_CONTROL && !inject_armed && write_data[2:1] != 2'd3) begin
        inject_kind <= write_data[2:1];
        inject_second_enable <= write_data[3];
        inject_setting <= {write_data[2:1], write_data[3], inject_second, inject_first};
        inject_store_request <= write_data[2:1] == 2'd0;
        inject_mover_request <= write_data[2:1] != 2'd0;
      end else begin
        if (inject_store_done_sync) inject_store_request <= 1'b0;
        if (inject_mover_done_sync) inject_mover_request <= 1'b0;
      end
    end

  // domain reset pulses
  // cleared by configuration only, to let a reg reset requested here run
  // its full length
  /* verilator lint_off PROCASSINIT */
  logic [DOMAINS-1:0] reset_pulse = '0;
  logic [DOMAINS-1:0][5:0] reset_remaining = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge reg_clk)
    for (int domain = 0; domain < DOMAINS; domain++)
      if (reset_write && write_data[domain]) begin
        reset_remaining[domain] <= 6'(RESET_PULSE_CYCLES);
        reset_pulse[domain] <= 1'b1;
      end else if (reset_remaining[domain] != 0) begin
        reset_remaining[domain] <= reset_remaining[domain] - 6'd1;
        reset_pulse[domain] <= reset_remaining[domain] != 6'd1;
      end

  assign {reg_reset_request, sdram_reset_request, core_reset_request, tx_reset_request, rx_reset_request} = reset_pulse;

  // generation snapshot
  // free-running toggle handshake without reset. the hold register is loaded
  // in the core cycle that returns the toggle and is sampled two reg cycles
  // after the toggle arrives, which leaves its bits at least one reg cycle to
  // settle.
  logic snapshot_request_sync, snapshot_ack_sync;
  /* verilator lint_off PROCASSINIT */
  logic snapshot_request = 1'b0;
  logic snapshot_ack = 1'b0;
  logic [31:0] generation_hold = GENERATION_INITIAL;
  logic [31:0] generation_snapshot = GENERATION_INITIAL;
  /* verilator lint_on PROCASSINIT */

  sync_bit snapshot_ack_sync_reg (
    .clk(reg_clk), .reset(1'b0), .in(snapshot_ack), .out(snapshot_ack_sync)
  );

  always_ff @(posedge reg_clk)
    if (snapshot_ack_sync == snapshot_request) begin
      generation_snapshot <= generation_hold;
      snapshot_request <= !snapshot_request;
    end

  sync_bit snapshot_request_sync_core (
    .clk(core_clk), .reset(1'b0), .in(snapshot_request), .out(snapshot_request_sync)
  );

  always_ff @(posedge core_clk)
    if (snapshot_request_sync != snapshot_ack) begin
      generation_hold <= generation;
      snapshot_ack <= snapshot_request_sync;
    end

  // event counters
  logic [COUNTERS-1:0] counter_clock, counter_event;
  logic [31:0] counter_read_data;
  logic counter_hit;

  assign counter_clock = {
    sdram_clk, sdram_clk, core_clk, core_clk, core_clk, core_clk, core_clk, core_clk, tx_sclk, rx_sclk, rx_sclk
  };
  assign counter_event = {
    mover_restart_event, sdram_refresh_event, eviction_event, fill_event, lookup_event,
    ecc_uncorrectable_event, ecc_corrected_event, link_restart_event, verdict_sent_event,
    frame_bad_crc_event, frame_received_event
  };

  event_counters #(.COUNTERS(COUNTERS)) counters (
    .source_clk(counter_clock), .source_event(counter_event),
    .reg_clk, .read_index(address[3:0]), .read_count(counter_read_data)
  );

  assign counter_hit = address[15:4] == COUNTER_BASE[15:4] && address[3:0] < 4'(COUNTERS);

  // configuration flash
  logic flash_hit;
  logic [31:0] flash_read_data;

  assign flash_hit = address[15:8] == FLASH_BASE[15:8];

  flash_master #(.POLL_LIMIT_LOG2(FLASH_POLL_LIMIT_LOG2)) flash (
    .clk(reg_clk), .reset(reg_reset),
    .register_select(flash_hit), .register_address(address[7:0]),
    .write_strobe, .write_data, .read_data(flash_read_data),
    .flash_cs_n, .flash_io_out, .flash_io_oe, .flash_io_in
  );

  // read data
  logic [31:0] staging_read_data;

  always_comb
    if (staging_hit)
      read_data = staging_read_data;
    else if (counter_hit)
      read_data = counter_read_data;
    else if (flash_hit)
      read_data = flash_read_data;
    else
      unique case (address)
        ADDRESS_ID: read_data = ID_VALUE;
        ADDRESS_VERSION: read_data = VERSION_VALUE;
        ADDRESS_STATUS: read_data = {28'd0, staging_write_dropped, commit_busy, link_up_sync, store_ready_sync};
        ADDRESS_GENERATION: read_data = generation_snapshot;
        ADDRESS_SCRATCH: read_data = scratch;
        ADDRESS_LINK_STATUS: read_data = link_status_held ? '0 : {16'd0, link_status_sync};
        ADDRESS_LINK_SKEW: read_data = link_status_held ? '0 : link_lane_skew_sync;
        ADDRESS_INJECT_CONTROL: read_data = {28'd0, inject_second_enable, inject_kind, inject_armed};
        ADDRESS_INJECT_FIRST: read_data = {22'd0, inject_first};
        ADDRESS_INJECT_SECOND: read_data = {22'd0, inject_second};
        ADDRESS_RULE_STATUS: read_data = {20'd0, rule_status};
        default: read_data = '0;
      endcase

  // rule staging
  logic [9:0] staging_core_address, staging_address;
  logic [31:0] staging_core_data, staging_read_port, staging_read_last;
  logic count_clear_last;

  assign staging_address = count_clear ? 10'(EVENT_COUNT_WORD) : address[9:0];

  staging_ram staging (
    .reg_clk, .reg_write(staging_write && !commit_busy || count_clear), .reg_address(staging_address),
    .reg_write_data(count_clear ? '0 : write_data), .reg_read_data(staging_read_port),
    .core_clk, .core_address(staging_core_address), .core_read_data(staging_core_data)
  );

  // the clear takes the port's address for a cycle, so the read data after it
  // is replaced by that of the cycle before. the host address is held for
  // several cycles around every read sample.
  always_ff @(posedge reg_clk) begin
    staging_read_last <= staging_read_port;
    count_clear_last <= count_clear;
  end

  assign staging_read_data = count_clear_last ? staging_read_last : staging_read_port;

  // commit, core side
  sync_bit commit_request_sync_core (
    .clk(core_clk), .reset(1'b0), .in(commit_request), .out(commit_request_sync)
  );

  rule_commit #(.GENERATION_INITIAL(GENERATION_INITIAL)) commit (
    .clk(core_clk), .reset(core_reset),
    .request(commit_request_sync), .active(commit_active), .done(commit_done), .status(commit_status),
    .commit_stop, .engines_idle,
    .staging_address(staging_core_address), .staging_data(staging_core_data),
    .config_write, .config_address, .config_data,
    .generation_advance, .generation
  );

endmodule
