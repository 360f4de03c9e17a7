module context_store
  import kk_pkg::*;
#(
  parameter int CLEAR_CONTEXTS = 262144,
  // edges from READ in the command register to the first word in dq_in_q
  parameter int READ_LATENCY = 5
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic request_valid,
  input  mover_request_t request,
  output logic request_ready,
  output logic response_valid,
  output mover_response_t response,
  input  logic response_ready,
  output logic restarted,
  output logic store_ready,
  output logic writeback_corrected,
  output logic writeback_uncorrectable,
  input  logic sdram_clk,
  input  logic sdram_capture_clk,
  input  logic sdram_reset,
  output logic port_b_enable,
  output logic port_b_write,
  output logic [11:0] port_b_address,
  output logic [287:0] port_b_write_data,
  input  logic [287:0] port_b_read_data,
  output logic sdram_clk_out,
  output logic sdram_cke,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic [1:0] sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0] sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic [31:0] sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,
  output logic refresh_event,
  output logic restart_event,
  output logic fill_event,
  output logic eviction_event,
  input  logic inject_request,
  input  logic [22:0] inject_setting,
  output logic inject_done
);

  // part timing in 10 ns cycles
  // tRCD and tRP of 20 ns take three cycles, because a reference clock at the
  // fast end of its tolerance makes two cycles slightly shorter than 20 ns
  localparam int POWER_UP_CYCLES = 20000;
  localparam int REINIT_CYCLES = 100;
  localparam int RCD_CYCLES = 3;
  localparam int RP_CYCLES = 3;
  localparam int WR_CYCLES = 2;
  localparam int RFC_CYCLES = 7;
  localparam int MRD_CYCLES = 2;
  localparam int INIT_REFRESHES = 8;
  localparam int REFRESH_INTERVAL = 1560;
  localparam logic [11:0] MODE_REGISTER = 12'h033;

  // operation schedules, in steps from ACTIVE
  localparam int SECOND_BURST_STEP = RCD_CYCLES + 8;
  localparam int WRITE_LAST_DATA_STEP = RCD_CYCLES + 15;
  localparam int WRITE_DONE_STEP = WRITE_LAST_DATA_STEP + WR_CYCLES + RP_CYCLES;
  localparam int CAPTURE_FIRST_STEP = RCD_CYCLES + READ_LATENCY + 1;
  localparam int CAPTURE_LAST_STEP = CAPTURE_FIRST_STEP + 15;

  // command encodings {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

  // kind 0 on the response crossing is RESTARTED; line bit 0 is set when the sdram domain itself was reset
  localparam logic [1:0] KIND_RESTARTED = 2'd0;

  // injection kinds as written to INJECT_CONTROL
  localparam logic [1:0] INJECT_WRITEBACK = 2'd1;
  localparam logic [1:0] INJECT_FILL = 2'd2;

  typedef struct packed {
    logic corrected;
    logic uncorrectable;
    logic [1:0] kind;
    logic [LINE_BITS-1:0] line;
  } crossing_response_t;

  // core side: request holding register
  // No request is taken between a reset of either side and the RESTARTED that
  // follows it, so RESTARTED never overtakes one.
  logic sdram_reset_seen;
  logic awaiting_restart;
  logic holding_valid;
  mover_request_t holding;
  logic request_fifo_full;

  sync_bit sdram_reset_at_core (.clk(core_clk), .reset(1'b0), .in(sdram_reset), .out(sdram_reset_seen));

  assign request_ready = !awaiting_restart && !holding_valid;

  // A request offered in the first cycle of either reset meets request_ready
  // high and is still dropped, because awaiting_restart rises a cycle later.
  // FILLS and EVICTIONS therefore count what enters the holding register.
  always_ff @(posedge core_clk) begin
    if (core_reset || sdram_reset_seen) holding_valid <= 1'b0;
    else if (request_valid && request_ready) holding_valid <= 1'b1;
    else if (!request_fifo_full) holding_valid <= 1'b0;
    if (request_valid && request_ready) holding <= request;
    fill_event <= request_valid && request_ready && request.kind == MOVER_FILL && !core_reset && !sdram_reset_seen;
    eviction_event <= request_valid && request_ready && request.kind == MOVER_EVICT && !core_reset && !sdram_reset_seen;
  end

  // crossings
  logic request_fifo_empty, request_pop;
  mover_request_t request_head;
  logic response_fifo_full, response_fifo_empty, response_pop, response_push, response_flush;
  crossing_response_t response_head, response_entry;

  async_fifo #(.WIDTH($bits(mover_request_t)), .DEPTH_LOG2(4)) request_fifo (
    .write_clk(core_clk),
    .write_reset(core_reset),
    .write_enable(holding_valid),
    .write_data(holding),
    .full(request_fifo_full),
    .write_flush(),
    .read_clk(sdram_clk),
    .read_reset(sdram_reset),
    .read_enable(request_pop),
    .read_data(request_head),
    .empty(request_fifo_empty)
  );

  async_fifo #(.WIDTH($bits(crossing_response_t)), .DEPTH_LOG2(4)) response_fifo (
    .write_clk(sdram_clk),
    .write_reset(sdram_reset),
    .write_enable(response_push),
    .write_data(response_entry),
    .full(response_fifo_full),
    .write_flush(response_flush),
    .read_clk(core_clk),
    .read_reset(core_reset),
    .read_enable(response_pop),
    .read_data(response_head),
    .empty(response_fifo_empty)
  );

  // core side: response slot
  typedef enum logic [1:0] {SLOT_EMPTY, SLOT_CHECK, SLOT_FULL} slot_state_t;
  slot_state_t slot_state;
  crossing_response_t slot;

  assign response_pop = slot_state == SLOT_EMPTY && !response_fifo_empty;
  assign response_valid = slot_state == SLOT_FULL;
  assign response.kind = mover_kind_t'(slot.kind);
  assign response.line = slot.line;

  always_ff @(posedge core_clk) begin
    restarted <= 1'b0;
    if (core_reset || sdram_reset_seen) begin
      slot_state <= SLOT_EMPTY;
      awaiting_restart <= 1'b1;
    end else
      case (slot_state)
        SLOT_EMPTY:
          if (!response_fifo_empty) slot_state <= SLOT_CHECK;
        SLOT_CHECK:
          if (slot.kind == KIND_RESTARTED) begin
            slot_state <= SLOT_EMPTY;
            awaiting_restart <= 1'b0;
            restarted <= slot.line[0];
          end else if (awaiting_restart)
            slot_state <= SLOT_EMPTY;
          else
            slot_state <= SLOT_FULL;
        SLOT_FULL:
          if (response_ready) slot_state <= SLOT_EMPTY;
        default:
          slot_state <= SLOT_EMPTY;
      endcase
    if (core_reset) slot <= '0;
    else if (response_pop) slot <= response_head;
  end

  // write-back ecc events, counted when the response is delivered
  always_ff @(posedge core_clk) begin
    writeback_corrected <= response_valid && response_ready && slot.kind == MOVER_EVICT && slot.corrected && !core_reset;
    writeback_uncorrectable <= response_valid && response_ready && slot.kind == MOVER_EVICT && slot.uncorrectable
                               && !core_reset;
  end

  // sdram side: core reset seen
  logic core_flush_seen;

  sync_bit core_reset_at_sdram (.clk(sdram_clk), .reset(1'b0), .in(core_reset), .out(core_flush_seen));

  // flags kept from configuration, never cleared by a reset
  /* verilator lint_off PROCASSINIT */
  logic powered = 1'b0;
  logic cleared = 1'b0;
  /* verilator lint_on PROCASSINIT */

  sync_bit store_ready_sync (.clk(core_clk), .reset(core_reset), .in(cleared), .out(store_ready));

  // controller and mover
  typedef enum logic [3:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    REFRESH,
    EVICT_READ,
    SDRAM_WRITE,
    SDRAM_READ,
    FILL_WRITE
  } state_t;

  state_t state;
  logic [14:0] count;
  logic [4:0] step;
  logic [3:0] init_refreshes;
  logic [10:0] refresh_timer;
  logic refresh_due;
  logic response_waiting;
  logic restart_owed, restart_from_reset;
  logic clearing;
  logic [CONTEXT_BITS-1:0] clear_index;
  logic [LINE_BITS-1:0] job_line;
  logic [CONTEXT_BITS-1:0] job_context;
  logic job_poisoned, job_corrected;
  logic [511:0] staging;

  logic [3:0] command_q;
  logic [1:0] ba_q;
  logic [11:0] a_q;
  logic [3:0] dqm_q;
  /* verilator lint_off PROCASSINIT */
  logic cke_q = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] dq_out_q, dq_in_q;
  /* verilator lint_off PROCASSINIT */
  logic data_step = 1'b0;
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_off PROCASSINIT */
  logic [31:0] dq_tristate_q = '1;
  /* verilator lint_on PROCASSINIT */

  // ecc on port B
  logic [287:0] evict_code;
  logic [7:0] evict_syndrome [4];
  secded_result_t evict_decoded;
  logic [255:0] evict_data;
  logic evict_corrected, evict_uncorrectable;

  always_comb begin
    evict_decoded = '0;
    evict_data = '0;
    evict_corrected = 1'b0;
    evict_uncorrectable = 1'b0;
    for (int word = 0; word < 4; word++) begin
      evict_decoded = secded_correct(evict_code[72*word +: 64], evict_syndrome[word]);
      evict_data[64*word +: 64] = evict_decoded.data;
      evict_corrected |= evict_decoded.corrected;
      evict_uncorrectable |= evict_decoded.uncorrectable;
    end
  end

  // error injection on port B
  logic [1:0] inject_kind;
  logic [1:0] read_pending, read_pending_beat;
  logic inject_take, inject_beat;
  logic [287:0] inject_flip;
  logic [31:0] inject_syndrome;

  // port B read data reaches the syndrome registers two cycles after the enable
  always_ff @(posedge sdram_clk) begin
    read_pending <= {read_pending[0], port_b_enable && !port_b_write};
    read_pending_beat <= {read_pending_beat[0], port_b_address[0]};
  end

  always_comb
    if (state == FILL_WRITE) begin
      inject_take = inject_kind == INJECT_FILL;
      inject_beat = step[0];
    end else begin
      inject_take = read_pending[1] && inject_kind == INJECT_WRITEBACK;
      inject_beat = read_pending_beat[1];
    end

  ecc_inject mover_inject (
    .clk(sdram_clk),
    .reset(sdram_reset),
    .request(inject_request),
    .setting(inject_setting),
    .done(inject_done),
    .kind(inject_kind),
    .take(inject_take),
    .beat(inject_beat),
    .flip(inject_flip),
    .flip_syndrome(inject_syndrome)
  );

  logic [287:0] fill_code;

  always_comb
    for (int word = 0; word < 4; word++)
      fill_code[72*word +: 72] = secded_encode(staging[64*word +: 64]);

  logic [CONTEXT_BITS-1:0] op_context;
  assign op_context = clearing ? clear_index : job_context;

  // next request, fetched while the current job runs
  logic next_valid;
  mover_request_t next_job;
  logic take_next;

  assign request_pop = !next_valid && !restart_owed && !core_flush_seen && cleared && !request_fifo_empty;
  assign take_next = state == IDLE && !refresh_due && !response_waiting && !restart_owed && cleared && next_valid;

  always_ff @(posedge sdram_clk)
    if (sdram_reset || core_flush_seen) next_valid <= 1'b0;
    else if (request_pop) begin
      next_valid <= 1'b1;
      next_job <= request_head;
    end else if (take_next)
      next_valid <= 1'b0;

  // flipped bits enter the syndrome through their own syndrome, to keep the trees narrow
  always_ff @(posedge sdram_clk) begin
    evict_code <= port_b_read_data ^ inject_flip;
    for (int word = 0; word < 4; word++)
      evict_syndrome[word] <= secded_syndrome(port_b_read_data[72*word +: 72]) ^ inject_syndrome[8*word +: 8];
  end

`ifndef SYNTHESIS
  logic evict_loaded;

  always_ff @(posedge sdram_clk) evict_loaded <= read_pending[1];

  always_ff @(posedge sdram_clk)
    if (!sdram_reset && evict_loaded)
      for (int word = 0; word < 4; word++)
        assert (evict_syndrome[word] == secded_syndrome(evict_code[72*word +: 72]))
        else $error("context_store: eviction syndrome of word %0d differs from its code word", word);
`endif

  always_ff @(posedge sdram_clk) begin
    if (refresh_timer == 11'(REFRESH_INTERVAL - 1)) begin
      refresh_timer <= '0;
      refresh_due <= 1'b1;
    end else
      refresh_timer <= refresh_timer + 11'd1;

    // A RESTARTED pushed before the response crossing has finished its flush
    // would be lost with it, so the notice is owed until the flush ends.
    if (core_flush_seen || response_flush) restart_owed <= 1'b1;

    command_q <= COMMAND_NOP;
    port_b_enable <= 1'b0;
    port_b_write <= 1'b0;
    response_push <= 1'b0;

    case (state)
      INIT_WAIT: begin
        cke_q <= 1'b1;
        count <= count + 15'd1;
        if (count == (powered ? 15'(REINIT_CYCLES) : 15'(POWER_UP_CYCLES))) begin
          state <= INIT_PRECHARGE;
          step <= '0;
        end
      end

      INIT_PRECHARGE: begin
        step <= step + 5'd1;
        if (step == 0) begin
          command_q <= COMMAND_PRECHARGE;
          a_q[10] <= 1'b1;
        end
        if (step == 5'(RP_CYCLES - 1)) begin
          state <= INIT_REFRESH;
          step <= '0;
          init_refreshes <= '0;
        end
      end

      INIT_REFRESH: begin
        step <= step + 5'd1;
        if (step == 0) command_q <= COMMAND_REFRESH;
        if (step == 5'(RFC_CYCLES - 1)) begin
          step <= '0;
          init_refreshes <= init_refreshes + 4'd1;
          if (init_refreshes == 4'(INIT_REFRESHES - 1)) state <= INIT_MODE;
        end
      end

      INIT_MODE: begin
        step <= step + 5'd1;
        if (step == 0) begin
          command_q <= COMMAND_MODE;
          ba_q <= '0;
          a_q <= MODE_REGISTER;
        end
        if (step == 5'(MRD_CYCLES - 1)) begin
          state <= IDLE;
          powered <= 1'b1;
          refresh_timer <= '0;
          refresh_due <= 1'b0;
          if (CLEAR_CONTEXTS == 0) cleared <= 1'b1;
        end
      end

      // A due refresh goes ahead of a response that waits for room, because a
      // core reset can hold the response FIFO full for as long as it lasts.
      IDLE: begin
        step <= '0;
        if (refresh_due)
          state <= REFRESH;
        else if (response_waiting) begin
          if (!response_fifo_full) begin
            response_push <= 1'b1;
            response_waiting <= 1'b0;
          end
        end else if (restart_owed && !core_flush_seen) begin
          if (!response_fifo_full) begin
            response_push <= 1'b1;
            response_entry.kind <= KIND_RESTARTED;
            response_entry.line <= LINE_BITS'(restart_from_reset);
            response_entry.corrected <= 1'b0;
            response_entry.uncorrectable <= 1'b0;
            restart_owed <= 1'b0;
            restart_from_reset <= 1'b0;
          end
        end else if (!cleared) begin
          clearing <= 1'b1;
          staging <= '0;
          state <= SDRAM_WRITE;
        end else if (take_next) begin
          job_line <= next_job.line;
          job_context <= next_job.context_number;
          case (next_job.kind)
            MOVER_EVICT: state <= EVICT_READ;
            MOVER_FILL: state <= SDRAM_READ;
            default: state <= IDLE;
          endcase
        end
      end

      REFRESH: begin
        step <= step + 5'd1;
        if (step == 0) begin
          command_q <= COMMAND_REFRESH;
          refresh_due <= 1'b0;
        end
        if (step == 5'(RFC_CYCLES - 1)) state <= IDLE;
      end

      // Beats 0 and 1 are read at steps 0 and 1 and sit in the syndrome registers
      // during write steps 0 and 1, so the row is opened while they are decoded and
      // staging is complete ahead of the first data word at write step 2.
      EVICT_READ: begin
        step <= step + 5'd1;
        if (step < 2) begin
          port_b_enable <= 1'b1;
          port_b_address <= {job_line, step[0]};
        end
        if (step == 0) begin
          job_poisoned <= 1'b0;
          job_corrected <= 1'b0;
        end
        if (step == 3) begin
          state <= SDRAM_WRITE;
          step <= '0;
        end
      end

      SDRAM_WRITE: begin
        step <= step + 5'd1;
        if (step == 0) begin
          command_q <= COMMAND_ACTIVE;
          ba_q <= op_context[1:0];
          a_q <= op_context[17:6];
        end
        if (step < 2 && !clearing) begin
          staging <= {evict_data, staging[511:256]};
          if (evict_uncorrectable) job_poisoned <= 1'b1;
          if (evict_corrected) job_corrected <= 1'b1;
        end
        if (step == 5'(RCD_CYCLES) || step == 5'(SECOND_BURST_STEP)) begin
          command_q <= COMMAND_WRITE;
          a_q <= {1'b0, step == 5'(SECOND_BURST_STEP), 2'b00, op_context[5:2], step == 5'(SECOND_BURST_STEP), 3'b000};
        end
        if (data_step) begin
          dq_out_q <= job_poisoned && !clearing ? 32'(step == 5'(RCD_CYCLES + 5)) : staging[31:0];
          staging <= staging >> 32;
        end
        if (step == 5'(WRITE_DONE_STEP - 1)) begin
          if (clearing) begin
            clearing <= 1'b0;
            clear_index <= clear_index + 1'b1;
            if (clear_index == CONTEXT_BITS'(CLEAR_CONTEXTS - 1)) cleared <= 1'b1;
            state <= IDLE;
          end else begin
            response_entry.kind <= MOVER_EVICT;
            response_entry.line <= job_line;
            response_entry.corrected <= job_corrected;
            response_entry.uncorrectable <= job_poisoned;
            response_waiting <= 1'b1;
            state <= IDLE;
          end
        end
      end

      SDRAM_READ: begin
        step <= step + 5'd1;
        if (step == 0) begin
          command_q <= COMMAND_ACTIVE;
          ba_q <= op_context[1:0];
          a_q <= op_context[17:6];
        end
        if (step == 5'(RCD_CYCLES) || step == 5'(SECOND_BURST_STEP)) begin
          command_q <= COMMAND_READ;
          a_q <= {1'b0, step == 5'(SECOND_BURST_STEP), 2'b00, op_context[5:2], step == 5'(SECOND_BURST_STEP), 3'b000};
        end
        if (step >= 5'(CAPTURE_FIRST_STEP) && step <= 5'(CAPTURE_LAST_STEP))
          staging <= {dq_in_q, staging[511:32]};
        if (step == 5'(CAPTURE_LAST_STEP)) begin
          state <= FILL_WRITE;
          step <= '0;
        end
      end

      FILL_WRITE: begin
        step <= step + 5'd1;
        port_b_enable <= 1'b1;
        port_b_write <= 1'b1;
        port_b_address <= {job_line, step[0]};
        port_b_write_data <= fill_code ^ inject_flip;
        staging <= staging >> 256;
        if (step == 1) begin
          response_entry.kind <= MOVER_FILL;
          response_entry.line <= job_line;
          response_entry.corrected <= 1'b0;
          response_entry.uncorrectable <= 1'b0;
          response_waiting <= 1'b1;
          state <= IDLE;
        end
      end

      default:
        state <= IDLE;
    endcase

    if (sdram_reset) begin
      state <= INIT_WAIT;
      count <= '0;
      step <= '0;
      refresh_timer <= '0;
      refresh_due <= 1'b0;
      response_waiting <= 1'b0;
      restart_owed <= 1'b1;
      restart_from_reset <= 1'b1;
      clearing <= 1'b0;
      clear_index <= '0;
      job_poisoned <= 1'b0;
      job_corrected <= 1'b0;
      command_q <= COMMAND_NOP;
      ba_q <= '0;
      a_q <= '0;
      dqm_q <= '1;
      dq_out_q <= '0;
      port_b_enable <= 1'b0;
      port_b_write <= 1'b0;
      port_b_address <= '0;
      response_push <= 1'b0;
    end else
      dqm_q <= '0;
  end

  // command pins: launched on the falling edge so that they are centred on the
  // rising edge of the forwarded clock, which follows sdram_clk
  // power-up values hold the part deselected until the first clock
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic pin_cke = 1'b0;
  (* syn_useioff *) logic [3:0] pin_command = 4'b1111;
  (* syn_useioff *) logic [1:0] pin_ba;
  (* syn_useioff *) logic [11:0] pin_a;
  (* syn_useioff *) logic [3:0] pin_dqm = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(negedge sdram_clk) begin
    pin_cke <= cke_q;
    pin_command <= command_q;
    pin_ba <= ba_q;
    pin_a <= a_q;
  end

  // kept apart so that each DQM flop packs into its own I/O cell
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_dqm
    (* keep *)
    always_ff @(negedge sdram_clk) pin_dqm[bit_index] <= dqm_q[bit_index];
  end

  assign sdram_cke = pin_cke;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = pin_command;
  assign sdram_ba = pin_ba;
  assign sdram_a = pin_a;
  assign sdram_dqm = pin_dqm;

  // write data enables
  // registered one step ahead, because the enable fans out to the whole
  // staging register. step counts up by one in SDRAM_WRITE, which is left
  // only after the last data step or on an sdram reset.
  always_ff @(posedge sdram_clk)
    data_step <= !sdram_reset && state == SDRAM_WRITE
      && step >= 5'(RCD_CYCLES - 1) && step <= 5'(WRITE_LAST_DATA_STEP - 1);

`ifndef SYNTHESIS
  always_ff @(posedge sdram_clk)
    if (powered)
      assert (data_step == (state == SDRAM_WRITE && step >= 5'(RCD_CYCLES)
                            && step <= 5'(WRITE_LAST_DATA_STEP)))
      else $error("context_store: registered data step differs from the write step");
`endif

  // one kept flop a bit with no logic after it, so each can sit beside its I/O cell
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq_enable
    (* keep *)
    always_ff @(posedge sdram_clk) dq_tristate_q[bit_index] <= sdram_reset || !data_step;
  end

  // data pins: one clock per I/O cell, so output, enable and capture all run on
  // the shifted clock. The tristate flop holds the buffer's T input directly so
  // that it packs into the I/O cell.
  (* syn_useioff *) logic [31:0] pin_dq_out;
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic [31:0] pin_dq_tristate = '1;
  /* verilator lint_on PROCASSINIT */
  (* syn_useioff *) logic [31:0] pin_dq_in;

  always_ff @(posedge sdram_capture_clk) begin
    pin_dq_out <= dq_out_q;
    pin_dq_in <= sdram_dq_in;
  end

  // one kept process a bit, or the 32 identical enables merge into one flop that cannot pack
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq_tristate
    (* keep *)
    always_ff @(posedge sdram_capture_clk) pin_dq_tristate[bit_index] <= dq_tristate_q[bit_index];
  end

  always_ff @(posedge sdram_clk) dq_in_q <= pin_dq_in;

  assign sdram_dq_out = pin_dq_out;
  assign sdram_dq_oe = ~pin_dq_tristate;

  ODDRX1F clock_forward (.SCLK(sdram_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk_out));

  // counter events
  // A refresh is taken from the command register, which an sdram reset forces
  // to NOP. A restart is an initialisation that completes, so a reset during
  // an earlier reset's reinitialisation adds one for both.
  always_ff @(posedge sdram_clk) begin
    refresh_event <= command_q == COMMAND_REFRESH;
    restart_event <= state == INIT_MODE && step == 5'(MRD_CYCLES - 1) && !sdram_reset;
  end

endmodule
