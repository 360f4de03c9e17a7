`timescale 1ns / 1ps

module kk_tb
  import kk_pkg::*;
#(
  parameter int CLEAR_CONTEXTS = 4096,
  parameter int BLOCK_CAP = 256,
  parameter int SLOT_CAP = 64
);

  localparam logic [15:0] REGISTER_ID = 16'h0000;
  localparam logic [15:0] REGISTER_STATUS = 16'h0002;
  localparam logic [15:0] REGISTER_CONTROL = 16'h0003;
  localparam logic [15:0] REGISTER_GENERATION = 16'h0004;
  localparam logic [15:0] REGISTER_RESET = 16'h0006;
  localparam logic [15:0] REGISTER_RULE_STATUS = 16'h000B;
  localparam logic [15:0] REGISTER_STAGING = 16'h1000;
  localparam logic [15:0] REGISTER_FRAMES_RECEIVED = 16'h0100;
  localparam logic [15:0] REGISTER_FRAMES_BAD_CRC = 16'h0101;
  localparam logic [15:0] REGISTER_VERDICTS_SENT = 16'h0102;
  localparam logic [15:0] REGISTER_LINK_RESTARTS = 16'h0103;
  localparam logic [15:0] REGISTER_ECC_CORRECTED = 16'h0104;
  localparam logic [15:0] REGISTER_ECC_UNCORRECTABLE = 16'h0105;
  localparam logic [15:0] REGISTER_LOOKUPS = 16'h0106;
  localparam logic [15:0] REGISTER_FILLS = 16'h0107;
  localparam logic [15:0] REGISTER_EVICTIONS = 16'h0108;
  localparam logic [15:0] REGISTER_SDRAM_REFRESHES = 16'h0109;
  localparam logic [15:0] REGISTER_MOVER_RESTARTS = 16'h010A;
  localparam logic [31:0] DEVICE_ID = 32'h4B4B_4450;

  // pins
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

  // +ref_ppm moves the reference, and every PLL output with it
  real ref_half_period = 20.0;

  initial begin
    real ppm;
    if ($value$plusargs("ref_ppm=%f", ppm)) ref_half_period = 20.0 / (1.0 + ppm * 1.0e-6);
  end

  always #(ref_half_period) ref_clk = ~ref_clk;

  // the synthesized netlist has its parameters built in
  kk_top
`ifndef NETLIST
  #(
    .CLEAR_CONTEXTS(CLEAR_CONTEXTS),
    .BLOCK_CAP(BLOCK_CAP),
    .SLOT_CAP(SLOT_CAP)
  )
`endif
  dut (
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

  // the card's lanes reach the host through their own delays
  logic tx_frame_delayed;
  logic [7:0] tx_data_delayed;

  link_lane_delay tx_lanes (
    .frame_in(tx_frame), .data_in(tx_data), .frame_out(tx_frame_delayed), .data_out(tx_data_delayed)
  );

  host_link_model host (
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame_delayed), .tx_data(tx_data_delayed)
  );

  qspi_host qspi (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  // CCLK has no package pin, so the flash takes it from inside the USRMCLK model
`ifdef NETLIST
  spi_flash flash (.clk(1'b0), .cs_n(flash_cs_n), .io(flash_io));
`else
  spi_flash flash (.clk(dut.registers.flash.clock_pin.CCLK), .cs_n(flash_cs_n), .io(flash_io));
`endif

  // vectors
  localparam int RELEASE_IMAGE_WORDS = 644;
  localparam int EVENT_COUNT_WORD = 644;
  string vectors, directory;
  logic [31:0] image [IMAGE_WORDS];
  int image_length = 0;
  int frame_count = 0;
  bit frame_flow_start [$];
  logic [17:0] frame_context [$];
  int frame_length [$];
  bit frame_bad_crc [$];
  int frame_phase [$];
  int frame_payload_start [$];
  logic [7:0] payload_bytes [$];
  logic [31:0] expected [$];
  string phase_action [$];
  string phase_argument [$];

  // results
  int passed = 0, failed = 0;
  int matched = 0, mismatched = 0, dropped = 0, unexpected_drops = 0;
  int resolved [$];
  realtime last_progress = 0.0;
  bit in_traffic = 0;
  bit restart_by_clock_stop = 0;
  bit action_done [int];
  int restarts_expected = 0;
  bit restart_by_verdict_error = 0;
  int verdict_errors_expected = 0;
  int sdram_resets = 0;

  // how each frame ended: 1 with a verdict, 2 failed by a restart
  byte outcome [int];

  // frames that the host sends while the rx domain is held, never part of the vectors
  localparam int PROBE_BASE = 1 << 30;
  int probes_sent = 0;
  int probes_failed = 0;

  function automatic void fail(input string text);
    failed++;
    $display("kk_tb: %0.3f ns: FAIL: %s", $realtime, text);
  endfunction

  function automatic string path_of(input string name);
    if (directory.len() == 0 || (name.len() > 0 && name.getc(0) == "/")) return name;
    if (name.len() > directory.len() && name.substr(0, directory.len() - 1) == directory) return name;
    return {directory, name};
  endfunction

  // file reading
  task automatic read_image(input string name, output bit ok);
    int fd, count;
    string line;
    logic [31:0] word;
    ok = 0;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open image %s", name));
      return;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%h", word) != 1 || count >= IMAGE_WORDS) begin
        fail($sformatf("%s line %0d does not parse: %s", name, count + 1, line));
        $fclose(fd);
        return;
      end
      image[count++] = word;
    end
    $fclose(fd);

    // an image in the release 1.0 layout stops before the event section
    if (count != IMAGE_WORDS && count != RELEASE_IMAGE_WORDS) begin
      fail($sformatf("%s has %0d words, %0d or %0d needed", name, count, IMAGE_WORDS, RELEASE_IMAGE_WORDS));
      return;
    end
    image_length = count;
    ok = 1;
  endtask

  // window events of the image whose commit was last requested
  int staged_events [$];
  string staged_name = "";
  bit commit_staged = 0;

  function automatic void stage_events(input string name);
    staged_events = {};
    if (image_length > EVENT_COUNT_WORD)
      for (int entry = 0; entry < int'(image[EVENT_COUNT_WORD][5:0]) && entry < 32; entry++)
        staged_events.push_back(int'(image[EVENT_COUNT_WORD + 1 + entry][16:0]));
    staged_name = name;
    for (int c = name.len() - 1; c >= 0; c--)
      if (name.getc(c) == "/") begin
        staged_name = name.substr(c + 1, name.len() - 1);
        break;
      end
    commit_staged = 1;
  endfunction

  // a commit leaves the staged event count at 0, so that an image without it commits no events
  task automatic check_count_cleared(input string name);
    logic [31:0] value;
    if (IMAGE_WORDS <= EVENT_COUNT_WORD) return;
    read_register(REGISTER_STAGING + 16'(EVENT_COUNT_WORD), value);
    if (value !== 32'h0) fail($sformatf("staged event count reads %h after the commit of %s", value, name));
    else passed++;
  endtask

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  task automatic read_frames(input string name, output bit ok);
    int fd, line_number, phase;
    string line, action, argument, payload;
    int flow_start, length, bad_crc, fields;
    logic [31:0] context_number;
    ok = 0;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    line_number = 0;
    phase = 0;
    phase_action.push_back("start");
    phase_argument.push_back("");
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() <= 1) continue;
      if (line.substr(0, 5) == "phase ") begin
        // the argument is read on its own, because a missing one ends the scan early
        argument = "";
        fields = $sscanf(line, "phase %s", action);
        if (fields == 1 && line.len() > 7 + action.len()) begin
          string rest;
          rest = line.substr(7 + action.len(), line.len() - 1);
          if ($sscanf(rest, "%s", argument) == 1) fields = 2;
        end
        if (fields < 1) begin
          fail($sformatf("%s line %0d does not parse", name, line_number));
          $fclose(fd);
          return;
        end
        if (!(action inside {"commit", "link_restart", "reset", "poison", "inject", "commit_in_traffic", "refuse",
                             "commit_reg_reset"}) ||
            (action != "link_restart" && fields != 2) ||
            (action == "reset" && !(argument inside {"rx", "tx", "core", "sdram", "reg"}))) begin
          fail($sformatf("%s line %0d: unknown phase action: %s", name, line_number, line));
          $fclose(fd);
          return;
        end
        phase++;
        phase_action.push_back(action);
        phase_argument.push_back(argument);
        continue;
      end
      payload = "";
      fields = $sscanf(line, "%d %h %d %d %s", flow_start, context_number, length, bad_crc, payload);
      if (fields != 5 || flow_start > 1 || bad_crc > 1 || length < 1 || length > MAX_LENGTH ||
          context_number > 32'h3FFFF || payload.len() != 2 * length) begin
        fail($sformatf("%s line %0d does not parse", name, line_number));
        $fclose(fd);
        return;
      end
      if (context_number >= CLEAR_CONTEXTS) begin
        fail($sformatf("%s line %0d: context %h lies beyond the %0d contexts cleared in this build",
                       name, line_number, context_number, CLEAR_CONTEXTS));
        $fclose(fd);
        return;
      end
      frame_flow_start.push_back(flow_start[0]);
      frame_context.push_back(context_number[17:0]);
      frame_length.push_back(length);
      frame_bad_crc.push_back(bad_crc[0]);
      frame_phase.push_back(phase);
      frame_payload_start.push_back(payload_bytes.size());
      for (int i = 0; i < length; i++) begin
        int high, low;
        high = hex_digit(payload.getc(2 * i));
        low = hex_digit(payload.getc(2 * i + 1));
        if (high < 0 || low < 0) begin
          fail($sformatf("%s line %0d: payload is not hex", name, line_number));
          $fclose(fd);
          return;
        end
        payload_bytes.push_back(8'(16 * high + low));
      end
      frame_count++;
    end
    $fclose(fd);
    ok = frame_count > 0;
    if (!ok) fail($sformatf("%s holds no frames", name));
  endtask

  task automatic read_verdicts(input string name, output bit ok);
    int fd, line_number;
    string line;
    logic [31:0] words [6];
    ok = 0;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%h %h %h %h %h %h", words[0], words[1], words[2], words[3], words[4], words[5]) != 6) begin
        fail($sformatf("%s line %0d does not parse", name, line_number));
        $fclose(fd);
        return;
      end
      foreach (words[i]) expected.push_back(words[i]);
    end
    $fclose(fd);
    if (expected.size() != 6 * frame_count) begin
      fail($sformatf("%s has %0d verdicts for %0d frames", name, expected.size() / 6, frame_count));
      return;
    end
    ok = 1;
  endtask

  // frames onto the link
  function automatic logic [31:0] crc_of(input logic [31:0] words [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) crc = crc32_word(crc, words[i]);
    return ~crc;
  endfunction

  task automatic send_frame(input int index);
    logic [31:0] words [$];
    logic [31:0] word;
    int start;
    start = frame_payload_start[index];
    words.push_back({frame_flow_start[index], 1'b0, frame_context[index], 12'(frame_length[index])});
    for (int i = 0; i < (frame_length[index] + 3) / 4; i++) begin
      word = '0;
      for (int b = 0; b < 4; b++)
        if (4 * i + b < frame_length[index]) word[31 - 8 * b -: 8] = payload_bytes[start + 4 * i + b];
      words.push_back(word);
    end
    word = crc_of(words);
    if (frame_bad_crc[index]) word ^= 32'h1;
    words.push_back(word);
    host.queue_frame(index, words);
  endtask

  // verdicts and frames failed by restarts
  function automatic void note_outcome(input int index, input byte how);
    string first, second;
    if (!outcome.exists(index)) begin
      outcome[index] = how;
      return;
    end
    first = "failed";
    second = "failed";
    if (outcome[index] == 1) first = "with a verdict";
    if (how == 1) second = "with a verdict";
    fail($sformatf("frame %0d ended twice, %s and then %s", index, first, second));
  endfunction

  // A fill injection corrected by the load sets ECC_CORRECTED (status bit 4) in that packet's
  // verdict, which the model cannot know. Each one may differ in that bit and its CRC alone.
  int corrected_verdicts_allowed = 0;

  function automatic bit corrected_verdict(input logic [31:0] words [6], input int index);
    logic [31:0] body [$];
    if (expected[6 * index][20] || words[0] !== (expected[6 * index] | 32'h0010_0000)) return 0;
    for (int i = 1; i < 5; i++) if (words[i] !== expected[6 * index + i]) return 0;
    for (int i = 0; i < 5; i++) body.push_back(words[i]);
    return words[5] === crc_of(body);
  endfunction

  task automatic collect(input bit drops_allowed);
    while (host.verdict_ids.size() != 0) begin
      int index;
      logic [31:0] words [6];
      bit same;
      index = host.verdict_ids.pop_front();
      for (int i = 0; i < 6; i++) words[i] = host.verdict_words.pop_front();
      if (index >= PROBE_BASE) begin
        fail($sformatf("probe frame %0d, sent while the rx domain was held, has a verdict", index - PROBE_BASE));
        continue;
      end
      same = 1;
      for (int i = 0; i < 6; i++) if (words[i] !== expected[6 * index + i]) same = 0;
      if (!same && corrected_verdicts_allowed > 0 && corrected_verdict(words, index)) begin
        corrected_verdicts_allowed--;
        same = 1;
      end
      note_outcome(index, 1);
      resolved.push_back(index);
      last_progress = $realtime;
      if (same) begin
        matched++;
        passed++;
      end else begin
        mismatched++;
        fail($sformatf("frame %0d (context %h, length %0d, phase %0d) verdict differs", index,
                       frame_context[index], frame_length[index], frame_phase[index]));
        $display("  received %h %h %h %h %h %h", words[0], words[1], words[2], words[3], words[4], words[5]);
        $display("  expected %h %h %h %h %h %h", expected[6 * index], expected[6 * index + 1],
                 expected[6 * index + 2], expected[6 * index + 3], expected[6 * index + 4], expected[6 * index + 5]);
      end
    end
    while (host.failed_ids.size() != 0) begin
      int index;
      index = host.failed_ids.pop_front();
      if (index >= PROBE_BASE) begin
        probes_failed++;
        continue;
      end
      note_outcome(index, 2);
      resolved.push_back(index);
      last_progress = $realtime;
      dropped++;
      if (drops_allowed) passed++;
      else begin
        unexpected_drops++;
        fail($sformatf("frame %0d (context %h, phase %0d) failed by a link restart", index,
                       frame_context[index], frame_phase[index]));
      end
    end
  endtask

  function automatic int frames_in_phase(input int phase);
    int count;
    count = 0;
    foreach (frame_phase[i]) if (frame_phase[i] == phase) count++;
    return count;
  endfunction

  task automatic wait_resolved(input int target, input bit drops_allowed);
    while (resolved.size() < target) begin
      collect(drops_allowed);
      #200;
    end
    collect(drops_allowed);
  endtask

  // register port
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    qspi.read_register(address, value);
    if ((^value) === 1'bx) fail($sformatf("register %h read as %h", address, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_register(REGISTER_STATUS, status);
      if ((status & mask) == value) break;
      if ($realtime - start > 2.0e6) begin
        fail($sformatf("STATUS %h after 2 ms waiting for %s", status, what));
        break;
      end
      #2000;
    end
  endtask

  // staging contents as last written, known once a whole image has been written
  logic [31:0] staged [IMAGE_WORDS];
  bit staged_known = 0;
  int held_event_count = 0;

  // only the words that differ from the staged ones are written, then read back
  task automatic stage_image(input logic [31:0] words [$], output int first);
    logic [31:0] burst [$];
    int last;
    first = 0;
    last = words.size() - 1;
    if (staged_known) begin
      while (first < words.size() && words[first] === staged[first]) first++;
      while (last >= first && words[last] === staged[last]) last--;
    end
    if (first > last) return;
    for (int i = first; i <= last; i++) burst.push_back(words[i]);
    qspi.write_words(REGISTER_STAGING + 16'(first), burst);
    qspi.read_words(REGISTER_STAGING + 16'(first), burst.size());
    for (int i = 0; i < burst.size(); i++)
      if (qspi.read_buffer[i] !== burst[i]) begin
        fail($sformatf("staging word %0d reads %h, written %h", first + i, qspi.read_buffer[i], burst[i]));
        break;
      end
    for (int i = first; i <= last; i++) staged[i] = words[i];
    if (first == 0 && words.size() == IMAGE_WORDS) staged_known = 1;
  endtask

  // RULE_STATUS once commit_busy is clear: the cause bits and the count that the engines hold
  task automatic check_rule_status(input string what, input logic [11:8] cause, input int count);
    logic [31:0] value;
    read_register(REGISTER_RULE_STATUS, value);
    if (value !== {20'd0, cause, 2'd0, 6'(count)})
      fail($sformatf("RULE_STATUS reads %h after %s, %h expected", value, what, {20'd0, cause, 2'd0, 6'(count)}));
    else passed++;
  endtask

  function automatic int count_of_image();
    return image_length > EVENT_COUNT_WORD ? int'(image[EVENT_COUNT_WORD][5:0]) : 0;
  endfunction

  task automatic load_image(input string name);
    logic [31:0] words [$];
    logic [31:0] generation_before, generation_after;
    int first;
    bit ok;
    read_image(path_of(name), ok);
    if (!ok) return;
    for (int i = 0; i < image_length; i++) words.push_back(image[i]);
    read_register(REGISTER_GENERATION, generation_before);
    stage_image(words, first);
    stage_events(name);
    qspi.write_register(REGISTER_CONTROL, 32'h1);
    wait_status(32'h4, 32'h0, "the commit to finish");
    read_register(REGISTER_GENERATION, generation_after);
    if (generation_after == generation_before || generation_after == 32'h0)
      fail($sformatf("GENERATION %h after a commit from %h", generation_after, generation_before));
    held_event_count = count_of_image();
    check_rule_status({"the commit of ", name}, 4'h0, held_event_count);
    check_count_cleared(name);
    staged[EVENT_COUNT_WORD] = 32'h0;
    $display("kk_tb: %0.3f ns: image %s of %0d words committed, generation %0d, %0d window events", $realtime,
             name, image_length, generation_after, staged_events.size());
  endtask

  // The image is staged before the phase's frames are queued, and CONTROL is
  // written once the number of frames after the @ have started, so that the
  // commit lands in full traffic. The vectors make the verdicts of the frames
  // near that point the same on either side of the commit.
  int traffic_commits = 0, traffic_commits_done = 0;

  task automatic commit_in_traffic(input string argument);
    logic [31:0] words [$];
    logic [31:0] generation_before;
    int split, after, base, count, first;
    string name;
    bit ok;
    split = -1;
    for (int i = 0; i < argument.len(); i++) if (argument.getc(i) == "@") split = i;
    if (split < 1 || split == argument.len() - 1) begin
      fail($sformatf("commit_in_traffic argument %s is not <image>@<frames>", argument));
      return;
    end
    name = argument.substr(0, split - 1);
    after = argument.substr(split + 1, argument.len() - 1).atoi();

    read_image(path_of(name), ok);
    if (!ok) return;
    for (int i = 0; i < image_length; i++) words.push_back(image[i]);
    stage_image(words, first);
    read_register(REGISTER_GENERATION, generation_before);
    traffic_commits++;
    base = host.frames_sent;
    count = count_of_image();

    fork
      begin
        logic [31:0] generation_after;
        while (host.frames_sent - base < after) #50;
        stage_events(name);
        qspi.write_register(REGISTER_CONTROL, 32'h1);
        $display("kk_tb: %0.3f ns: commit of %s requested, %0d frames of the phase started", $realtime, name,
                 host.frames_sent - base);
        wait_status(32'h4, 32'h0, "the commit in traffic to finish");
        read_register(REGISTER_GENERATION, generation_after);
        if (generation_after == generation_before || generation_after == 32'h0)
          fail($sformatf("GENERATION %h after a commit in traffic from %h", generation_after, generation_before));
        $display("kk_tb: %0.3f ns: image %s committed in traffic, generation %0d, %0d frames of the phase started",
                 $realtime, name, generation_after, host.frames_sent - base);
        held_event_count = count;
        check_rule_status({"the commit in traffic of ", name}, 4'h0, count);
        check_count_cleared(name);
        staged[EVENT_COUNT_WORD] = 32'h0;
        traffic_commits_done++;
      end
    join_none
  endtask

  // fields of a phase argument such as image@12@300
  function automatic void split_argument(input string argument, output string fields [$]);
    int start;
    start = 0;
    fields = {};
    for (int i = 0; i <= argument.len(); i++)
      if (i == argument.len() || argument.getc(i) == "@") begin
        fields.push_back(argument.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // dispatch holds, which a refused commit must not cause
  int commit_holds = 0;

`ifndef NETLIST
  always @(posedge dut.core.commit_hold) commit_holds++;
`endif

  // An image that the event check must refuse is staged before the phase's frames
  // are queued, and CONTROL is written once the number of frames after the first @
  // have started. RULE_STATUS must then give the cause bits after the second @.
  int refusals = 0, refusals_done = 0;

  task automatic refuse_in_traffic(input string argument);
    string fields [$];
    logic [31:0] words [$];
    logic [31:0] generation_before, status;
    logic [11:8] cause;
    int after, base, first;
    bit ok;
    split_argument(argument, fields);
    if (fields.size() != 3 || fields[0].len() == 0 || $sscanf(fields[2], "%h", status) != 1 || status[11:8] == 4'h0) begin
      fail($sformatf("refuse argument %s is not <image>@<frames>@<status>", argument));
      return;
    end
    after = fields[1].atoi();
    cause = status[11:8];

    read_image(path_of(fields[0]), ok);
    if (!ok) return;
    for (int i = 0; i < image_length; i++) words.push_back(image[i]);
    stage_image(words, first);
    read_register(REGISTER_GENERATION, generation_before);
    refusals++;
    base = host.frames_sent;

    fork
      begin
        logic [31:0] generation_after;
        int holds_before;
        while (host.frames_sent - base < after) #50;
        holds_before = commit_holds;
        qspi.write_register(REGISTER_CONTROL, 32'h1);
        $display("kk_tb: %0.3f ns: commit of %s requested, %0d frames of the phase started", $realtime, fields[0],
                 host.frames_sent - base);
        wait_status(32'h4, 32'h0, "the refused commit to finish");
        read_register(REGISTER_GENERATION, generation_after);
        if (generation_after !== generation_before)
          fail($sformatf("GENERATION %h after a refused commit from %h", generation_after, generation_before));
        else passed++;
        check_rule_status({"the refused commit of ", fields[0]}, cause, held_event_count);
        if (commit_holds != holds_before) fail($sformatf("dispatch was held for the refused commit of %s", fields[0]));
        else passed++;

        // the words were read back once staged, so only the event section is read again
        qspi.read_words(REGISTER_STAGING + 16'(EVENT_COUNT_WORD), words.size() - EVENT_COUNT_WORD);
        for (int i = EVENT_COUNT_WORD; i < words.size(); i++)
          if (qspi.read_buffer[i - EVENT_COUNT_WORD] !== words[i]) begin
            fail($sformatf("staging word %0d reads %h after the refused commit, %h staged", i,
                           qspi.read_buffer[i - EVENT_COUNT_WORD], words[i]));
            break;
          end else if (i == words.size() - 1) passed++;
        $display("kk_tb: %0.3f ns: image %s refused with cause bits %h, %0d frames of the phase started",
                 $realtime, fields[0], cause, host.frames_sent - base);
        refusals_done++;
      end
    join_none
  endtask

  // A commit with a reg reset asserted the number of reg cycles after the @ once
  // commit_busy falls, and a register access in the first reg cycle after the reset.
  // At -1 the reset is asserted as the last cycle of commit_busy begins, in which
  // word 644 is cleared. No port shows that cycle, so the staging clear is watched.
`ifndef NETLIST
  task automatic commit_reg_reset(input string argument);
    string fields [$];
    logic [31:0] words [$];
    logic [31:0] generation_before, generation_after, value;
    int cycles, first;
    bit ok;
    realtime start;
    split_argument(argument, fields);
    if (fields.size() != 2 || fields[0].len() == 0) begin
      fail($sformatf("commit_reg_reset argument %s is not <image>@<cycles>", argument));
      return;
    end
    cycles = fields[1].atoi();

    read_image(path_of(fields[0]), ok);
    if (!ok) return;
    for (int i = 0; i < image_length; i++) words.push_back(image[i]);
    stage_image(words, first);
    read_register(REGISTER_GENERATION, generation_before);
    stage_events(fields[0]);
    qspi.write_register(REGISTER_CONTROL, 32'h1);

    // commit_busy is watched inside, because a poll could be under way when the reset comes
    start = $realtime;
    while (!dut.registers.commit_busy && $realtime - start < 10000.0) @(posedge dut.reg_clk);
    if (!dut.registers.commit_busy) begin
      fail("commit_busy not set 10 us after the commit request");
      return;
    end
    if (cycles < 0) begin
      do begin
        @(posedge dut.registers.count_clear);
        #0;
      end while (!dut.registers.count_clear);
    end else begin
      do begin
        @(negedge dut.registers.commit_busy);
        #0;
      end while (dut.registers.commit_busy);
      repeat (cycles) @(posedge dut.reg_clk);
    end

    // The reset is forced on the request that the RESET register drives, for the 32
    // cycles that a RESET write gives. A QSPI write lands on no chosen reg cycle,
    // because its strobe comes through the SCK synchronizers.
    fork
      check_first_cycle("reg");
    join_none
    #0;
    force dut.soft_reg_reset = 1'b1;
    #1;
    if (dut.reg_reset !== 1'b1 || dut.registers.commit_busy !== (cycles < 0))
      fail("the reg reset is not asserted in the cycle chosen");
    $display("kk_tb: %0.3f ns: reg reset asserted at reg cycle %0d from the fall of commit_busy", $realtime, cycles);
    repeat (32) @(posedge dut.reg_clk);
    release dut.soft_reg_reset;
    @(negedge dut.reg_reset);
    if (first_cycle_late) @(posedge dut.reg_clk);
    #1;
    read_register(REGISTER_GENERATION, generation_after);
    if (generation_after !== generation_before + 32'd1)
      fail($sformatf("GENERATION reads %h in the first reg cycle after the reset, %h before the commit",
                     generation_after, generation_before));
    else passed++;

    read_register(REGISTER_STATUS, value);
    if (value[3:2] !== 2'b00) fail($sformatf("STATUS %h after the commit and the reg reset", value));
    held_event_count = count_of_image();
    check_rule_status({"the commit across a reg reset of ", fields[0]}, 4'h0, held_event_count);
    check_count_cleared(fields[0]);
    staged[EVENT_COUNT_WORD] = 32'h0;
    read_register(REGISTER_GENERATION, value);
    if (value !== generation_before + 32'd1)
      fail($sformatf("GENERATION %h after the commit across a reg reset from %h", value, generation_before));
    $display("kk_tb: %0.3f ns: image %s committed across a reg reset, generation %0d, %0d window events", $realtime,
             fields[0], value, staged_events.size());
  endtask
`endif

  task automatic wait_link_up();
    realtime start;
    start = $realtime;
    while (!host.link_up()) begin
      if ($realtime - start > 2.0e6) begin
        fail($sformatf("link not up after 2 ms, card lanes %b found outside the host's window", host.lanes_reported));
        return;
      end
      #500;
    end
    $display("kk_tb: %0.3f ns: link up", $realtime);
  endtask

  // first cycle after a domain reset
  bit first_cycle_late = 0;
  bit probes_running = 0;

  function automatic bit is_frame_code(input logic [3:0] code);
    return code == CODE_START || code == CODE_DATA || code == CODE_END;
  endfunction

  task automatic queue_probe();
    logic [31:0] words [$];
    words.push_back({1'b1, 1'b0, 18'd0, 12'd64});
    repeat (16) words.push_back(32'h0);
    words.push_back(crc_of(words));
    host.queue_frame(PROBE_BASE + probes_sent, words);
    probes_sent++;
  endtask

  // back-to-back frames leave no IDLE word between them
  task automatic feed_probes();
    probes_running = 1;
    while (probes_running) begin
      if (host.queued_ids.size() < 2) queue_probe();
      #20;
    end
  endtask

`ifndef NETLIST
  // The reset net and the port are sampled at the first edge of the port's clock
  // after the reset falls, so an access that comes a cycle late fails here.
  task automatic check_first_cycle(input string domain);
    bit landed, refused, cs_n_at_release;
    string access;
    case (domain)
      "rx": begin
        @(posedge dut.rx_reset);
        @(negedge dut.rx_reset);
        @(posedge dut.rx_sclk);
        landed = is_frame_code(host.sender.last_code) && is_frame_code(host.sender.word_code);
        refused = !dut.link.receiver.framing;
        access = "frame word on the rx lanes";
      end
      "tx": begin
        @(posedge dut.link.tx_reset);
        @(negedge dut.link.tx_reset);
        @(posedge dut.core_clk);
        landed = dut.release_valid;
        refused = !dut.release_ready;
        access = "verdict at the transmit crossing";
      end
      "core": begin
        @(posedge dut.core_reset);
        @(negedge dut.core_reset);
        @(posedge dut.core_clk);
        landed = dut.descriptor_valid;
        refused = !dut.descriptor_ready;
        access = "descriptor at the core";
      end
      "sdram": begin
        @(posedge dut.sdram_reset);
        @(negedge dut.sdram_reset);
        @(posedge dut.core_clk);
        landed = dut.mover_request_valid;
        refused = !dut.mover_request_ready;
        access = "mover request at the context store";
      end
      default: begin
        @(posedge dut.reg_reset);
        @(negedge dut.reg_reset);
        cs_n_at_release = qspi_cs_n;
        @(posedge dut.reg_clk);
        landed = cs_n_at_release && !qspi_cs_n;
        refused = 1;
        access = "QSPI CS_N fall";
      end
    endcase
    if (!landed) fail($sformatf("no %s in the first cycle after the %s reset", access, domain));
    else if (!refused) fail($sformatf("%s taken in the first cycle after the %s reset", access, domain));
    else begin
      passed++;
      $display("kk_tb: %0.3f ns: %s in the first cycle after the %s reset", $realtime, access, domain);
    end
  endtask

  // Internal ports are driven by force with a request that their own source could
  // offer, held while the port refuses it. A verdict is then left to be taken,
  // because the transmitter drops it while the link is down. A descriptor or mover
  // request is withdrawn in the cycle the port would take it, as a flush of its
  // source would.
  task automatic first_cycle_access(input string domain);
    int cycles;
    logic [31:0] value;
    case (domain)
      "rx": begin
        @(posedge dut.rx_reset);
        if (!first_cycle_late) fork feed_probes(); join_none
        @(negedge dut.rx_reset);
        if (first_cycle_late) begin
          @(posedge dut.rx_sclk);
          #1;
          fork feed_probes(); join_none
        end
        repeat (4) @(posedge dut.rx_sclk);
        probes_running = 0;
        host.drop_queued_from(PROBE_BASE);
        host.defer_restart = 0;
      end
      "tx": begin
        @(posedge dut.link.tx_reset);
        @(negedge dut.link.tx_reset);
        if (first_cycle_late) @(posedge dut.core_clk);
        #1;
        if (!dut.release_valid) begin
          force dut.release_verdict = '{sequence_number: 16'hFFFF, context_number: '0, length: 12'd64, default: '0};
          force dut.release_valid = 1'b1;
        end
        cycles = 0;
        do begin
          @(negedge dut.core_clk);
          cycles++;
        end while (!dut.release_ready && cycles < 64);
        @(posedge dut.core_clk);
        #1;
        release dut.release_valid;
        release dut.release_verdict;
        if (cycles == 64) fail("the transmit crossing refused a verdict for 64 core cycles after the tx reset");
      end
      "core": begin
        @(posedge dut.core_reset);
        @(negedge dut.core_reset);
        if (first_cycle_late) @(posedge dut.core_clk);
        #1;
        force dut.descriptor = '{sequence_number: '0, flow_start: 1'b1, context_number: '0, length: 12'd64,
                                 default: '0};
        force dut.descriptor_valid = 1'b1;
        cycles = 0;
        do begin
          @(negedge dut.core_clk);
          cycles++;
        end while (!dut.descriptor_ready && cycles < 4096);
        release dut.descriptor_valid;
        release dut.descriptor;
        if (cycles < 512)
          fail($sformatf("a descriptor could be taken %0d core cycles after the core reset, inside the tag clear", cycles));
      end
      "sdram": begin
        bit forced;
        @(posedge dut.sdram_reset);
        @(negedge dut.sdram_reset);
        if (first_cycle_late) @(posedge dut.core_clk);
        #1;
        forced = !dut.mover_request_valid;
        if (forced) begin
          force dut.mover_request = '{kind: MOVER_FILL, line: '0, context_number: '0};
          force dut.mover_request_valid = 1'b1;
        end
        cycles = 0;
        do begin
          @(negedge dut.core_clk);
          cycles++;
        end while (!dut.mover_request_ready && cycles < 100000);
        if (forced) begin
          release dut.mover_request_valid;
          release dut.mover_request;
        end
        if (!dut.mover_restarted)
          fail($sformatf("the context store took requests %0d core cycles after the sdram reset without RESTARTED", cycles));
      end
      default: begin
        @(posedge dut.reg_reset);
        @(negedge dut.reg_reset);
        if (first_cycle_late) @(posedge dut.reg_clk);
        #1;
        if (qspi_cs_n !== 1'b1) fail("a register transaction is still under way when the reg reset ends");
        read_register(REGISTER_ID, value);
        if (value !== DEVICE_ID) fail($sformatf("ID reads %h from a transaction begun in the first reg cycle", value));
      end
    endcase
  endtask

  // nothing may pass the port between the end of its reset and the restart that follows
  task automatic watch_after_reset(input string domain);
    case (domain)
      "rx": begin
        @(posedge dut.rx_reset);
        @(negedge dut.rx_reset);
        while (!dut.link_up) begin
          @(posedge dut.rx_sclk);
          if (dut.frame_event || dut.ingress_write_enable) fail("a frame was taken in after the rx reset, before the link was up");
        end
      end
      "tx": begin
        @(posedge dut.link.tx_reset);
        @(negedge dut.link.tx_reset);
        while (!dut.link_up) begin
          @(posedge dut.tx_sclk);
          if (dut.verdict_event) fail("a verdict record was sent after the tx reset, before the link was up");
        end
      end
      "core": begin
        @(posedge dut.core_reset);
        @(negedge dut.core_reset);
        while (!dut.link_up) begin
          @(posedge dut.core_clk);
          if (dut.descriptor_valid && dut.descriptor_ready) fail("a descriptor was taken after the core reset, before the link was up");
        end
      end
      "sdram": begin
        @(posedge dut.sdram_reset);
        @(negedge dut.sdram_reset);
        do begin
          @(posedge dut.core_clk);
          if (dut.mover_request_valid && dut.mover_request_ready && !dut.mover_restarted)
            fail("a mover request was taken after the sdram reset, before RESTARTED");
        end while (!dut.mover_restarted);
      end
      default: ;
    endcase
  endtask
`endif

  task automatic reset_domain(input string domain);
    int bit_index;
    logic [31:0] value;
    case (domain)
      "rx": bit_index = 0;
      "tx": bit_index = 1;
      "core": bit_index = 2;
      "sdram": bit_index = 3;
      default: bit_index = 4;
    endcase
    if (domain == "sdram") sdram_resets++;
    $display("kk_tb: %0.3f ns: reset of %s through the RESET register", $realtime, domain);
`ifdef NETLIST
    qspi.write_register(REGISTER_RESET, 32'(1) << bit_index);
    if (domain == "reg") begin
      read_register(REGISTER_ID, value);
      if (value !== DEVICE_ID) fail($sformatf("ID reads %h right after the reg reset", value));
    end
`else
    // the host goes on sending through the rx reset, and restarts once the rx domain is out of it
    if (domain == "rx") host.defer_restart = 1;
    fork
      watch_after_reset(domain);
    join_none
    fork
      qspi.write_register(REGISTER_RESET, 32'(1) << bit_index);
      check_first_cycle(domain);
      first_cycle_access(domain);
    join
`endif
    read_register(REGISTER_STATUS, value);
    if (domain inside {"rx", "tx", "core"}) wait_link_up();
  endtask

  task automatic do_action(input int phase);
    string action, argument;
    action = phase_action[phase];
    argument = phase_argument[phase];
    if (action == "link_restart" || (action == "reset" && argument inside {"rx", "tx", "core"})) restarts_expected++;
    case (action)
      "commit": if ($test$plusargs("commit_core_reset")) commit_core_reset(phase, argument); else load_image(argument);
      "commit_in_traffic": commit_in_traffic(argument);
      "refuse": refuse_in_traffic(argument);
`ifndef NETLIST
      "commit_reg_reset": commit_reg_reset(argument);
`endif
      "link_restart":
        if (clock_stop_us > 0.0) stop_clock_reading_link_status();
        else if (restart_sweep) restart_after_frame_pair();
        else if (restart_by_verdict_error) begin
          realtime start;
          int restarts_before;
          $display("kk_tb: %0.3f ns: bit error on the card's lanes in the next verdict record", $realtime);
          restarts_before = host.restarts;
          verdict_errors_expected++;
          host.verdict_errors_wanted = 1;
          start = $realtime;
          while (host.restarts == restarts_before && $realtime - start < 200000.0) #100;
          if (host.restarts == restarts_before) begin
            fail("no verdict record to corrupt within 200 us");
            host.verdict_errors_wanted = 0;
            host.request_restart();
          end
          #1000;
          wait_link_up();
        end else if (restart_by_clock_stop) begin
          $display("kk_tb: %0.3f ns: forwarded clock stopped for 2 us", $realtime);
          host.sender.stop_clock(2000.0, 2);
          #3000;
          wait_link_up();
        end else begin
          host.request_restart();
          #1000;
          wait_link_up();
        end
      "reset": begin
        bit handled;
        mover_phase_action(phase, handled);
        if (!handled) reset_domain(argument);
      end
      "poison": begin
        logic [31:0] context_number;
        void'($sscanf(argument, "%h", context_number));
        $display("kk_tb: %0.3f ns: context %h poisoned by a hierarchical write into the SDRAM model",
                 $realtime, context_number);
        sdram.poison_context(context_number[17:0]);
      end
      "inject": inject_error(argument);
      default: ;
    endcase
  endtask

  function automatic bit drops_allowed_after(input int phase);
    if (phase + 1 >= phase_action.size()) return 0;
    return phase_action[phase + 1] == "link_restart" ||
           (phase_action[phase + 1] == "reset" && phase_argument[phase + 1] inside {"rx", "tx", "core"});
  endfunction

  // ECC error injection through the register map
  // argument: off, cancel, or KIND:CONTEXT:WORD.BIT[:WORD.BIT] with the context
  // for the model only. An applied injection is decoded once, so it counts one
  // uncorrectable line if both bits fall in one word, else one corrected line.
  localparam logic [15:0] REGISTER_INJECT_CONTROL = 16'h0008;
  localparam logic [15:0] REGISTER_INJECT_FIRST = 16'h0009;
  localparam logic [15:0] REGISTER_INJECT_SECOND = 16'h000A;
  int injected_corrected = 0, injected_uncorrectable = 0;
  int last_corrected = 0, last_uncorrectable = 0;

  task automatic inject_error(input string argument);
    string fields [$];
    int start, kind, words [2], bits [2];
    bit valid [2];
    logic [31:0] control, value;

    start = 0;
    for (int i = 0; i <= argument.len(); i++)
      if (i == argument.len() || argument.getc(i) == ":") begin
        fields.push_back(argument.substr(start, i - 1));
        start = i + 1;
      end

    read_register(REGISTER_INJECT_CONTROL, control);
    if (argument == "off" || argument == "cancel") begin
      if (control[0] !== (argument == "cancel"))
        fail($sformatf("INJECT_CONTROL %h before inject %s", control, argument));
      qspi.write_register(REGISTER_INJECT_CONTROL, 32'h0);
      read_register(REGISTER_INJECT_CONTROL, control);
      if (control[0] !== 1'b0) fail($sformatf("INJECT_CONTROL %h after inject %s", control, argument));
      if (argument == "cancel") begin
        injected_corrected -= last_corrected;
        injected_uncorrectable -= last_uncorrectable;
      end
      $display("kk_tb: %0.3f ns: injection %s", $realtime, argument);
      return;
    end

    case (fields[0])
      "store": kind = 0;
      "writeback": kind = 1;
      "fill": kind = 2;
      default: kind = -1;
    endcase
    if (kind < 0 || fields.size() < 3 || fields.size() > 4) begin
      fail($sformatf("inject %s does not parse", argument));
      return;
    end
    for (int i = 0; i < 2; i++) begin
      int dot;
      valid[i] = 0;
      words[i] = 0;
      bits[i] = 0;
      if (i + 2 >= fields.size()) continue;
      dot = -1;
      for (int c = 0; c < fields[i + 2].len(); c++) if (fields[i + 2].getc(c) == ".") dot = c;
      if (dot < 1) begin
        fail($sformatf("inject %s does not parse", argument));
        return;
      end
      words[i] = fields[i + 2].substr(0, dot - 1).atoi();
      bits[i] = fields[i + 2].substr(dot + 1, fields[i + 2].len() - 1).atoi();
      valid[i] = bits[i] < 72 && !(i == 1 && valid[0] && words[1] == words[0] && bits[1] == bits[0]);
    end

    if (control[0] !== 1'b0) fail($sformatf("INJECT_CONTROL %h, the last injection was never applied", control));
    qspi.write_register(REGISTER_INJECT_FIRST, 32'(128 * words[0] + bits[0]));
    qspi.write_register(REGISTER_INJECT_SECOND, 32'(128 * words[1] + bits[1]));
    qspi.write_register(REGISTER_INJECT_CONTROL, {28'd0, fields.size() == 4, 2'(kind), 1'b1});
    read_register(REGISTER_INJECT_CONTROL, control);
    read_register(REGISTER_INJECT_FIRST, value);
    if (control !== {28'd0, fields.size() == 4, 2'(kind), 1'b1} || value !== 32'(128 * words[0] + bits[0]))
      fail($sformatf("INJECT_CONTROL %h and INJECT_FIRST %h after arming %s", control, value, argument));

    last_uncorrectable = valid[0] && valid[1] && words[0] == words[1];
    last_corrected = !last_uncorrectable && (valid[0] || valid[1]);
    injected_corrected += last_corrected;
    injected_uncorrectable += last_uncorrectable;
    $display("kk_tb: %0.3f ns: injection armed: %s", $realtime, argument);
  endtask

  // configuration flash through the register port
  localparam logic [15:0] REGISTER_FLASH_ADDRESS = 16'h0200;
  localparam logic [15:0] REGISTER_FLASH_LENGTH = 16'h0201;
  localparam logic [15:0] REGISTER_FLASH_COMMAND = 16'h0202;
  localparam logic [15:0] REGISTER_FLASH_STATUS = 16'h0203;
  localparam logic [15:0] REGISTER_FLASH_DATA = 16'h0240;

  task automatic flash_wait(input string what, output logic [31:0] status);
    realtime start;
    start = $realtime;
    forever begin
      read_register(REGISTER_FLASH_STATUS, status);
      if (!status[0]) break;
      if ($realtime - start > 1.0e6) begin
        fail($sformatf("flash busy for 1 ms after %s", what));
        break;
      end
      #2000;
    end
  endtask

  task automatic flash_operation(input logic [2:0] code, input logic [23:0] address, input int length,
                                 input logic [3:0] errors_expected, input string what);
    logic [31:0] status;
    qspi.write_register(REGISTER_FLASH_ADDRESS, {8'd0, address});
    qspi.write_register(REGISTER_FLASH_LENGTH, 32'(length));
    qspi.write_register(REGISTER_FLASH_COMMAND, {29'd0, code});
    flash_wait(what, status);
    if (status[3:1] != errors_expected[3:1])
      fail($sformatf("FLASH_STATUS %h after %s, error bits %b expected", status, what, errors_expected[3:1]));
    else passed++;
    if (status[3:1] != 0) qspi.write_register(REGISTER_FLASH_STATUS, 32'hE);
  endtask

  // Read the ID, erase, program a page, read it back, then try the golden region
  // and malformed operations, each of which must be refused.
  task automatic flash_exercise();
    logic [31:0] status, value;
    logic [31:0] words [$];
    int programs_before;
    $display("kk_tb: %0.3f ns: flash exercise", $realtime);
    flash_wait("reset", status);
    qspi.write_register(REGISTER_FLASH_STATUS, 32'hE);

    flash_operation(3'd6, 24'h0, 1, 4'b0000, "read ID");
    read_register(REGISTER_FLASH_DATA, value);
    if (value[31:8] !== flash.ID) fail($sformatf("flash ID reads %h, the part has %h", value[31:8], flash.ID));

    flash_operation(3'd3, 24'h010000, 1, 4'b0000, "sector erase");
    for (int i = 0; i < 64; i++) words.push_back(32'h1234_5678 ^ (32'(i) * 32'h0101_0F0F));
    qspi.write_words(REGISTER_FLASH_DATA, words);
    flash_operation(3'd2, 24'h010000, 256, 4'b0000, "page program");
    read_register(REGISTER_FLASH_ADDRESS, value);
    if (value[23:0] !== 24'h010100) fail($sformatf("FLASH_ADDRESS %h after the program", value));
    for (int i = 0; i < 256; i++)
      if (flash.peek(24'h010000 + 24'(i)) !== words[i / 4][31 - 8 * (i % 4) -: 8]) begin
        fail($sformatf("flash byte %0d holds %h after the program", i, flash.peek(24'h010000 + 24'(i))));
        break;
      end

    // the buffer is cleared first, so that the read must fill it
    begin
      logic [31:0] zeros [$];
      repeat (64) zeros.push_back('0);
      qspi.write_words(REGISTER_FLASH_DATA, zeros);
    end
    flash_operation(3'd1, 24'h010000, 256, 4'b0000, "read");
    qspi.read_words(REGISTER_FLASH_DATA, 64);
    foreach (words[i])
      if (qspi.read_buffer[i] !== words[i]) begin
        fail($sformatf("FLASH_DATA word %0d reads %h, programmed %h", i, qspi.read_buffer[i], words[i]));
        break;
      end

    programs_before = flash.programs + flash.erases;
    flash_operation(3'd2, 24'h200000, 16, 4'b0010, "program into the golden image");
    flash_operation(3'd4, 24'h3F0000, 1, 4'b0010, "erase of the golden image");
    flash_operation(3'd3, 24'hFF1000, 1, 4'b0010, "erase of the jump table");
    flash_operation(3'd1, 24'h010000, 0, 4'b0100, "read of length 0");
    flash_operation(3'd2, 24'h0100F0, 32, 4'b0100, "program across a page end");
    flash_operation(3'd7, 24'h010000, 1, 4'b0100, "unknown operation");
    if (flash.programs + flash.erases != programs_before) fail("a refused operation reached the flash");

    // a write while busy is dropped and flagged
    qspi.write_register(REGISTER_FLASH_ADDRESS, 32'h020000);
    qspi.write_register(REGISTER_FLASH_COMMAND, 32'd4);
    qspi.write_register(REGISTER_FLASH_LENGTH, 32'd9);
    flash_wait("block erase", status);
    if (status[2] !== 1'b1) fail($sformatf("FLASH_STATUS %h after a write while busy", status));
    else passed++;
    qspi.write_register(REGISTER_FLASH_STATUS, 32'hE);
    flash_operation(3'd5, 24'h0, 1, 4'b0000, "read status");
    if (flash.errors != 0) fail($sformatf("%0d flash protocol errors", flash.errors));
  endtask

  // mover and refresh counters, read once before the traffic and once after
  localparam int WAYS = 4;
  logic [31:0] counters_before [4], counters_after [4];
  realtime refresh_read_before [2], refresh_read_after [2];

  task automatic read_mover_counters(output logic [31:0] values [4], output realtime refresh_read [2]);
    read_register(REGISTER_FILLS, values[0]);
    read_register(REGISTER_EVICTIONS, values[1]);
    read_register(REGISTER_MOVER_RESTARTS, values[3]);
    refresh_read[0] = $realtime;
    read_register(REGISTER_SDRAM_REFRESHES, values[2]);
    refresh_read[1] = $realtime;
    compare_refresh_count(values[2], refresh_read[0], refresh_read[1]);
  endtask

  function automatic void check_outcomes(input int sent);
    int missing;
    missing = 0;
    for (int i = 0; i < sent; i++) if (!outcome.exists(i)) missing++;
    if (missing != 0) fail($sformatf("%0d of %0d frames ended with neither a verdict nor a failure", missing, sent));
    else passed++;
  endfunction

  // Every link restart and core reset clears the tags, so each stretch between them
  // starts with empty sets. A good frame that has a verdict was looked up, and one
  // failed by a restart may have been. A set that never holds more than four
  // contexts fills each of them once and evicts nothing. Where a set overflows, the
  // victim depends on which lines are pinned at the time, so only bounds are known:
  // one fill for each context and at most one for each lookup, and an eviction for
  // each context beyond four ways. A victim is always dirty, because every packet
  // stores and its line stays pinned until then, so every fill that does not take
  // one of the four invalid ways of its set follows an eviction. A reset that
  // lands while fills wait behind write-backs in the core drops them after their
  // write-backs were counted, so runs that queue misses at the mover for a reset
  // have no lower bound on the fills without an eviction. An sdram reset makes the
  // core issue its pending requests again, a number the testbench cannot know, so
  // those runs have no upper bound and no fill to eviction relation.
  task automatic check_mover_counters();
    int phase_epoch [$];
    int epochs;
    longint fills_low, fills_high, evictions_low, evictions_high, invalid_low, invalid_high;
    longint fills, evictions, refreshes, restarts;
    real period, window_min, window_max;
    longint refreshes_low, refreshes_high;
    bit bounded;

    epochs = 0;
    foreach (phase_action[phase]) begin
      if (phase_action[phase] == "link_restart" ||
          (phase_action[phase] == "reset" && phase_argument[phase] inside {"rx", "tx", "core"})) epochs++;
      phase_epoch.push_back(epochs);
    end

    fills_low = 0;
    fills_high = 0;
    evictions_low = 0;
    evictions_high = 0;
    invalid_low = 0;
    invalid_high = 0;
    for (int epoch = 0; epoch <= epochs; epoch++) begin
      int sure_in_set [int], any_in_set [int];
      bit sure [int], any [int];
      int lookups;
      bit overflow;
      lookups = 0;
      for (int i = 0; i < frame_count; i++) begin
        int context_number, set;
        logic [8:0] set_bits;
        if (phase_epoch[frame_phase[i]] != epoch || frame_bad_crc[i] || !outcome.exists(i)) continue;
        lookups++;
        context_number = int'(frame_context[i]);
        set_bits = frame_context[i][8:0] ^ frame_context[i][17:9];
        set = int'(set_bits);
        if (!any.exists(context_number)) begin
          any[context_number] = 1;
          any_in_set[set] = any_in_set.exists(set) ? any_in_set[set] + 1 : 1;
        end
        if (outcome[i] == 1 && !sure.exists(context_number)) begin
          sure[context_number] = 1;
          sure_in_set[set] = sure_in_set.exists(set) ? sure_in_set[set] + 1 : 1;
        end
      end
      overflow = 0;
      foreach (any_in_set[set]) if (any_in_set[set] > WAYS) overflow = 1;
      fills_low += sure.num();
      fills_high += overflow ? lookups : any.num();
      foreach (sure_in_set[set]) begin
        if (sure_in_set[set] > WAYS) evictions_low += sure_in_set[set] - WAYS;
        invalid_low += sure_in_set[set] > WAYS ? WAYS : sure_in_set[set];
      end
      foreach (any_in_set[set]) invalid_high += any_in_set[set] > WAYS ? WAYS : any_in_set[set];
      if (overflow) evictions_high += lookups;
    end

    read_mover_counters(counters_after, refresh_read_after);
    fills = longint'(counters_after[0] - counters_before[0]);
    evictions = longint'(counters_after[1] - counters_before[1]);
    refreshes = longint'(counters_after[2] - counters_before[2]);
    restarts = longint'(counters_after[3] - counters_before[3]);
    bounded = sdram_resets == 0;

    if (bounded)
      $display("kk_tb: FILLS %0d, %0d to %0d expected; EVICTIONS %0d, %0d to %0d expected; %0d to %0d invalid ways taken",
               fills, fills_low, fills_high, evictions, evictions_low, evictions_high, invalid_low, invalid_high);
    else
      $display("kk_tb: FILLS %0d, at least %0d expected; EVICTIONS %0d, at least %0d expected", fills, fills_low,
               evictions, evictions_low);
    if (fills < fills_low || (bounded && fills > fills_high) ||
        evictions < evictions_low || (bounded && evictions > evictions_high))
      fail($sformatf("FILLS %0d and EVICTIONS %0d are outside the ranges that the frames allow", fills, evictions));
    else if (bounded && ((!reset_dropped_fills() && fills - evictions < invalid_low) ||
                         fills - evictions > invalid_high))
      fail($sformatf("%0d fills without an eviction, %0d to %0d invalid ways taken", fills - evictions, invalid_low,
                     invalid_high));
    else passed++;

    // One periodic refresh every 1,560 sdram cycles, each waiting at most for the
    // job in hand, and each counted within 1 us. An sdram reset stops the interval
    // for the reset and reinitialisation (under 3 us) and restarts it. The
    // reinitialisation issues eight more auto-refreshes, and SDRAM_REFRESHES counts
    // every auto-refresh.
    period = 1560.0 * 10.0 * ref_half_period / 20.0;
    window_min = refresh_read_after[0] - refresh_read_before[1] - 2000.0 - real'(sdram_resets) * 3000.0;
    window_max = refresh_read_after[1] - refresh_read_before[0] + 2000.0;
    refreshes_low = longint'($floor(window_min / period)) - sdram_resets + 8 * sdram_resets;
    refreshes_high = longint'($floor(window_max / period)) + sdram_resets + 1 + 8 * sdram_resets;
    $display("kk_tb: SDRAM_REFRESHES %0d over %0.1f us, %0d to %0d expected; MOVER_RESTARTS %0d, %0d expected",
             refreshes, (refresh_read_after[1] - refresh_read_before[0]) / 1000.0, refreshes_low, refreshes_high,
             restarts, sdram_resets);
    if (refreshes < refreshes_low || refreshes > refreshes_high)
      fail($sformatf("SDRAM_REFRESHES %0d, %0d to %0d expected", refreshes, refreshes_low, refreshes_high));
    else passed++;
    if (restarts != sdram_resets) fail($sformatf("MOVER_RESTARTS %0d after %0d sdram resets", restarts, sdram_resets));
    else passed++;
  endtask

  function automatic void check_link_errors();
    if (host.verdict_errors_made != verdict_errors_expected)
      fail($sformatf("%0d verdict records given a bit error, %0d wanted", host.verdict_errors_made,
                     verdict_errors_expected));
    else if (host.credit_errors_made != host.credit_errors_wanted)
      fail($sformatf("%0d credit records given a bit error, %0d wanted", host.credit_errors_made,
                     host.credit_errors_wanted));
    else if (host.credit_records_ignored != host.credit_errors_made)
      fail($sformatf("%0d credit records failed their CRC, %0d were given a bit error", host.credit_records_ignored,
                     host.credit_errors_made));
    else passed++;
  endfunction

  // lane skew at the host's serializer, data lanes 0 to 7 then the frame lane:
  // +link_lane_skew in whole bits, +link_lane_offset_ps within a bit, and
  // +expect_deskew_failure with the mask of the lanes that must fail training
  localparam logic [15:0] REGISTER_LINK_STATUS = 16'h0007;
  localparam logic [15:0] REGISTER_LINK_SKEW = 16'h0010;
  int lane_skew [9];
  bit lane_skew_set = 0;
  int deskew_failure_lanes = -1;

  initial begin
    string text;
    int offset [9];
    if ($value$plusargs("link_lane_skew=%s", text)) begin
      if ($sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3],
                  lane_skew[4], lane_skew[5], lane_skew[6], lane_skew[7], lane_skew[8]) != 9)
        fail($sformatf("+link_lane_skew=%s is not nine numbers", text));
      foreach (lane_skew[i]) begin
        if (lane_skew[i] < 0 || lane_skew[i] > 12) fail($sformatf("lane skew of %0d bits outside 0 to 12", lane_skew[i]));
        host.sender.lane_skew[i] = lane_skew[i];
      end
      lane_skew_set = 1;
    end
    if ($value$plusargs("link_lane_offset_ps=%s", text)) begin
      if ($sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", offset[0], offset[1], offset[2], offset[3], offset[4],
                  offset[5], offset[6], offset[7], offset[8]) != 9)
        fail($sformatf("+link_lane_offset_ps=%s is not nine numbers", text));
      foreach (offset[i]) begin
        if (offset[i] < 0 || offset[i] > 800) fail($sformatf("lane offset of %0d ps outside 0 to 800", offset[i]));
        host.sender.lane_offset[i] = real'(offset[i]) / 1000.0;
      end
    end
    void'($value$plusargs("expect_deskew_failure=%h", deskew_failure_lanes));
  end

  // Each lane's reported skew must be the one set at the serializer. A lane outside the
  // window may instead report -8, which means no marker within a word of the frame lane's.
  task automatic check_lane_skew(input logic [31:0] status, input logic [31:0] skew, input logic [7:0] failing);
    if (status[0] != (failing == 0) || status[1] != 1'b1 || status[2] != (failing != 0) || status[15:8] != failing) begin
      fail($sformatf("LINK_STATUS %h, lanes %b expected outside the window", status, failing));
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      int expected_skew, reported;
      expected_skew = lane_skew[lane] - lane_skew[8];
      reported = int'($signed(skew[4*lane +: 4]));
      if (reported != expected_skew && !(failing[lane] && reported == -8)) begin
        fail($sformatf("LINK_SKEW %h gives lane %0d at %0d bits, set at %0d", skew, lane, reported, expected_skew));
        return;
      end
    end
    passed++;
  endtask

  // with a lane outside the window the link must stay down and take no frame
  task automatic check_deskew_failure();
    logic [31:0] link_status, skew, status, frames_counted;
    logic [31:0] words [$];
    #100000;
    read_register(REGISTER_LINK_STATUS, link_status);
    read_register(REGISTER_LINK_SKEW, skew);
    check_lane_skew(link_status, skew, 8'(deskew_failure_lanes));
    words.push_back({1'b0, 1'b0, frame_context[0], 12'd4});
    words.push_back(32'h0102_0304);
    words.push_back(crc_of(words));
    host.send_while_down(words);
    #20000;
    read_register(REGISTER_FRAMES_RECEIVED, frames_counted);
    read_register(REGISTER_STATUS, status);
    if (frames_counted != 0 || status[1] || host.link_up() || host.down_words.size() != 0)
      fail($sformatf("with a lane outside the window: %0d frames received, STATUS %h, host up %0d",
                     frames_counted, status, host.link_up()));
    else passed++;
    $display("kk_tb: %0.3f ns: training failed, LINK_STATUS %h, LINK_SKEW %h", $realtime, link_status, skew);
  endtask

  // Skew of the card's lanes on their way to the host, data lanes 0 to 7 then
  // the frame lane: +tx_lane_skew in whole bits, +tx_lane_offset_ps within a
  // bit, +tx_lane_wander_ps and +tx_lane_wander_period_us moving that part,
  // +tx_lane_step with new whole bits from the host's first restart, while the
  // link is down, and +expect_host_deskew_failure with the lanes that the host
  // must find outside its window.
  int tx_skew [9];
  int tx_step [9];
  bit tx_skew_set = 0;
  bit tx_step_set = 0;
  int host_failure_lanes = -1;

  function automatic bit nine_numbers(input string name, input string text, output int values [9]);
    if ($sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", values[0], values[1], values[2], values[3], values[4], values[5],
                values[6], values[7], values[8]) == 9)
      return 1;
    fail($sformatf("+%s=%s is not nine numbers", name, text));
    return 0;
  endfunction

  initial begin
    string text;
    int offset [9];
    real wander_ps, period_us;
    if ($value$plusargs("tx_lane_skew=%s", text) && nine_numbers("tx_lane_skew", text, tx_skew)) begin
      foreach (tx_skew[i]) begin
        if (tx_skew[i] < 0 || tx_skew[i] > 12) fail($sformatf("transmit lane skew of %0d bits outside 0 to 12", tx_skew[i]));
        tx_lanes.lane_skew[i] = tx_skew[i];
      end
      tx_skew_set = 1;
    end
    if ($value$plusargs("tx_lane_offset_ps=%s", text) && nine_numbers("tx_lane_offset_ps", text, offset))
      foreach (offset[i]) begin
        if (offset[i] < 0 || offset[i] > 800) fail($sformatf("transmit lane offset of %0d ps outside 0 to 800", offset[i]));
        tx_lanes.lane_offset[i] = real'(offset[i]) / 1000.0;
      end
    if ($value$plusargs("tx_lane_wander_ps=%f", wander_ps)) tx_lanes.wander = wander_ps / 1000.0;
    if ($value$plusargs("tx_lane_wander_period_us=%f", period_us)) tx_lanes.wander_period = period_us * 1000.0;
    if ($value$plusargs("tx_lane_step=%s", text) && nine_numbers("tx_lane_step", text, tx_step)) tx_step_set = 1;
    void'($value$plusargs("expect_host_deskew_failure=%h", host_failure_lanes));

    if (tx_step_set) begin
      wait (host.restarts != 0);
      foreach (tx_step[i]) begin
        tx_lanes.lane_skew[i] = tx_step[i];
        tx_skew[i] = tx_step[i];
      end
      $display("kk_tb: %0.3f ns: transmit lanes moved to %0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d bits at the host's restart",
               $realtime, tx_step[0], tx_step[1], tx_step[2], tx_step[3], tx_step[4], tx_step[5], tx_step[6], tx_step[7],
               tx_step[8]);
    end
  end

  // the host's measure of every card lane against the skew set
  function automatic void check_host_deskew(input logic [7:0] outside);
    if (host.lanes_reported != outside || host.receiver.outside != outside) begin
      fail($sformatf("host found card lanes %b outside its window, last %b, %b expected", host.lanes_reported,
                     host.receiver.outside, outside));
      return;
    end
    for (int lane = 0; lane < 8; lane++)
      if (!host.receiver.lane_found[lane] || host.receiver.lane_skew[lane] != tx_skew[lane] - tx_skew[8]) begin
        fail($sformatf("host measured card lane %0d at %0d bit times (found %0d), set at %0d", lane,
                       host.receiver.lane_skew[lane], host.receiver.lane_found[lane], tx_skew[lane] - tx_skew[8]));
        return;
      end
    passed++;
  endfunction

  // with a card lane outside the host's window the host never trains, so neither side comes up
  task automatic check_host_deskew_failure();
    logic [31:0] status, link_status;
    #100000;
    check_host_deskew(8'(host_failure_lanes));
    read_register(REGISTER_STATUS, status);
    read_register(REGISTER_LINK_STATUS, link_status);
    if (host.trained || host.link_up() || status[1] || link_status[0] !== 1'b1)
      fail($sformatf("with a card lane outside the host's window: host trained %0d, up %0d, STATUS %h, LINK_STATUS %h",
                     host.trained, host.link_up(), status, link_status));
    else passed++;
  endtask

`include "register_checks.svh"
`include "restart_checks.svh"
`include "commit_flash_checks.svh"
`include "mover_checks.svh"
`include "join_checks.svh"

  // run
  initial begin
    bit ok;
    int sent, phase_count;
    logic [31:0] value;
    real ppm, wander, wander_period_us;
    int stall_percent, stall_max, seed;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors=<path prefix>");
      finish_run();
    end
    directory = "";
    for (int i = vectors.len() - 1; i >= 0; i--)
      if (vectors.getc(i) == "/") begin
        directory = vectors.substr(0, i);
        break;
      end
    in_traffic = $test$plusargs("in_traffic");
    restart_by_clock_stop = $test$plusargs("restart_by_clock_stop");
    restart_by_verdict_error = $test$plusargs("restart_by_verdict_error");
    first_cycle_late = $test$plusargs("first_cycle_late");
    void'($value$plusargs("credit_error_period=%d", host.credit_error_period));
    void'($value$plusargs("credit_errors=%d", host.credit_errors_wanted));
    ppm = 0.0;
    wander = 0.0;
    wander_period_us = 50.0;
    void'($value$plusargs("link_ppm=%f", ppm));
    void'($value$plusargs("link_wander_ppm=%f", wander));
    void'($value$plusargs("link_wander_period_us=%f", wander_period_us));
    host.sender.configure(ppm, wander, wander_period_us * 1000.0);
    stall_percent = 0;
    stall_max = 0;
    seed = 1;
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("seed=%d", seed));
    host.configure_stalls(stall_percent, stall_max, seed);
    if ($value$plusargs("host_train_words=%d", value)) host.train_words = value < 256 ? 256 : int'(value);

    read_frames({vectors, ".frames"}, ok);
    if (ok) read_verdicts({vectors, ".verdicts"}, ok);
    if (!ok) finish_run();
    phase_count = phase_action.size();
    $display("kk_tb: %0d frames in %0d phases from %s", frame_count, phase_count, vectors);

    // bring-up
    value = '0;
    for (int attempt = 0; attempt < 100 && value !== DEVICE_ID; attempt++) begin
      #5000;
      qspi.read_register(REGISTER_ID, value);
    end
    if (value !== DEVICE_ID) begin
      fail($sformatf("ID reads %h", value));
      finish_run();
    end
    if (register_checks) check_registers_at_start();
    load_image({vectors, ".image"});
    if ($test$plusargs("flash")) flash_exercise();
    if ($test$plusargs("flash_protect")) flash_protect_checks();
    if (deskew_failure_lanes >= 0) begin
      check_deskew_failure();
      finish_run();
    end
    if (host_failure_lanes >= 0) begin
      check_host_deskew_failure();
      finish_run();
    end
    wait_status(32'h3, 32'h3, "store_ready and link_up");
    wait_link_up();
    if (lane_skew_set) begin
      logic [31:0] status, skew;
      read_register(REGISTER_LINK_STATUS, status);
      read_register(REGISTER_LINK_SKEW, skew);
      check_lane_skew(status, skew, 8'd0);
    end
    if (tx_skew_set) check_host_deskew(8'd0);
    if (register_checks) check_registers_linked();
    read_mover_counters(counters_before, refresh_read_before);
    mover_checks_before_traffic();
    join_checks_before_traffic();
    last_progress = $realtime;
    if (register_checks) begin
      register_traffic_done = 0;
      fork
        check_registers_in_traffic();
      join_none
    end

    // phases
    sent = 0;
    for (int phase = 0; phase < phase_count; phase++) begin
      bit early;
      if (phase > 0 && !action_done[phase]) do_action(phase);
      for (int i = frames_in_phase(phase); i > 0; i--) send_frame(sent++);

      // with +in_traffic a reset or restart goes ahead once this phase is on the link
      early = in_traffic && phase + 1 < phase_count && phase_action[phase + 1] inside {"reset", "link_restart"};
      if (early) begin
        while (host.queued_ids.size() != 0 || host.current_position != 0) #100;
        do_action(phase + 1);
        action_done[phase + 1] = 1;
      end
      wait_resolved(sent, early && drops_allowed_after(phase));
      wait (refusals_done == refusals);
    end
    wait (register_traffic_done);

    // credits back at rest
    begin
      realtime start;
      start = $realtime;
      while (!host.credits_returned() && $realtime - start < 50000.0) #500;
      if (!host.credits_returned())
        fail($sformatf("credits not returned at rest: %0d blocks and %0d slots held of %0d and %0d",
                       host.blocks_granted - host.blocks_used, host.slots_granted - host.slots_used,
                       host.block_allowance, host.slot_allowance));
    end

    // restart and ECC counters, in every run; ECC errors come only from injections
    begin
      logic [31:0] restarts_counted, corrected_counted, uncorrectable_counted, inject_control;
      #2000;
      read_register(REGISTER_LINK_RESTARTS, restarts_counted);
      read_register(REGISTER_ECC_CORRECTED, corrected_counted);
      read_register(REGISTER_ECC_UNCORRECTABLE, uncorrectable_counted);
      read_register(REGISTER_INJECT_CONTROL, inject_control);
      if (restarts_counted != host.restarts || corrected_counted != injected_corrected ||
          uncorrectable_counted != injected_uncorrectable || inject_control[0] !== 1'b0)
        fail($sformatf("counters read %0d link restarts, %0d corrected and %0d uncorrectable lines, INJECT_CONTROL %h; the host restarted %0d times, %0d and %0d lines were injected",
                       restarts_counted, corrected_counted, uncorrectable_counted, inject_control, host.restarts,
                       injected_corrected, injected_uncorrectable));
      else passed++;
    end

    if (restart_sweep) check_restart_sweep();
    check_outcomes(sent);
`ifndef NETLIST
    check_window_paths(sent);
    check_event_takes(sent);
`endif
    check_mover_counters();
    check_link_errors();
    if (tx_skew_set) check_host_deskew(8'd0);
    if (tx_step_set && host.restarts == 0) fail("the transmit lanes were to move at a restart, and none came");

    // link counters, in runs where no frame was lost to a restart
    if (restarts_expected == 0) begin
      logic [31:0] frames_counted, bad_counted, verdicts_counted, lookups_counted;
      int bad_sent;
      #2000;
      read_register(REGISTER_FRAMES_RECEIVED, frames_counted);
      read_register(REGISTER_FRAMES_BAD_CRC, bad_counted);
      read_register(REGISTER_VERDICTS_SENT, verdicts_counted);
      read_register(REGISTER_LOOKUPS, lookups_counted);
      bad_sent = 0;
      for (int i = 0; i < sent; i++) bad_sent += frame_bad_crc[i];
      if (frames_counted != sent || bad_counted != bad_sent || verdicts_counted != sent || lookups_counted != sent)
        fail($sformatf("counters read %0d frames, %0d bad CRC, %0d verdicts, %0d lookups; sent %0d frames, %0d with a bad CRC",
                       frames_counted, bad_counted, verdicts_counted, lookups_counted, sent, bad_sent));
      else passed++;
    end
    if (register_checks) check_registers_at_end();
    finish_run();
  end

  // watchdogs
  initial begin
    real limit_us;
    limit_us = 20000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("simulated time limit of %0.0f us reached with %0d of %0d frames resolved", limit_us,
                   resolved.size(), frame_count));
    finish_run();
  end

  initial begin
    real stall_us;
    stall_us = 3000.0;
    void'($value$plusargs("progress_us=%f", stall_us));
    forever begin
      #100000;
      if (host.frames_sent > resolved.size() && $realtime - last_progress > stall_us * 1000.0) begin
        fail($sformatf("no verdict for %0.0f us with %0d frames outstanding", stall_us,
                       host.frames_sent - resolved.size()));
        finish_run();
      end
    end
  end

  // +progress prints the state of both link ends every 100 us
  initial if ($test$plusargs("progress"))
    forever begin
      #100000;
      $display("kk_tb: %0.3f ns: host up %0d ready %0d trained %0d sent %0d resolved %0d errors %0d",
               $realtime, host.link_up(), host.sending_ready, host.trained, host.frames_sent, resolved.size(),
               host.errors);
    end

  // fills asked of the mover, to show the miss rate of a rate run
  int fills = 0;

`ifndef NETLIST
  always @(posedge dut.core_clk)
    if (dut.mover_request_valid && dut.mover_request_ready && dut.mover_request.kind == MOVER_FILL) fills++;
`endif

  // The dispatch rule monitor is left out of the netlist build, because the
  // gate-level netlist has no dispatcher hierarchy to bind to.
`ifndef NETLIST
  logic [ENGINES-1:0] monitor_load_valid;

  for (genvar index = 0; index < ENGINES; index++) begin : monitor_loads
    assign monitor_load_valid[index] = dut.core.cache_request[index] && !dut.core.cache_write[index]
      && dut.core.cache_ack[index] && !dut.core.engines[index].engine.port_beat;
  end

  // The verdicts are taken inside the reorder buffer, because the tx reset
  // case forces a verdict onto its output.
  dispatch_rules_monitor rules (
    .clk(dut.core_clk),
    .reset(dut.core.unit_reset[0]),
    .dispatch_enable(dut.core.dispatcher.dispatch_enable),
    .descriptor_valid(dut.core.descriptor_valid),
    .descriptor_ready(dut.core.descriptor_ready),
    .descriptor(dut.core.descriptor),
    .job_valid(dut.core.job_valid),
    .job_ready(dut.core.job_ready),
    .job(dut.core.job),
    .load_valid(monitor_load_valid),
    .load_line(dut.core.cache_line),
    .store_done_valid(dut.core.store_done_valid),
    .store_done_engine(dut.core.store_done_engine),
    .store_done_line(dut.core.store_done_line),
    .mover_request_valid(dut.core.mover_request_valid),
    .mover_request_ready(dut.core.mover_request_ready),
    .mover_request(dut.core.mover_request),
    .mover_response_valid(dut.core.mover_response_valid),
    .mover_response_ready(dut.core.mover_response_ready),
    .mover_response(dut.core.mover_response),
    .verdict_valid(dut.core.reorder.out_valid && !dut.core.reorder.reset),
    .verdict_ready(dut.core.reorder.release_ready),
    .verdict(dut.core.reorder.out_verdict)
  );

  // +break_dispatch_rules=busy_flow moves a skipped job of a busy flow to the
  // next engine, and =skip_after_stop sets skip_load on a job that follows its
  // own flow on an engine after a dispatch stop. The dispatch register is forced
  // while the job is offered, and the run must then fail.
  initial begin
    string fault;
    bit planted;
    bit previous_valid [ENGINES];
    bit stopped [ENGINES];
    logic [CONTEXT_BITS-1:0] previous_context [ENGINES];

    planted = 0;
    previous_valid = '{default: 0};
    stopped = '{default: 0};
    if ($value$plusargs("break_dispatch_rules=%s", fault))
      while (!planted) begin
        int engine;
        @(negedge dut.core_clk);
        if (!dut.core.dispatcher.dispatch_enable) stopped = '{default: 1};
        if (!(|(dut.core.job_valid & dut.core.job_ready))) continue;

        engine = int'(dut.core.dispatcher.dispatch_engine);
        if (fault == "busy_flow" && dut.core.job.skip_load && rules.outstanding[engine].size() != 0) begin
          force dut.core.dispatcher.dispatch_engine = 3'(engine + 1);
          planted = 1;
        end else if (fault == "skip_after_stop" && !dut.core.job.skip_load && previous_valid[engine]
                     && previous_context[engine] == dut.core.job.context_number && stopped[engine]) begin
          force dut.core.dispatcher.dispatch_skip = 1'b1;
          planted = 1;
        end
        if (planted) begin
          $display("kk_tb: %0.3f ns: %s planted on the job of sequence number %0d", $realtime, fault,
                   dut.core.job.sequence_number);
          #1;
          while (!(|(dut.core.job_valid & dut.core.job_ready))) @(negedge dut.core_clk);
          @(negedge dut.core_clk);
          release dut.core.dispatcher.dispatch_engine;
          release dut.core.dispatcher.dispatch_skip;
        end
        previous_valid[engine] = 1;
        previous_context[engine] = dut.core.job.context_number;
        stopped[engine] = 0;
      end
  end
`endif

`ifndef NETLIST
  // The engines' event tables change only inside a commit hold, so a job or an
  // event take belongs to the image of the last hold that ended. A commit that
  // the testbench did not stage, such as those of the register checks, keeps
  // the previous image's events.
  int image_epoch = 0;
  int epoch_events [int][$];
  string epoch_image [int];

  always @(negedge dut.core.commit_hold) begin
    image_epoch++;
    if (commit_staged) begin
      epoch_events[image_epoch] = staged_events;
      epoch_image[image_epoch] = staged_name;
    end else if (image_epoch > 1) begin
      epoch_events[image_epoch] = epoch_events[image_epoch - 1];
      epoch_image[image_epoch] = epoch_image[image_epoch - 1];
    end
    commit_staged = 0;
  end

  // event takes of every engine, by epoch and table index
  int event_takes [int][int];

  for (genvar index = 0; index < ENGINES; index++) begin : takes
    always @(posedge dut.core_clk)
      if (dut.core.engines[index].engine.events.advance && dut.core.engines[index].engine.events.take)
        event_takes[image_epoch][int'(dut.core.engines[index].engine.events.next_event)]++;
  end

  // How each job reached its engine: 1 carried over from the flow's previous packet
  // (skip_load), 2 refilled from SDRAM since the flow's last job, 3 loaded from the cache.
  // A fill always completes before the job of the packet that missed is dispatched.
  byte job_path [int];
  int job_epoch [int];
  bit context_refilled [int];

  always @(posedge dut.core_clk) begin
    if (dut.mover_request_valid && dut.mover_request_ready && dut.mover_request.kind == MOVER_FILL)
      context_refilled[int'(dut.mover_request.context_number)] = 1;
    if (|(dut.core.job_valid & dut.core.job_ready)) begin
      int context_number;
      context_number = int'(dut.core.job.context_number);
      if (dut.core.job.skip_load) job_path[int'(dut.core.job.sequence_number)] = 1;
      else if (context_refilled.exists(context_number) && context_refilled[context_number])
        job_path[int'(dut.core.job.sequence_number)] = 2;
      else job_path[int'(dut.core.job.sequence_number)] = 3;
      context_refilled[context_number] = 0;
      job_epoch[int'(dut.core.job.sequence_number)] = image_epoch;
    end
  end

  // Frames that continue their flow are sorted by where their first byte lies: on an
  // event of the image, or between the first and the last event. +expect_window_paths
  // names the counts that must not be 0, for example event_carried,inside_refilled.
  task automatic check_window_paths(input int sent);
    int counts [string];
    int sequence_frame [int];
    string wanted, name;
    string paths [3] = '{"carried", "refilled", "cached"};
    int events_seen;

    foreach (paths[i]) begin
      counts[{"event_", paths[i]}] = 0;
      counts[{"inside_", paths[i]}] = 0;
    end
    for (int i = 0; i < sent; i++) begin
      int sequence_number;
      sequence_number = int'(expected[6 * i][15:0]);
      sequence_frame[sequence_number] = sequence_frame.exists(sequence_number) ? -1 : i;
    end

    events_seen = 0;
    foreach (job_path[sequence_number]) begin
      int i, first, low, high, epoch;
      bit on_event;
      logic [7:0] status;
      if (!sequence_frame.exists(sequence_number) || sequence_frame[sequence_number] < 0) continue;
      i = sequence_frame[sequence_number];
      status = expected[6 * i][23:16];
      epoch = job_epoch[sequence_number];
      if (status & 8'h0F || !epoch_events.exists(epoch) || epoch_events[epoch].size() == 0) continue;
      first = int'(expected[6 * i + 4]) - frame_length[i];
      on_event = 0;
      low = epoch_events[epoch][0];
      high = low;
      foreach (epoch_events[epoch][e]) begin
        int position;
        position = epoch_events[epoch][e];
        on_event |= position == first;
        if (position < low) low = position;
        if (position > high) high = position;
      end
      events_seen++;
      if (on_event) counts[{"event_", paths[job_path[sequence_number] - 1]}]++;
      if (first >= low && first < high) counts[{"inside_", paths[job_path[sequence_number] - 1]}]++;
    end
    if (events_seen != 0)
      $display("kk_tb: frames on a window event carried %0d, refilled %0d, cached %0d; between events carried %0d, refilled %0d, cached %0d",
               counts["event_carried"], counts["event_refilled"], counts["event_cached"], counts["inside_carried"],
               counts["inside_refilled"], counts["inside_cached"]);

    if (!$value$plusargs("expect_window_paths=%s", wanted)) return;
    name = "";
    for (int c = 0; c <= wanted.len(); c++)
      if (c == wanted.len() || wanted.getc(c) == ",") begin
        if (!counts.exists(name)) fail($sformatf("+expect_window_paths names no path %s", name));
        else if (counts[name] == 0) fail($sformatf("no frame took the window path %s", name));
        else passed++;
        name = "";
      end else name = $sformatf("%s%c", name, wanted.getc(c));
  endtask

  // With +expect_events every event of every windowed image must be taken, and
  // as often as the frames' flow positions in the expected verdicts give. A
  // frame of flow bytes f to f + L - 1 takes the events at f + 1 to f + L.
  task automatic check_event_takes(input int sent);
    int due [int][int];
    int owner [int];
    int windowed;
    if (!$test$plusargs("expect_events")) return;

    for (int i = 0; i < sent; i++) begin
      int sequence_number;
      sequence_number = int'(expected[6 * i][15:0]);
      owner[sequence_number] = owner.exists(sequence_number) ? -1 : i;
    end
    foreach (job_epoch[sequence_number]) begin
      int i, epoch;
      longint first, last;
      if (!owner.exists(sequence_number) || owner[sequence_number] < 0) begin
        fail($sformatf("job of sequence number %0d has no frame of its own", sequence_number));
        continue;
      end
      i = owner[sequence_number];
      epoch = job_epoch[sequence_number];
      if (!epoch_events.exists(epoch)) continue;
      last = longint'(expected[6 * i + 4]);
      first = last - longint'(frame_length[i]);
      foreach (epoch_events[epoch][e])
        if (epoch_events[epoch][e] > first && epoch_events[epoch][e] <= last) due[epoch][e]++;
    end

    windowed = 0;
    foreach (epoch_events[epoch]) begin
      string line;
      int missed, differed;
      if (epoch_events[epoch].size() == 0) continue;
      windowed++;
      line = "";
      missed = 0;
      differed = 0;
      foreach (epoch_events[epoch][e]) begin
        int taken, expected_takes;
        taken = event_takes.exists(epoch) && event_takes[epoch].exists(e) ? event_takes[epoch][e] : 0;
        expected_takes = due.exists(epoch) && due[epoch].exists(e) ? due[epoch][e] : 0;
        line = $sformatf("%s %0d:%0d", line, epoch_events[epoch][e], taken);
        if (taken == 0) begin
          fail($sformatf("event %0d at %0d of %s never taken", e, epoch_events[epoch][e], epoch_image[epoch]));
          missed++;
        end else if (taken != expected_takes) begin
          fail($sformatf("event %0d at %0d of %s taken %0d times, %0d from the verdicts", e, epoch_events[epoch][e],
                         epoch_image[epoch], taken, expected_takes));
          differed++;
        end
      end
      if (event_takes.exists(epoch))
        foreach (event_takes[epoch][e])
          if (e >= epoch_events[epoch].size()) begin
            fail($sformatf("event %0d of %s taken beyond the count", e, epoch_image[epoch]));
            missed++;
          end
      $display("kk_tb: events taken under %s, position:takes%s", epoch_image[epoch], line);
      if (missed == 0 && differed == 0) passed++;
    end
    if (windowed == 0) fail("+expect_events and no windowed image was committed");
  endtask

  bit rates_run;
  initial rates_run = $test$plusargs("rates");

  // dispatch held by each commit
  realtime hold_start = 0.0;
  int hold_frames = 0;

  always @(posedge dut.core.commit_hold) begin
    hold_start = $realtime;
    hold_frames = host.frames_sent;
  end

  always @(negedge dut.core.commit_hold)
    if (rates_run)
      $display("kk_tb: rates: commit held dispatch for %0.2f us at %0.1f us, after %0d frames and during %0d more",
               ($realtime - hold_start) / 1000.0, hold_start / 1000.0, hold_frames, host.frames_sent - hold_frames);

  // bound entries kept back because their engine holds another flow's job
  int held_cycles = 0, held_entries = 0;
  logic [WINDOW-1:0] held_before = '0;

  always @(posedge dut.core_clk) if (rates_run) begin
    logic [WINDOW-1:0] held;
    for (int i = 0; i < WINDOW; i++)
      held[i] = dut.core.dispatcher.valid[i] && dut.core.dispatcher.state[i] == dispatch_pkg::ENTRY_READY &&
                dut.core.dispatcher.resolved[i] && !dut.core.dispatcher.waiting[i] &&
                |dut.core.dispatcher.binding[i] && !(|(dut.core.dispatcher.binding[i] & dut.core.dispatcher.uniform));
    held_cycles += int'(|held);
    held_entries += $countones(held & ~held_before);
    held_before = held;
  end

  task automatic report_kept_back();
    $display("kk_tb: rates: %0d bound entries kept back by an engine holding another flow, for %0d core cycles",
             held_entries, held_cycles);
    if ($test$plusargs("expect_kept_back") && held_entries == 0)
      fail("no bound entry was kept back by an engine holding another flow");
  endtask
`endif

  // +rates reports the payload rate and the worst verdict latency at the pins
  task automatic report_rates();
    real window, rate;
    window = host.last_end - host.first_start;
    if (window <= 0.0 || host.frames_sent == 0) begin
      fail("no traffic to measure");
      return;
    end
    rate = 8.0 * real'(host.payload_sent) / window;
    $display("kk_tb: rates: %0d frames, %0d payload bytes in %0.1f us, %0d fills (one in %0.1f frames)",
             host.frames_sent, host.payload_sent, window / 1000.0, fills,
             fills == 0 ? 0.0 : real'(host.frames_sent) / real'(fills));
    $display("kk_tb: rates: payload rate %0.3f Gb/s against 4 Gb/s", rate);
    $display("kk_tb: rates: worst verdict latency %0.2f us (frame %0d) against 100 us", host.worst_latency / 1000.0,
             host.worst_latency_id);
    if (rate < 4.0) fail($sformatf("payload rate %0.3f Gb/s is below 4 Gb/s", rate));
    if (host.worst_latency > 100000.0)
      fail($sformatf("verdict latency %0.2f us is above 100 us", host.worst_latency / 1000.0));
  endtask

  task automatic finish_run();
    int sdram_errors;
    collect(0);
    if ($test$plusargs("rates")) report_rates();
`ifndef NETLIST
    if (rates_run) report_kept_back();
    begin
      bit no_dispatch;
      // a link that must fail training, at the card or at the host, carries no frame
      no_dispatch = $test$plusargs("expect_no_dispatch") || deskew_failure_lanes >= 0 || host_failure_lanes >= 0;
      rules.report(no_dispatch);
      if (!rules.passed(no_dispatch))
        fail($sformatf("dispatch rules: %0d violations, %0d dispatches with %0s expected", rules.violations(),
                       rules.dispatches(), no_dispatch ? "none" : "some"));
    end
`endif
    check_refresh_schedule();
    check_sweeps_ran();
    sdram_errors = sdram.final_check();
    if (sdram_errors != 0) fail($sformatf("%0d SDRAM timing violations", sdram_errors));
    if (host.errors != 0) fail($sformatf("%0d link protocol errors seen by the host", host.errors));
    if (host.restarts != restarts_expected)
      fail($sformatf("%0d link restarts seen by the host, %0d expected", host.restarts, restarts_expected));
    if (qspi.unknown_reads != 0) fail($sformatf("%0d register nibbles read as unknown", qspi.unknown_reads));
    if (traffic_commits_done != traffic_commits)
      fail($sformatf("%0d of %0d commits in traffic finished", traffic_commits_done, traffic_commits));
    $display("kk_tb: %0d verdicts matched, %0d differed, %0d frames failed by restarts (%0d not allowed), %0d host restarts",
             matched, mismatched, dropped, unexpected_drops, host.restarts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "kk_tb: run failed");
    $finish;
  endtask

endmodule
