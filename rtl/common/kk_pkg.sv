package kk_pkg;

  // automaton sizes
  localparam int POSITIONS = 64;
  localparam int STATES = 32;
  localparam int RULES = 16;
  localparam int RULE_STATE_BASE = 16;
  localparam int IMAGE_WORDS = 709;

  // window events, after the automaton words of the image
  localparam int EVENTS = 32;
  localparam int EVENT_COUNT_WORD = 644;
  localparam int EVENT_ENTRY_BASE = 645;
  localparam int EVENT_MASK_BASE = 677;
  localparam int EVENT_POSITION_BITS = 17;

  // flow contexts and cache
  localparam int CONTEXT_BITS = 18;
  localparam int LINES = 2048;
  localparam int LINE_BITS = 11;
  localparam int SETS = 512;
  localparam int WAYS = 4;

  // ingress, window, reorder
  localparam int BLOCKS = 768;
  localparam int BLOCK_BITS = 10;
  localparam int WINDOW = 32;
  localparam int ENGINES = 8;
  localparam int CORE_UNITS = ENGINES + 5;
  localparam int ROB_SLOTS = 1024;
  localparam int MAX_LENGTH = 2048;

  // link frame codes
  localparam logic [3:0] CODE_IDLE = 4'b1100;
  localparam logic [3:0] CODE_START = 4'b1110;
  localparam logic [3:0] CODE_DATA = 4'b1010;
  localparam logic [3:0] CODE_END = 4'b1000;
  localparam logic [31:0] IDLE_TRAIN = 32'hCCCC_CCCC;
  localparam logic [31:0] IDLE_SYNC = 32'hFFFF_FFFF;
  localparam logic [31:0] IDLE_READY = 32'h0000_0000;
  localparam logic [3:0] CODE_MARK = 4'b0000;
  localparam logic [31:0] MARK_WORD = 32'hAAAA_AAAA;
  localparam int MARK_PERIOD = 16;
  localparam logic [3:0] RECORD_VERDICT = 4'h1;
  localparam logic [3:0] RECORD_CREDIT = 4'h2;

  // verdict status bits
  localparam int STATUS_FRAME_ERROR = 0;
  localparam int STATUS_RESTARTED = 1;
  localparam int STATUS_FLOW_START = 2;
  localparam int STATUS_CONTEXT_ERROR = 3;
  localparam int STATUS_ECC_CORRECTED = 4;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic frame_error;
    logic flow_start;
    logic [CONTEXT_BITS-1:0] context_number;
    logic [11:0] length;
    logic [BLOCK_BITS-1:0] head_block;
  } descriptor_t;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic flow_start;
    logic skip_load;
    logic half;
    logic [CONTEXT_BITS-1:0] context_number;
    logic [LINE_BITS-1:0] line;
    logic [11:0] length;
  } engine_job_t;

  typedef struct packed {
    logic [2:0] engine;
    logic half;
    logic free_only;
    logic [BLOCK_BITS-1:0] head_block;
    logic [11:0] length;
  } copy_job_t;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [7:0] status;
    logic [CONTEXT_BITS-1:0] context_number;
    logic first_valid;
    logic [3:0] first_rule;
    logic [15:0] rule_bitmap;
    logic [15:0] first_offset;
    logic [15:0] match_count;
    logic [11:0] length;
    logic [31:0] flow_offset;
  } verdict_t;

  typedef enum logic [1:0] {
    MOVER_EVICT = 2'd1,
    MOVER_FILL = 2'd2
  } mover_kind_t;

  typedef struct packed {
    mover_kind_t kind;
    logic [LINE_BITS-1:0] line;
    logic [CONTEXT_BITS-1:0] context_number;
  } mover_request_t;

  typedef struct packed {
    mover_kind_t kind;
    logic [LINE_BITS-1:0] line;
  } mover_response_t;

  // context words within a 256-bit beat
  typedef struct packed {
    logic [63:0] word3;
    logic [8:0] reserved;
    logic [RULES-1:0] closed;
    logic [5:0] next_event;
    logic poisoned;
    logic [31:0] generation;
    logic [31:0] flow_offset;
    logic [31:0] state_vector;
    logic [63:0] position_vector;
  } context_beat0_t;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

  // running register form: start at all ones, invert at the end
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc32_byte(crc, data[31:24]);
    c = crc32_byte(c, data[23:16]);
    c = crc32_byte(c, data[15:8]);
    c = crc32_byte(c, data[7:0]);
    return c;
  endfunction

  // (72,64) SECDED: Hamming positions 1..71, check bits at powers of two, overall parity
  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    logic [71:0] code;
    logic [6:0] check;
    int d;
    code = '0;
    d = 0;
    for (int p = 1; p < 72; p++)
      if ((p & (p - 1)) != 0) begin
        code[p] = data[d];
        d++;
      end
    check = '0;
    for (int p = 1; p < 72; p++)
      for (int b = 0; b < 7; b++)
        if (p[b]) check[b] ^= code[p];
    return {^{check, data}, check, data};
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic corrected;
    logic uncorrectable;
  } secded_result_t;

  // The syndrome and the correction are separate functions so that a register
  // can sit between them. The syndrome returns {overall parity, syndrome}.
  function automatic logic [7:0] secded_syndrome(input logic [71:0] word);
    logic [71:1] code;
    logic [6:0] syndrome;
    int d;
    code = '0;
    d = 0;
    for (int p = 1; p < 72; p++)
      if ((p & (p - 1)) != 0) begin
        code[p] = word[d];
        d++;
      end
    for (int b = 0; b < 7; b++) code[1 << b] = word[64 + b];
    syndrome = '0;
    for (int p = 1; p < 72; p++)
      for (int b = 0; b < 7; b++)
        if (p[b]) syndrome[b] ^= code[p];
    return {^word, syndrome};
  endfunction

  function automatic secded_result_t secded_correct(input logic [63:0] data, input logic [7:0] check);
    secded_result_t result;
    logic parity;
    logic [6:0] syndrome;
    logic [63:0] flip;
    int d;
    parity = check[7];
    syndrome = check[6:0];
    flip = '0;
    d = 0;
    for (int p = 1; p < 72; p++)
      if ((p & (p - 1)) != 0) begin
        flip[d] = parity && syndrome == 7'(p);
        d++;
      end
    result.data = data ^ flip;
    result.corrected = parity && syndrome < 7'd72;
    result.uncorrectable = (syndrome != 0 && !parity) || (parity && syndrome >= 7'd72);
    return result;
  endfunction

  function automatic secded_result_t secded_decode(input logic [71:0] word);
    return secded_correct(word[63:0], secded_syndrome(word));
  endfunction

endpackage
