`timescale 1ns / 1ps

// Every timing figure below is an assumed figure of a generic 128 Mbit SDR part
// of the 133 MHz grade, run at 100 MHz. None is taken from a particular datasheet.
module sdram_model #(
  parameter real T_CK_MIN = 7.5,
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS_MIN = 45.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 65.0,
  parameter real T_RRD = 15.0,
  parameter real T_WR = 15.0,
  parameter real T_RFC = 65.0,
  parameter int T_MRD_CYCLES = 2,
  parameter real T_AC = 5.4,
  parameter real T_OH = 3.0,
  parameter real T_POWER_UP = 100000.0,
  parameter real T_REFRESH_PERIOD = 64.0e6,
  parameter int REFRESH_ROWS = 4096,
  parameter int REFRESH_OWED_MAX = 8,
  parameter real BOARD_DELAY = 5.25,
  parameter int MESSAGE_LIMIT = 50
) (
  input  logic clk,
  input  logic cke,
  input  logic cs_n,
  input  logic ras_n,
  input  logic cas_n,
  input  logic we_n,
  input  logic [1:0] ba,
  input  logic [11:0] a,
  input  logic [3:0] dqm,
  inout  wire  [31:0] dq
);

  localparam int CAS_LATENCY = 3;
  localparam int BURST = 8;
  localparam int WORDS = 4 * 4096 * 256;
  localparam real T_REFI = T_REFRESH_PERIOD / REFRESH_ROWS;
  localparam real EPSILON = 0.001;

  int unsigned errors = 0;

  // storage
  logic [31:0] memory [WORDS];
  bit written [WORDS];
  bit fixed_fill = 0;
  logic [31:0] fill_value = '0;
  logic [31:0] seed = 32'h5D_4A_19_C3;

  // The controller's clock, commands and write data all reach the part one output
  // delay and one trace later, which moves the part's edges but not what it samples,
  // so only the read data carries the delay: tCO + 2 tFL, assumed 3.0 to 5.5 ns plus
  // two traces of 0.5 ns. +sdram_board_delay sets it for a corner run.
  real board_delay = BOARD_DELAY;

  initial begin
    if ($value$plusargs("sdram_fill=%h", fill_value)) fixed_fill = 1;
    void'($value$plusargs("sdram_seed=%d", seed));
    void'($value$plusargs("sdram_board_delay=%f", board_delay));
  end

  // Unwritten words read as a hash of their address, so power-up contents are
  // arbitrary but repeatable without storing them.
  function automatic logic [31:0] initial_word(input int unsigned index);
    logic [31:0] x;
    if (fixed_fill) return fill_value;
    x = index ^ seed;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned word_index(input logic [1:0] bank, input logic [11:0] row,
                                             input logic [7:0] column);
    return {10'd0, bank, row, column};
  endfunction

  function automatic logic [31:0] peek(input int unsigned index);
    return written[index] ? memory[index] : initial_word(index);
  endfunction

  task automatic poke(input int unsigned index, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] word;
    word = peek(index);
    for (int i = 0; i < 4; i++)
      if (!mask[i]) word[8*i +: 8] = data[8*i +: 8];
    memory[index] = word;
    written[index] = 1;
  endtask

  // Context n is at bank n[1:0], row n[17:6], columns 16 n[5:2] and up.
  function automatic int unsigned context_index(input logic [17:0] context_number, input int offset);
    return word_index(context_number[1:0], context_number[17:6], {context_number[5:2], 4'd0} + 8'(offset));
  endfunction

  // Fill every word of the context with ones, so the poisoned flag is set
  // whatever the order in which the controller places the 64-bit words in columns.
  task automatic poison_context(input logic [17:0] context_number);
    for (int i = 0; i < 16; i++) poke(context_index(context_number, i), 32'hFFFF_FFFF, 4'b0000);
  endtask

  function automatic logic [31:0] read_context_word(input logic [17:0] context_number, input int offset);
    return peek(context_index(context_number, offset));
  endfunction

  // error reporting, with a count for each kind keyed by the first word of its
  // message where the simulator has associative arrays
`ifndef __ICARUS__
  int unsigned kind_count [string];
`endif

  function automatic void violation(input string text);
`ifndef __ICARUS__
    string kind;
    kind = text;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == " ") begin
        kind = text.substr(0, i - 1);
        break;
      end
    if (kind_count.exists(kind)) kind_count[kind]++;
    else kind_count[kind] = 1;
`endif
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $error("sdram_model: %0.3f ns: %s", $realtime, text);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("sdram_model: %0.3f ns: further violations are counted but not printed", $realtime);
  endfunction

  // Inputs are taken as they stood 0.1 ns before the clock edge. A controller
  // that forwards its own clock changes its outputs in the same time step as the
  // edge, and a real part would see the old values through its hold time.
  localparam int BUS_BITS = 1 + 4 + 2 + 12 + 4 + 32;
  logic [BUS_BITS-1:0] bus, bus_before;

  assign bus = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq};
  assign #(0.1) bus_before = bus;

  // bank state
  bit bank_active [4];
  logic [11:0] bank_row [4];
  realtime bank_activate_time [4];
  realtime bank_precharge_time [4];
  realtime bank_last_write_time [4];
  realtime last_activate_time = -1.0e9;
  realtime last_refresh_time = -1.0e9;
  longint unsigned mode_cycle = 0;
  bit mode_seen = 0;

  // commands seen, for the testbench's own schedule checks
  longint unsigned refresh_commands = 0;
  longint unsigned refresh_cycle = 0;
  longint unsigned mode_commands = 0;
  longint unsigned precharge_all_commands = 0;
  longint unsigned write_commands = 0;
  realtime write_command_time = -1.0e9;

  initial
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      bank_row[b] = '0;
      bank_activate_time[b] = -1.0e9;
      bank_precharge_time[b] = -1.0e9;
      bank_last_write_time[b] = -1.0e9;
    end

  // power-up sequence
  typedef enum int {WAIT_POWER, NEED_PRECHARGE, NEED_REFRESH, NEED_MODE, READY} init_state_t;
  init_state_t init_state = WAIT_POWER;
  int init_refreshes = 0;
  realtime first_edge_time = -1.0;

  // refresh
  realtime row_refresh_time [REFRESH_ROWS];
  int refresh_row = 0;
  realtime refresh_start_time = 0.0;
  longint unsigned refreshes_since_start = 0;
  bit refresh_owed_reported = 0;

  // bursts
  bit read_slot_valid [16];
  logic [1:0] read_slot_bank [16];
  logic [11:0] read_slot_row [16];
  logic [7:0] read_slot_column [16];
  bit read_slot_auto_precharge [16];
  logic [3:0] dqm_history [4];

  bit write_active = 0;
  logic [1:0] write_bank;
  logic [11:0] write_row;
  logic [7:0] write_column;
  int write_beat;
  bit write_auto_precharge;

  longint unsigned cycle = 0;
  realtime previous_edge_time = -1.0;
  realtime clock_period = 10.0;

  initial
    for (int i = 0; i < 16; i++) read_slot_valid[i] = 0;

  // output drive
  logic [31:0] dq_drive = '0;
  logic [3:0] dq_enable = '0;

  for (genvar i = 0; i < 4; i++) begin : lanes
    assign dq[8*i +: 8] = dq_enable[i] ? dq_drive[8*i +: 8] : 8'bz;
  end

  function automatic logic [3:0] slot(input longint unsigned position);
    return position[3:0];
  endfunction

  function automatic bit bank_idle(input int b, input realtime now);
    return !bank_active[b] && now + EPSILON >= bank_precharge_time[b] + T_RP;
  endfunction

  function automatic string command_name(input logic [3:0] code);
    case (code)
      4'b0111: return "NOP";
      4'b0011: return "ACTIVE";
      4'b0101: return "READ";
      4'b0100: return "WRITE";
      4'b0010: return "PRECHARGE";
      4'b0001: return "AUTO REFRESH";
      4'b0000: return "LOAD MODE REGISTER";
      4'b0110: return "BURST TERMINATE";
      default: return "DESELECT";
    endcase
  endfunction

  task automatic check_since(input realtime since, input real figure, input string what, input realtime now);
    if (now + EPSILON < since + figure)
      violation($sformatf("%s violated: %0.2f ns after the earlier command, %0.2f ns needed",
                          what, now - since, figure));
  endtask

  task automatic start_precharge(input int b, input realtime start, input string what);
    if (start + EPSILON < bank_activate_time[b] + T_RAS_MIN)
      violation($sformatf("tRAS violated by %s of bank %0d: %0.2f ns after ACTIVE", what, b,
                          start - bank_activate_time[b]));
    if (start > bank_activate_time[b] + T_RAS_MAX + EPSILON)
      violation($sformatf("tRAS maximum exceeded on bank %0d", b));
    bank_active[b] = 0;
    bank_precharge_time[b] = start;
  endtask

  // A burst with auto-precharge must run to its end, because the model does not
  // work out when an interrupted bank starts to precharge.
  task automatic clear_read_slots(input longint unsigned from_cycle, input string what);
    bit interrupted;
    interrupted = 0;
    for (longint unsigned c = from_cycle; c < from_cycle + 12; c++) begin
      if (read_slot_valid[slot(c)] && read_slot_auto_precharge[slot(c)]) interrupted = 1;
      read_slot_valid[slot(c)] = 0;
    end
    if (interrupted) violation($sformatf("%s interrupts a READ with auto-precharge; not modelled", what));
  endtask

  function automatic bit read_burst_running();
    for (int i = 0; i < 16; i++)
      if (read_slot_valid[i]) return 1;
    return 0;
  endfunction

  function automatic bit unknown_data(input logic [31:0] data, input logic [3:0] mask);
    for (int i = 0; i < 4; i++)
      if (!mask[i] && (^data[8*i +: 8]) === 1'bx) return 1;
    return 0;
  endfunction

  // Each slot is driven by its own process. With the board delay a slot ends after
  // the next edge, and a delayed nonblocking assignment keeps a single copy of its
  // value in Verilator, so the next edge would overwrite it before it is driven.
`ifdef __ICARUS__
  // Icarus 13 lets the next call of an automatic task reuse the frame that a
  // waiting forked child still reads, so each slot would drive the data of the
  // slot after it. Four static drivers take the slots in turn instead.
  localparam int DRIVERS = 4;
  logic [3:0] driver_enable [DRIVERS];
  logic [31:0] driver_data [DRIVERS];
  logic [DRIVERS-1:0] driver_start = '0;
  int driver_turn = 0;

  task automatic drive_slot(input logic [3:0] enable, input logic [31:0] data);
    driver_enable[driver_turn] = enable;
    driver_data[driver_turn] = data;
    driver_start[driver_turn] = ~driver_start[driver_turn];
    driver_turn = (driver_turn + 1) % DRIVERS;
  endtask

  for (genvar k = 0; k < DRIVERS; k++) begin : drivers
    always @(driver_start[k]) begin
      logic [3:0] enable;
      logic [31:0] data;
      enable = driver_enable[k];
      data = driver_data[k];
      #(board_delay + T_OH);
      dq_enable = enable;
      dq_drive = ~data;
      #(T_AC - T_OH);
      dq_drive = data;
    end
  end
`else
  task automatic drive_slot(input logic [3:0] enable, input logic [31:0] data);
    fork
      begin
        #(board_delay + T_OH);
        dq_enable = enable;
        dq_drive = ~data;
        #(T_AC - T_OH);
        dq_drive = data;
      end
    join_none
  endtask
`endif

  // command decode
  always @(posedge clk) begin : edge_process
    realtime now;
    logic [BUS_BITS-1:0] sampled;
    logic sample_cke, sample_cs_n, sample_ras_n, sample_cas_n, sample_we_n;
    logic [1:0] sample_ba;
    logic [11:0] sample_a;
    logic [3:0] sample_dqm;
    logic [31:0] sample_dq;
    logic [3:0] code;
    int b;
    longint unsigned next;
    int unsigned index;

    now = $realtime;
    sampled = bus_before;
    sample_cke = sampled[54];
    sample_cs_n = sampled[53];
    sample_ras_n = sampled[52];
    sample_cas_n = sampled[51];
    sample_we_n = sampled[50];
    sample_ba = sampled[49:48];
    sample_a = sampled[47:36];
    sample_dqm = sampled[35:32];
    sample_dq = sampled[31:0];

    if (first_edge_time < 0.0) first_edge_time = now;
    if (previous_edge_time >= 0.0) begin
      clock_period = now - previous_edge_time;
      if (clock_period + EPSILON < T_CK_MIN)
        violation($sformatf("clock period %0.3f ns is below tCK %0.2f ns", clock_period, T_CK_MIN));
    end
    previous_edge_time = now;
    cycle++;
    dqm_history[cycle[1:0]] = sample_dqm;

    if (init_state == READY && (^{sample_cke, sample_cs_n}) === 1'bx)
      violation("CKE or CS_N unknown after initialization");
    code = (sample_cs_n !== 1'b0) ? 4'b1111 : {1'b0, sample_ras_n, sample_cas_n, sample_we_n};
    if (sample_cs_n === 1'b0 && (^code) === 1'bx)
      violation("command pins unknown while CS_N is low");
    if (sample_cke !== 1'b1) begin
      if (code != 4'b1111 && code != 4'b0111)
        violation($sformatf("%s issued with CKE low; power-down is not modelled", command_name(code)));
      if (write_active || read_burst_running())
        violation("CKE low during a burst; clock suspend is not modelled");
      code = 4'b1111;
    end

    // write burst data
    if (write_active) begin
      if (code == 4'b0101 || code == 4'b0100) begin
        if (write_auto_precharge)
          violation("burst with auto-precharge interrupted; not modelled");
        write_active = 0;
      end else if (code == 4'b0010 || code == 4'b0110) begin
        write_active = 0;
      end else begin
        if (unknown_data(sample_dq, sample_dqm)) violation("write data unknown");
        poke(word_index(write_bank, write_row, {write_column[7:3], 3'(write_column[2:0] + write_beat)}),
             sample_dq, sample_dqm);
        bank_last_write_time[write_bank] = now;
        write_beat++;
        if (write_beat == BURST) write_active = 0;
      end
    end

    // commands
    if (code != 4'b1111 && code != 4'b0111) begin
      if (init_state == WAIT_POWER) begin
        if (now + EPSILON < first_edge_time + T_POWER_UP)
          violation($sformatf("%s before the power-up wait of %0.0f ns", command_name(code), T_POWER_UP));
        init_state = NEED_PRECHARGE;
      end
      if (mode_seen && cycle < mode_cycle + longint'(T_MRD_CYCLES))
        violation($sformatf("tMRD violated by %s", command_name(code)));
      check_since(last_refresh_time, T_RFC, $sformatf("tRFC before %s", command_name(code)), now);
    end

    b = int'(sample_ba);
    case (code)
      4'b0011: begin
        if (init_state != READY) violation("ACTIVE before the power-up sequence completed");
        if (bank_active[b]) violation($sformatf("ACTIVE to bank %0d, which is already active", b));
        else check_since(bank_precharge_time[b], T_RP, $sformatf("tRP on bank %0d", b), now);
        check_since(bank_activate_time[b], T_RC, $sformatf("tRC on bank %0d", b), now);
        check_since(last_activate_time, T_RRD, "tRRD", now);
        bank_active[b] = 1;
        bank_row[b] = sample_a;
        bank_activate_time[b] = now;
        last_activate_time = now;
      end

      4'b0101, 4'b0100: begin
        if (init_state != READY) violation($sformatf("%s before the power-up sequence completed", command_name(code)));
        if (!bank_active[b]) begin
          violation($sformatf("%s to bank %0d, which is not active", command_name(code), b));
        end else begin
          check_since(bank_activate_time[b], T_RCD, $sformatf("tRCD on bank %0d", b), now);
          if (code == 4'b0101) begin
            clear_read_slots(cycle + longint'(CAS_LATENCY), "READ");
            for (int i = 0; i < BURST; i++) begin
              next = cycle + longint'(CAS_LATENCY) + longint'(i);
              read_slot_valid[slot(next)] = 1;
              read_slot_bank[slot(next)] = sample_ba;
              read_slot_row[slot(next)] = bank_row[b];
              read_slot_column[slot(next)] = {sample_a[7:3], 3'(sample_a[2:0] + i)};
              read_slot_auto_precharge[slot(next)] = sample_a[10];
            end
            if (sample_a[10]) start_precharge(b, now + BURST * clock_period, "auto-precharge after READ");
          end else begin
            if (read_slot_valid[slot(cycle)] && dqm_history[2'(cycle + 2)] != 4'hF)
              violation("WRITE while read data is on the bus; DQM must mask it two cycles ahead");
            clear_read_slots(cycle, "WRITE");
            if (unknown_data(sample_dq, sample_dqm)) violation("write data unknown");
            poke(word_index(sample_ba, bank_row[b], sample_a[7:0]), sample_dq, sample_dqm);
            bank_last_write_time[b] = now;
            write_commands++;
            write_command_time = now;
            write_active = 1;
            write_bank = sample_ba;
            write_row = bank_row[b];
            write_column = sample_a[7:0];
            write_beat = 1;
            write_auto_precharge = sample_a[10];
            if (sample_a[10])
              start_precharge(b, now + (BURST - 1) * clock_period + T_WR, "auto-precharge after WRITE");
          end
        end
      end

      4'b0010: begin
        if (sample_a[10]) precharge_all_commands++;
        if (init_state == NEED_PRECHARGE) begin
          if (!sample_a[10]) violation("power-up sequence needs PRECHARGE ALL first");
          init_state = NEED_REFRESH;
          init_refreshes = 0;
        end
        for (int k = 0; k < 4; k++)
          if (sample_a[10] || k == b) begin
            if (bank_active[k]) begin
              check_since(bank_last_write_time[k], T_WR, $sformatf("tWR on bank %0d", k), now);
              start_precharge(k, now, "PRECHARGE");
            end else if (now + EPSILON < bank_precharge_time[k]) begin
              violation($sformatf("PRECHARGE to bank %0d while its auto-precharge is pending", k));
            end
          end
        clear_read_slots(cycle + longint'(CAS_LATENCY), "PRECHARGE");
      end

      4'b0001: begin
        for (int k = 0; k < 4; k++)
          if (!bank_idle(k, now)) violation($sformatf("AUTO REFRESH while bank %0d is not idle", k));
        check_since(last_refresh_time, T_RFC, "tRFC between refreshes", now);
        last_refresh_time = now;
        refresh_commands++;
        refresh_cycle = cycle;
        case (init_state)
          NEED_PRECHARGE: violation("AUTO REFRESH before PRECHARGE ALL in the power-up sequence");
          NEED_REFRESH: begin
            init_refreshes++;
            if (init_refreshes == 2) init_state = NEED_MODE;
          end
          default: ;
        endcase
        if (init_state == READY) begin
          if (now - row_refresh_time[refresh_row] > T_REFRESH_PERIOD)
            violation($sformatf("row %0d not refreshed for %0.0f ns", refresh_row, now - row_refresh_time[refresh_row]));
          row_refresh_time[refresh_row] = now;
          refresh_row = (refresh_row + 1) % REFRESH_ROWS;
          refreshes_since_start++;
        end
      end

      4'b0000: begin
        for (int k = 0; k < 4; k++)
          if (!bank_idle(k, now)) violation($sformatf("LOAD MODE REGISTER while bank %0d is not idle", k));
        if (sample_a[2:0] != 3'b011) violation($sformatf("burst length code %b; only 8 is modelled", sample_a[2:0]));
        if (sample_a[3]) violation("interleaved bursts are not modelled");
        if (sample_a[6:4] != 3'b011) violation($sformatf("CAS latency code %b; only 3 is modelled", sample_a[6:4]));
        if (sample_a[8:7] != 2'b00 || sample_a[9] || sample_a[11:10] != 2'b00 || sample_ba != 2'b00)
          violation($sformatf("mode register value %h with reserved or single-write bits set", {sample_ba, sample_a}));
        if (init_state == NEED_PRECHARGE || init_state == NEED_REFRESH)
          violation("LOAD MODE REGISTER before PRECHARGE ALL and two AUTO REFRESH");
        if (init_state != READY) begin
          init_state = READY;
          refresh_start_time = now;
          refreshes_since_start = 0;
          for (int r = 0; r < REFRESH_ROWS; r++) row_refresh_time[r] = now;
        end
        mode_seen = 1;
        mode_cycle = cycle;
        mode_commands++;
      end

      4'b0110: begin
        clear_read_slots(cycle + longint'(CAS_LATENCY), "BURST TERMINATE");
        if (write_active && write_auto_precharge)
          violation("BURST TERMINATE interrupts a WRITE with auto-precharge; not modelled");
      end

      default: ;
    endcase

    // the slot sampled at this edge is done
    read_slot_valid[slot(cycle)] = 0;

    // refresh rate
    if (init_state == READY && !refresh_owed_reported &&
        longint'((now - refresh_start_time) / T_REFI) > longint'(refreshes_since_start) + longint'(REFRESH_OWED_MAX)) begin
      violation($sformatf("more than %0d refreshes owed at the %0.3f us refresh interval",
                          REFRESH_OWED_MAX, T_REFI / 1000.0));
      refresh_owed_reported = 1;
    end

    // drive the next slot
    next = cycle + 1;
    if (read_slot_valid[slot(next)]) begin
      logic [3:0] enable;
      logic [31:0] data;
      enable = ~dqm_history[2'(cycle - 1)];
      index = word_index(read_slot_bank[slot(next)], read_slot_row[slot(next)], read_slot_column[slot(next)]);
      data = peek(index);
      drive_slot(enable, data);
    end else begin
      drive_slot(4'b0000, '0);
    end
  end

  // end of run
  function automatic int unsigned final_check();
    realtime now;
    now = $realtime;
    if (init_state == READY)
      for (int r = 0; r < REFRESH_ROWS; r++)
        if (now - row_refresh_time[r] > T_REFRESH_PERIOD) begin
          violation($sformatf("row %0d not refreshed for %0.0f ns at the end of the run", r, now - row_refresh_time[r]));
          break;
        end
`ifndef __ICARUS__
    foreach (kind_count[kind]) $display("sdram_model: %0d violations of %s", kind_count[kind], kind);
`endif
    return errors;
  endfunction

endmodule
