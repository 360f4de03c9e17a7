`timescale 1ns / 1ps

// Icarus takes neither the associative array of host_link_model nor a bit select
// of a queue element, so this run has its own small host.
module xcheck_host
  import kk_pkg::*;
(
  output logic rx_clk,
  output logic rx_frame,
  output logic [7:0] rx_data,
  input  logic tx_clk,
  input  logic tx_frame,
  input  logic [7:0] tx_data
);

  localparam int TRAIN_WORDS = 256;
  localparam int RUN = 16;

  logic send_strobe, receive_strobe, receive_aligned;
  logic [3:0] send_code = CODE_IDLE;
  logic [31:0] send_data = IDLE_TRAIN;
  logic [3:0] receive_code;
  logic [31:0] receive_data;

  link_serializer sender (
    .clk_out(rx_clk), .frame_out(rx_frame), .data_out(rx_data),
    .word_strobe(send_strobe), .code(send_code), .data(send_data)
  );

  link_deserializer receiver (
    .clk_in(tx_clk), .frame_in(tx_frame), .data_in(tx_data),
    .word_strobe(receive_strobe), .aligned(receive_aligned),
    .word_code(receive_code), .word_data(receive_data)
  );

  // frames waiting, and verdict records in arrival order
  logic [31:0] queued_words [$];
  int queued_sizes [$];
  logic [31:0] verdict_words [$];
  int frames_sent = 0;
  int verdicts = 0;
  int credit_records = 0;
  int errors = 0;

  // training
  int train_received = 0, sync_received = 0, ready_run = 0, train_run = 0, words_sent = 0;
  bit trained = 0, sending_ready = 0, up = 0, card_retrained = 0;

  // credits and sequence numbers since the link came up
  bit allowance_seen = 0;
  int blocks_granted = 0, slots_granted = 0, blocks_used = 0, slots_used = 0;
  logic [13:0] block_count = '0, slot_count = '0;
  logic [15:0] expected_sequence = '0;
  int words_left = 0;

  logic [31:0] record [$];
  bit in_record = 0;

  function automatic void error(input string text);
    errors++;
    $display("kk_xcheck: host: %0.3f ns: %s", $realtime, text);
  endfunction

  // transmit
  always @(posedge send_strobe) begin
    logic [3:0] code;
    logic [31:0] data, header;
    int blocks;
    code = CODE_IDLE;
    data = IDLE_READY;

    // the marker takes every sixteenth word of the training pattern, on a TRAIN turn
    if (!sending_ready && words_sent % MARK_PERIOD == 0) begin
      code = CODE_MARK;
      data = MARK_WORD;
    end else if (!trained) begin
      data = IDLE_TRAIN;
    end else if (!sending_ready) begin
      data = words_sent % 2 == 1 ? IDLE_SYNC : IDLE_TRAIN;
    end else if (!up) begin
      if (ready_run >= RUN) begin
        up = 1;
        $display("kk_xcheck: host: %0.3f ns: link up", $realtime);
      end
    end else if (words_left != 0) begin
      data = queued_words.pop_front();
      words_left--;
      code = words_left == 0 ? CODE_END : CODE_DATA;
    end else if (queued_sizes.size() != 0 && allowance_seen) begin
      header = queued_words[0];
      blocks = (int'(header[11:0]) + 63) / 64;
      if (blocks_granted - blocks_used >= blocks && slots_granted - slots_used >= 1) begin
        words_left = queued_sizes.pop_front() - 1;
        data = queued_words.pop_front();
        code = CODE_START;
        blocks_used += blocks;
        slots_used++;
        frames_sent++;
      end
    end

    send_code <= code;
    send_data <= data;
    words_sent++;
  end

  // receive
  function automatic logic [31:0] record_crc(input int count);
    logic [31:0] crc, word;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      word = record[i];
      crc = crc32_word(crc, word);
    end
    return ~crc;
  endfunction

  task automatic take_record();
    logic [31:0] first, last;
    first = record[0];
    last = record[record.size() - 1];
    if (first[31:28] == RECORD_CREDIT && record.size() == 2) begin
      // a credit record with a bad CRC is ignored, because the next one repairs it
      if (record_crc(1) == last) begin
        blocks_granted += int'(14'(first[27:14] - block_count));
        slots_granted += int'(14'(first[13:0] - slot_count));
        block_count = first[27:14];
        slot_count = first[13:0];
        allowance_seen = 1;
        credit_records++;
      end
    end else if (first[31:28] == RECORD_VERDICT && record.size() == 6) begin
      if (record_crc(5) != last) error($sformatf("verdict record with CRC %h, expected %h", last, record_crc(5)));
      if (first[15:0] != expected_sequence)
        error($sformatf("verdict for sequence %0d, expected %0d", first[15:0], expected_sequence));
      expected_sequence++;
      foreach (record[i]) verdict_words.push_back(record[i]);
      verdicts++;
    end else begin
      error($sformatf("record of type %h and %0d words", first[31:28], record.size()));
    end
  endtask

  always @(posedge receive_strobe) begin
    logic [3:0] code;
    logic [31:0] data;
    code = receive_code;
    data = receive_data;

    case (code)
      CODE_IDLE, CODE_MARK: begin
        if (in_record) begin
          error("record ended without END");
          in_record = 0;
        end
        if (code == CODE_MARK && data != MARK_WORD) error($sformatf("marker word with data %h", data));
        if (code == CODE_MARK || data == IDLE_TRAIN) begin
          if (train_received < TRAIN_WORDS) train_received++;
          if (train_received >= TRAIN_WORDS) trained = 1;
          if (train_run < RUN) train_run++;
          ready_run = 0;
          if (train_run >= RUN && sending_ready && !card_retrained) begin
            card_retrained = 1;
            error("the card went back to TRAIN");
          end
        end else if (data == IDLE_SYNC || data == IDLE_READY) begin
          train_run = 0;
          if (trained && sync_received < RUN) sync_received++;
          if (data == IDLE_READY && trained) begin
            if (ready_run < RUN) ready_run++;
          end else begin
            ready_run = 0;
          end
          if (trained && sync_received >= RUN) sending_ready = 1;
        end else begin
          error($sformatf("idle word with data %h", data));
        end
      end

      // records from before the host is up are dropped, and the keep-alive repeats the credits
      CODE_START, CODE_DATA, CODE_END:
        if (up) begin
          if (code == CODE_START) begin
            if (in_record) error("START inside a record");
            record.delete();
            record.push_back(data);
            in_record = 1;
          end else if (!in_record) begin
            error("DATA or END outside a record");
          end else begin
            record.push_back(data);
            if (code == CODE_END) begin
              in_record = 0;
              take_record();
            end else if (record.size() > 6) begin
              in_record = 0;
              error("record longer than six words");
            end
          end
        end

      default:
        if (up) error($sformatf("frame code %b", code));
    endcase
    if (code != CODE_IDLE && code != CODE_MARK) begin
      train_run = 0;
      ready_run = 0;
    end
  end

  always @(posedge send_strobe)
    if (receiver.eye_errors != 0 && errors == 0) error("the card's lanes were sampled outside the data eye");

endmodule

module kk_xcheck;

  import kk_pkg::*;

  localparam logic [15:0] REGISTER_ID = 16'h0000;
  localparam logic [15:0] REGISTER_STATUS = 16'h0002;
  localparam logic [15:0] REGISTER_CONTROL = 16'h0003;
  localparam logic [15:0] REGISTER_GENERATION = 16'h0004;
  localparam logic [15:0] REGISTER_FRAMES_RECEIVED = 16'h0100;
  localparam logic [15:0] REGISTER_FRAMES_BAD_CRC = 16'h0101;
  localparam logic [15:0] REGISTER_VERDICTS_SENT = 16'h0102;
  localparam logic [15:0] REGISTER_LOOKUPS = 16'h0106;
  localparam logic [15:0] REGISTER_FILLS = 16'h0107;
  localparam logic [15:0] REGISTER_EVICTIONS = 16'h0108;
  localparam logic [15:0] REGISTER_STAGING = 16'h1000;
  localparam logic [31:0] DEVICE_ID = 32'h4B4B_4450;

  localparam real SETTLE_TIME = 60000.0;
  localparam real TIME_LIMIT = 1.5e6;
  localparam int MAX_FRAMES = 64;

  logic ref_clk = 1'b0;
  logic rx_clk, rx_frame, tx_clk, tx_frame;
  logic [7:0] rx_data, tx_data;
  logic sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  logic flash_cs_n;
  wire [3:0] flash_io;
  logic qspi_sck, qspi_cs_n;
  wire [3:0] qspi_io;

  always #20 ref_clk = ~ref_clk;

  // The 512 contexts are cleared while the image loads. The frames use contexts
  // above them, which read as zero from the SDRAM model, as after a full clear.
  kk_top #(.CLEAR_CONTEXTS(512)) dut (
    .ref_clk(ref_clk),
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .flash_cs_n(flash_cs_n), .flash_io(flash_io),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io)
  );

  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  initial begin
    sdram.fixed_fill = 1;
    sdram.fill_value = '0;
  end

  xcheck_host host (
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data)
  );

  qspi_host qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  spi_flash #(.ADDRESS_BITS(16)) flash (.clk(dut.registers.flash.clock_pin.CCLK), .cs_n(flash_cs_n), .io(flash_io));

  int failed = 0;

  function automatic void fail(input string text);
    failed++;
    $display("kk_xcheck: %0.3f ns: FAIL: %s", $realtime, text);
  endfunction

  // four-state sampling
  // Every group is sampled on both edges of the 300 MHz link clock, faster than
  // any domain, from the first release of the reset of the domain that drives it.
  int unknown = 0;
  int samples = 0;
  string reported [$];
  bit rx_seen = 0, tx_seen = 0, core_seen = 0, sdram_seen = 0, reg_seen = 0;
  bit rx_out = 0, tx_out = 0, core_out = 0, sdram_out = 0, reg_out = 0;

  task automatic check(input string name, input logic [63:0] value);
    if ((^value) === 1'bx) begin
      foreach (reported[i]) if (reported[i] == name) return;
      reported.push_back(name);
      $display("kk_xcheck: %s is %b at %0.3f ns", name, value, $realtime);
      unknown++;
    end
  endtask

  always @(dut.tx_eclk) begin
    if (dut.rx_reset === 1'b1) rx_seen = 1;
    if (dut.link.tx_reset === 1'b1) tx_seen = 1;
    if (dut.core_reset === 1'b1) core_seen = 1;
    if (dut.sdram_reset === 1'b1) sdram_seen = 1;
    if (dut.reg_reset === 1'b1) reg_seen = 1;
    if (rx_seen && dut.rx_reset === 1'b0) rx_out = 1;
    if (tx_seen && dut.link.tx_reset === 1'b0) tx_out = 1;
    if (core_seen && dut.core_reset === 1'b0) core_out = 1;
    if (sdram_seen && dut.sdram_reset === 1'b0) sdram_out = 1;
    if (reg_seen && dut.reg_reset === 1'b0) reg_out = 1;

    if (tx_out || sdram_out || reg_out) samples++;

    // pins
    if (tx_out) begin
      check("tx_clk", {63'd0, tx_clk});
      check("tx_frame", {63'd0, tx_frame});
      check("tx_data", {56'd0, tx_data});
    end
    if (sdram_out) begin
      check("sdram_clk", {63'd0, sdram_clk});
      check("sdram_cke", {63'd0, sdram_cke});
      check("sdram_cs_n, ras_n, cas_n, we_n", {60'd0, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n});
      check("sdram_ba", {62'd0, sdram_ba});
      check("sdram_a", {52'd0, sdram_a});
      check("sdram_dqm", {60'd0, sdram_dqm});
      check("sdram_dq output enable", {32'd0, dut.sdram_dq_oe});
      check("sdram_dq while driven", {32'd0, dut.sdram_dq_out & dut.sdram_dq_oe});
    end
    if (reg_out) begin
      check("flash_cs_n", {63'd0, flash_cs_n});
      check("flash_io output enable", {60'd0, dut.flash_io_oe});
      check("flash clock and its enable", {62'd0, dut.registers.flash.clock_pin.CCLK,
                                           dut.registers.flash.clock_pin.CCLK_ENABLE});
      check("qspi_io output enable", {63'd0, dut.qspi_io_oe});
      check("flash_io while driven", {60'd0, dut.flash_io_out & dut.flash_io_oe});
      check("qspi_io while driven", {60'd0, dut.qspi_io_out & {4{dut.qspi_io_oe}}});
    end

    // handshakes between the units
    if (rx_out) begin
      check("ingress write enables", {62'd0, dut.ingress_write_enable, dut.ingress_link_write_enable});
      check("free_valid, free_take", {62'd0, dut.free_valid, dut.free_take});
    end
    if (core_out) begin
      check("descriptor_valid, descriptor_ready", {62'd0, dut.descriptor_valid, dut.descriptor_ready});
      check("release_valid, release_ready", {62'd0, dut.release_valid, dut.release_ready});
      check("mover_request_valid, ready", {62'd0, dut.mover_request_valid, dut.mover_request_ready});
      check("mover_response_valid, ready", {62'd0, dut.mover_response_valid, dut.mover_response_ready});
      check("mover_restarted, store_ready, core_flush", {61'd0, dut.mover_restarted, dut.store_ready, dut.core_flush});
      check("ingress read, release and rebuild", {60'd0, dut.ingress_read_enable, dut.ingress_release_valid,
                                                  dut.ingress_rebuild, dut.ingress_rebuild_done});
      check("link_restart, core_restart_done, link_up", {61'd0, dut.link_restart, dut.core_restart_done,
                                                         dut.link_up});
      check("config_write, commit_stop, engines_idle, generation_advance",
            {60'd0, dut.config_write, dut.commit_stop, dut.engines_idle, dut.generation_advance});
      check("job_valid, job_ready", {48'd0, dut.core.job_valid, dut.core.job_ready});
      check("copy job and error verdict handshakes", {60'd0, dut.core.copy_job_valid, dut.core.copy_job_ready,
                                                      dut.core.error_verdict_valid, dut.core.error_verdict_ready});
      check("store_done_valid, copy_done_valid", {62'd0, dut.core.store_done_valid, dut.core.copy_done_valid});
      check("cache_request, cache_write, cache_ack", {40'd0, dut.core.cache_request, dut.core.cache_write,
                                                      dut.core.cache_ack});
      check("cache_read_valid", {63'd0, dut.core.cache_read_valid});
      check("verdict_valid, verdict_ready", {46'd0, dut.core.verdict_valid, dut.core.verdict_ready});
      check("lookup, fill and eviction events", {61'd0, dut.lookup_event, dut.fill_event, dut.eviction_event});
    end
    if (sdram_out) check("port_b_enable, port_b_write", {62'd0, dut.port_b_enable, dut.port_b_write});
    if (rx_out && tx_out && core_out)
      check("frame, bad CRC and verdict events", {61'd0, dut.frame_event, dut.bad_crc_event, dut.verdict_event});
  end

  initial begin
    #(SETTLE_TIME);
    if (dut.core_reset !== 1'b0 || dut.sdram_reset !== 1'b0 || dut.reg_reset !== 1'b0 ||
        dut.rx_reset !== 1'b0 || dut.link.tx_reset !== 1'b0)
      fail($sformatf("a domain is still in reset: core %b sdram %b reg %b rx %b tx %b", dut.core_reset,
                     dut.sdram_reset, dut.reg_reset, dut.rx_reset, dut.link.tx_reset));
  end

  // mover requests and SDRAM commands once traffic starts
  bit in_traffic = 0;
  int fills = 0, evictions = 0, sdram_reads = 0, sdram_writes = 0, skipped_loads = 0;
  logic [17:0] evicted [$];

  always @(posedge dut.core_clk) begin
    if (in_traffic && dut.mover_request_valid && dut.mover_request_ready) begin
      if (dut.mover_request.kind == MOVER_FILL) fills++;
      if (dut.mover_request.kind == MOVER_EVICT) begin
        evictions++;
        evicted.push_back(dut.mover_request.context_number);
      end
    end
    if (in_traffic && |(dut.core.job_valid & dut.core.job_ready) && dut.core.job.skip_load) skipped_loads++;
  end

  always @(posedge sdram_clk)
    if (in_traffic && sdram_cke && !sdram_cs_n && sdram_ras_n && !sdram_cas_n) begin
      if (sdram_we_n) sdram_reads++;
      else sdram_writes++;
    end

  // vectors
  logic [31:0] image [IMAGE_WORDS];
  logic [31:0] frame_words [64 * MAX_FRAMES];
  logic [31:0] expected [6 * MAX_FRAMES];
  logic [31:0] waits [MAX_FRAMES];
  logic [31:0] expected_evictions [MAX_FRAMES];
  int frame_count = 0, expected_fills = 0, eviction_count = 0;

  task automatic read_vectors(input string directory);
    logic [31:0] sizes [4];
    logic [31:0] header;
    int position;
    foreach (sizes[i]) sizes[i] = 'x;
    $readmemh({directory, "/xcheck.sizes.hex"}, sizes);
    if ((^{sizes[0], sizes[1], sizes[2], sizes[3]}) === 1'bx || sizes[0] == 0 || sizes[0] > MAX_FRAMES ||
        sizes[1] > 64 * MAX_FRAMES || sizes[3] == 0 || sizes[3] > MAX_FRAMES) begin
      fail($sformatf("xcheck.sizes.hex gives %0d frames of %0d words, %0d fills and %0d write-backs", sizes[0],
                     sizes[1], sizes[2], sizes[3]));
      return;
    end
    frame_count = int'(sizes[0]);
    expected_fills = int'(sizes[2]);
    eviction_count = int'(sizes[3]);
    foreach (image[i]) image[i] = 'x;
    foreach (frame_words[i]) frame_words[i] = 'x;
    foreach (expected[i]) expected[i] = 'x;
    foreach (waits[i]) waits[i] = 'x;
    foreach (expected_evictions[i]) expected_evictions[i] = 'x;
    $readmemh({directory, "/xcheck.image.hex"}, image);
    $readmemh({directory, "/xcheck.frames.hex"}, frame_words, 0, int'(sizes[1]) - 1);
    $readmemh({directory, "/xcheck.verdicts.hex"}, expected, 0, 6 * frame_count - 1);
    $readmemh({directory, "/xcheck.waits.hex"}, waits, 0, frame_count - 1);
    $readmemh({directory, "/xcheck.evictions.hex"}, expected_evictions, 0, eviction_count - 1);
    foreach (image[i])
      if ((^image[i]) === 1'bx) begin
        fail($sformatf("image word %0d is missing", i));
        return;
      end
    if ((^expected[6 * frame_count - 1]) === 1'bx) fail("the verdicts file is short");
    if ((^waits[frame_count - 1]) === 1'bx || waits[frame_count - 1] != 1) fail("the waits file is short or open");
    if ((^expected_evictions[eviction_count - 1]) === 1'bx) fail("the evictions file is short");
    position = 0;
    for (int i = 0; i < frame_count; i++) begin
      header = frame_words[position];
      if ((^header) === 1'bx) begin
        fail($sformatf("frame %0d of %0d is missing", i, frame_count));
        return;
      end
      position += 2 + (int'(header[11:0]) + 3) / 4;
    end
    if (position != int'(sizes[1]))
      fail($sformatf("%0d frames take %0d words, the frames file has %0d", frame_count, position, sizes[1]));
  endtask

  // register port
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    qspi.read_register(address, value);
    if ((^value) === 1'bx) fail($sformatf("register %h reads %h", address, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_register(REGISTER_STATUS, status);
      if ((status & mask) == value) break;
      if ($realtime - start > limit) begin
        fail($sformatf("STATUS %h after %0.0f us waiting for %s", status, limit / 1000.0, what));
        break;
      end
      #2000;
    end
  endtask

  // Under Icarus 13 the word queue handed to write_words of qspi_host arrives
  // empty, or crashes vvp, so writes are clocked out here with its nibble tasks.
  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    qspi.begin_transaction(8'h02, address);
    for (int k = 7; k >= 0; k--) qspi.clock_nibble(value[4 * k +: 4]);
    qspi.end_transaction();
  endtask

  task automatic write_image();
    logic [31:0] word;
    qspi.begin_transaction(8'h02, REGISTER_STAGING);
    foreach (image[i]) begin
      word = image[i];
      for (int k = 7; k >= 0; k--) qspi.clock_nibble(word[4 * k +: 4]);
    end
    qspi.end_transaction();
  endtask

  task automatic check_counter(input logic [15:0] address, input string name, input int wanted);
    logic [31:0] value;
    read_register(address, value);
    if (value !== 32'(wanted)) fail($sformatf("%s reads %0d, %0d expected", name, value, wanted));
  endtask

  // run
  initial begin
    string directory;
    logic [31:0] value, generation_before, generation_after;
    int position, bad_frames;
    realtime start;

    if (!$value$plusargs("vectors=%s", directory)) begin
      fail("no +vectors=<directory>");
      finish_run();
    end
    read_vectors(directory);
    if (failed != 0) finish_run();
    $display("kk_xcheck: %0d frames from %s", frame_count, directory);

    wait (reg_out);
    value = '0;
    for (int attempt = 0; attempt < 20 && value !== DEVICE_ID; attempt++) begin
      #2000;
      read_register(REGISTER_ID, value);
    end
    if (value !== DEVICE_ID) begin
      fail($sformatf("ID reads %h", value));
      finish_run();
    end

    // image through the register port, then a commit
    $display("kk_xcheck: %0.3f ns: writing the image", $realtime);
    write_image();
    wait_status(32'h3, 32'h3, 100000.0, "store_ready and link_up");
    read_register(REGISTER_GENERATION, generation_before);
    write_register(REGISTER_CONTROL, 32'h1);
    wait_status(32'h4, 32'h0, 100000.0, "the commit");
    read_register(REGISTER_GENERATION, generation_after);
    if (generation_after !== generation_before + 32'd1)
      fail($sformatf("GENERATION %h after a commit from %h", generation_after, generation_before));
    $display("kk_xcheck: %0.3f ns: image committed, generation %0d", $realtime, generation_after);

    start = $realtime;
    while (!host.up && $realtime - start < 100000.0) #500;
    if (!host.up) begin
      fail("host side of the link not up");
      finish_run();
    end

    // traffic
    // A frame marked to wait holds the next one back until its verdict is in, so
    // that no line of the set is pinned at a miss and the least recently used
    // flow is the one written back. Frames of one flow may go back to back.
    in_traffic = 1;
    position = 0;
    bad_frames = 0;
    for (int i = 0; i < frame_count; i++) begin
      logic [31:0] header;
      int size;
      header = frame_words[position];
      size = 2 + (int'(header[11:0]) + 3) / 4;
      // the words go ahead of the size, which is what releases the frame
      for (int k = 0; k < size; k++) host.queued_words.push_back(frame_words[position + k]);
      host.queued_sizes.push_back(size);
      position += size;
      if (waits[i] == 0) continue;
      start = $realtime;
      while (host.verdicts <= i && $realtime - start < 50000.0) #200;
      if (host.verdicts <= i) break;
    end
    $display("kk_xcheck: %0.3f ns: %0d frames sent, %0d verdicts", $realtime, host.frames_sent, host.verdicts);
    #2000;

    for (int i = 0; i < frame_count; i++) begin
      bit same;
      same = i < host.verdicts;
      for (int k = 0; k < 6 && same; k++) same = host.verdict_words[6 * i + k] === expected[6 * i + k];
      if (!same) begin
        if (i < host.verdicts)
          fail($sformatf("verdict %0d is %h %h %h %h %h %h, the model gives %h %h %h %h %h %h", i,
                         host.verdict_words[6 * i], host.verdict_words[6 * i + 1], host.verdict_words[6 * i + 2],
                         host.verdict_words[6 * i + 3], host.verdict_words[6 * i + 4], host.verdict_words[6 * i + 5],
                         expected[6 * i], expected[6 * i + 1], expected[6 * i + 2], expected[6 * i + 3],
                         expected[6 * i + 4], expected[6 * i + 5]));
        else fail($sformatf("no verdict for frame %0d", i));
      end
      if (expected[6 * i][16]) bad_frames++;
    end
    if (host.verdicts > frame_count) fail($sformatf("%0d verdicts for %0d frames", host.verdicts, frame_count));

    // the miss path must have run as the least recently used order gives, and the counters agree with it
    if (fills != expected_fills || evictions != eviction_count || sdram_writes < 2 * evictions ||
        sdram_reads < 2 * fills)
      fail($sformatf("%0d fills, %0d evictions, %0d SDRAM reads and %0d writes in traffic, %0d and %0d expected",
                     fills, evictions, sdram_reads, sdram_writes, expected_fills, eviction_count));
    foreach (evicted[i])
      if (i < eviction_count && evicted[i] != expected_evictions[i][17:0])
        fail($sformatf("write-back %0d is of context %h, %h expected", i, evicted[i], expected_evictions[i][17:0]));

    // the frames sent back to back must include one that took its flow's state over on the engine
    if (skipped_loads == 0) fail("no job was dispatched behind its own flow with skip_load");
    check_counter(REGISTER_FRAMES_RECEIVED, "FRAMES_RECEIVED", frame_count);
    check_counter(REGISTER_FRAMES_BAD_CRC, "FRAMES_BAD_CRC", bad_frames);
    check_counter(REGISTER_VERDICTS_SENT, "VERDICTS_SENT", frame_count);
    check_counter(REGISTER_LOOKUPS, "LOOKUPS", frame_count);
    check_counter(REGISTER_FILLS, "FILLS", fills);
    check_counter(REGISTER_EVICTIONS, "EVICTIONS", evictions);
    $display("kk_xcheck: %0d verdicts checked, %0d fills, %0d evictions, %0d SDRAM reads and %0d writes in traffic",
             host.verdicts, fills, evictions, sdram_reads, sdram_writes);
    $display("kk_xcheck: %0d jobs dispatched with skip_load", skipped_loads);
    finish_run();
  end

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("simulated time limit of %0.0f us reached", TIME_LIMIT / 1000.0));
    finish_run();
  end

  task automatic finish_run();
    int sdram_errors;
    sdram_errors = sdram.final_check();
    if (sdram_errors != 0) fail($sformatf("%0d SDRAM timing violations", sdram_errors));
    if (host.errors != 0) fail($sformatf("%0d link errors seen by the host", host.errors));
    if (qspi.unknown_reads != 0) fail($sformatf("%0d register nibbles read as unknown", qspi.unknown_reads));
    if (flash.errors != 0) fail($sformatf("%0d flash protocol errors", flash.errors));
    if (unknown != 0) fail($sformatf("%0d groups of control outputs were unknown after reset", unknown));
    if (samples == 0) fail("no sample was taken");
    $display("kk_xcheck: %0d samples, up to %0.3f ns", samples, $realtime);
    if (failed != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "kk_xcheck: run failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  endtask

endmodule
