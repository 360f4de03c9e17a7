module flash_master #(
  // status polling gives up after 2^POLL_LIMIT_LOG2 reg cycles, 5.4 s at
  // 50 MHz, which is above the longest 64 KB erase of common 128 Mbit parts
  parameter int POLL_LIMIT_LOG2 = 28
) (
  input  logic clk,
  input  logic reset,

  input  logic register_select,
  input  logic [7:0] register_address,
  input  logic write_strobe,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  output logic flash_cs_n,
  output logic [3:0] flash_io_out,
  output logic [3:0] flash_io_oe,
  // single-bit SPI reads IO1 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] flash_io_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [7:0] OFFSET_ADDRESS = 8'h00;
  localparam logic [7:0] OFFSET_LENGTH = 8'h01;
  localparam logic [7:0] OFFSET_COMMAND = 8'h02;
  localparam logic [7:0] OFFSET_STATUS = 8'h03;

  // golden image and jump table in 64 KB blocks. an erase or program never
  // spans more than one block, so the block of the address decides
  localparam logic [7:0] GOLDEN_FIRST_BLOCK = 8'h20;
  localparam logic [7:0] GOLDEN_LAST_BLOCK = 8'h3F;
  localparam logic [7:0] JUMP_TABLE_BLOCK = 8'hFF;

  localparam int GAP_CYCLES = 9;

  typedef enum logic [2:0] {
    OPERATION_NONE = 3'd0,
    OPERATION_READ = 3'd1,
    OPERATION_PROGRAM = 3'd2,
    OPERATION_ERASE_SECTOR = 3'd3,
    OPERATION_ERASE_BLOCK = 3'd4,
    OPERATION_READ_STATUS = 3'd5,
    OPERATION_READ_ID = 3'd6
  } operation_t;

  typedef enum logic [1:0] {
    STAGE_START,
    STAGE_WRITE_ENABLE,
    STAGE_MAIN,
    STAGE_POLL
  } stage_t;

  typedef enum logic [1:0] {
    IDLE,
    SHIFT,
    GAP
  } state_t;

  state_t state;
  stage_t stage, stage_next;
  operation_t operation, requested;
  logic busy;

  // host registers
  logic [23:0] flash_address;
  logic [8:0] length;
  logic [7:0] status_byte;
  logic protect_error, command_error, timeout_error;

  logic address_write, length_write, command_write, status_write, buffer_host_write;
  logic buffer_hit;

  assign buffer_hit = register_address[7:6] == 2'b01;
  assign address_write = register_select && write_strobe && register_address == OFFSET_ADDRESS;
  assign length_write = register_select && write_strobe && register_address == OFFSET_LENGTH;
  assign command_write = register_select && write_strobe && register_address == OFFSET_COMMAND;
  assign status_write = register_select && write_strobe && register_address == OFFSET_STATUS;
  assign buffer_host_write = register_select && write_strobe && buffer_hit;

  assign busy = state != IDLE;

  // command checks
  logic length_valid, page_valid, block_protected, writes_flash, operation_valid;

  assign requested = operation_t'(write_data[2:0]);
  assign length_valid = length != 0 && length <= 9'd256;
  assign page_valid = 10'(flash_address[7:0]) + 10'(length) <= 10'd256;
  assign block_protected = (flash_address[23:16] >= GOLDEN_FIRST_BLOCK && flash_address[23:16] <= GOLDEN_LAST_BLOCK)
                           || flash_address[23:16] == JUMP_TABLE_BLOCK;
  assign writes_flash = requested == OPERATION_PROGRAM || requested == OPERATION_ERASE_SECTOR
                        || requested == OPERATION_ERASE_BLOCK;

  always_comb
    unique case (requested)
      OPERATION_READ: operation_valid = length_valid;
      OPERATION_PROGRAM: operation_valid = length_valid && page_valid;
      OPERATION_ERASE_SECTOR, OPERATION_ERASE_BLOCK, OPERATION_READ_STATUS, OPERATION_READ_ID:
        operation_valid = 1'b1;
      default: operation_valid = 1'b0;
    endcase

  // transaction of the next stage
  // after reset the operation is OPERATION_NONE in STAGE_MAIN, which makes the
  // master poll the status first, so that an erase cut short by a reg reset
  // finishes before the next command reaches the flash
  logic needs_write_enable, needs_poll;

  assign needs_write_enable = operation == OPERATION_PROGRAM || operation == OPERATION_ERASE_SECTOR
                              || operation == OPERATION_ERASE_BLOCK;
  assign needs_poll = needs_write_enable || operation == OPERATION_NONE;

  always_comb
    unique case (stage)
      STAGE_START:
        if (needs_write_enable) stage_next = STAGE_WRITE_ENABLE;
        else stage_next = STAGE_MAIN;
      STAGE_WRITE_ENABLE: stage_next = STAGE_MAIN;
      STAGE_MAIN: stage_next = STAGE_POLL;
      default: stage_next = STAGE_START;
    endcase

  function automatic logic [7:0] opcode(input stage_t for_stage, input operation_t for_operation);
    if (for_stage == STAGE_WRITE_ENABLE) return 8'h06;
    if (for_stage == STAGE_POLL) return 8'h05;
    unique case (for_operation)
      OPERATION_READ: return 8'h03;
      OPERATION_PROGRAM: return 8'h02;
      OPERATION_ERASE_SECTOR: return 8'h20;
      OPERATION_ERASE_BLOCK: return 8'hD8;
      OPERATION_READ_ID: return 8'h9F;
      default: return 8'h05;
    endcase
  endfunction

  // current transaction
  logic [9:0] header_bytes, transaction_bytes;
  logic reads_data, reads_buffer, writes_data;

  always_comb begin
    header_bytes = 10'd1;
    transaction_bytes = 10'd1;
    reads_data = 1'b0;
    writes_data = 1'b0;
    if (stage == STAGE_MAIN)
      unique case (operation)
        OPERATION_READ: begin
          header_bytes = 10'd4;
          transaction_bytes = 10'd4 + 10'(length);
          reads_data = 1'b1;
        end
        OPERATION_PROGRAM: begin
          header_bytes = 10'd4;
          transaction_bytes = 10'd4 + 10'(length);
          writes_data = 1'b1;
        end
        OPERATION_ERASE_SECTOR, OPERATION_ERASE_BLOCK: begin
          header_bytes = 10'd4;
          transaction_bytes = 10'd4;
        end
        OPERATION_READ_STATUS: begin
          transaction_bytes = 10'd2;
          reads_data = 1'b1;
        end
        OPERATION_READ_ID: begin
          transaction_bytes = 10'd4;
          reads_data = 1'b1;
        end
        default: ;
      endcase
  end

  assign reads_buffer = reads_data && operation != OPERATION_READ_STATUS;

  // page buffer
  logic [31:0] buffer [64];
  logic [31:0] buffer_read_data, program_word;
  logic buffer_write;
  logic [5:0] buffer_write_index, buffer_read_index;
  logic [31:0] buffer_write_data;

  // one read port, which the serial engine takes while busy
  always_ff @(posedge clk) begin
    if (buffer_write) buffer[buffer_write_index] <= buffer_write_data;
    buffer_read_data <= program_word;
  end

  assign program_word = buffer[buffer_read_index];

  // serial engine
  // one bit takes four reg cycles: SCK low in phases 0 and 1, high in 2 and 3.
  // MOSI changes with the falling edge and MISO is sampled at the end of
  // phase 2, 60 ns after the flash launched it on the falling edge.
  logic sck;
  logic [1:0] phase;
  logic [2:0] bit_index;
  logic [9:0] byte_index, next_index;
  logic [7:0] data_index, next_data_index;
  logic [7:0] shift_out, shift_in, received;
  logic [23:0] assembly;
  logic [3:0] gap;
  logic [POLL_LIMIT_LOG2:0] poll_cycles;
  logic byte_done, last_byte;

  assign next_index = byte_index + 10'd1;
  assign data_index = 8'(byte_index - header_bytes);
  assign next_data_index = 8'(next_index - header_bytes);
  assign buffer_read_index = busy ? next_data_index[7:2] : register_address[5:0];
  assign received = {shift_in[6:0], flash_io_in[1]};
  assign byte_done = state == SHIFT && phase == 2'd3 && bit_index == 3'd7;
  assign last_byte = stage == STAGE_POLL ? byte_index != 0 && (!shift_in[0] || poll_cycles[POLL_LIMIT_LOG2])
                                         : next_index == transaction_bytes;

  function automatic logic [7:0] byte_of(input logic [31:0] word, input logic [1:0] index);
    unique case (index)
      2'd0: return word[31:24];
      2'd1: return word[23:16];
      2'd2: return word[15:8];
      default: return word[7:0];
    endcase
  endfunction

  function automatic logic [7:0] next_byte();
    if (next_index <= 10'd3 && header_bytes == 10'd4) return byte_of({8'd0, flash_address}, next_index[1:0]);
    if (writes_data) return byte_of(program_word, next_data_index[1:0]);
    return 8'h00;
  endfunction

  always_comb begin
    buffer_write = 1'b0;
    buffer_write_index = register_address[5:0];
    buffer_write_data = write_data;
    if (busy) begin
      buffer_write_index = data_index[7:2];
      unique case (data_index[1:0])
        2'd0: buffer_write_data = {shift_in, 24'd0};
        2'd1: buffer_write_data = {assembly[7:0], shift_in, 16'd0};
        2'd2: buffer_write_data = {assembly[15:0], shift_in, 8'd0};
        default: buffer_write_data = {assembly, shift_in};
      endcase
      buffer_write = byte_done && reads_buffer && byte_index >= header_bytes
                     && (data_index[1:0] == 2'd3 || last_byte);
    end else begin
      buffer_write = buffer_host_write;
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      state <= GAP;
      stage <= STAGE_MAIN;
      operation <= OPERATION_NONE;
      gap <= '0;
      flash_cs_n <= 1'b1;
      sck <= 1'b0;
      shift_out <= '0;
      protect_error <= 1'b0;
      command_error <= 1'b0;
      timeout_error <= 1'b0;
      flash_address <= '0;
      length <= '0;
      status_byte <= '0;
    end else begin
      // host registers
      if (status_write) begin
        if (write_data[1]) protect_error <= 1'b0;
        if (write_data[2]) command_error <= 1'b0;
        if (write_data[3]) timeout_error <= 1'b0;
      end

      if (busy && (address_write || length_write || command_write || buffer_host_write))
        command_error <= 1'b1;
      if (!busy && address_write) flash_address <= write_data[23:0];
      if (!busy && length_write) length <= write_data[8:0];

      unique case (state)
        // each check sets its own error, so one command can set both
        IDLE:
          if (command_write) begin
            if (!operation_valid) command_error <= 1'b1;
            if (writes_flash && block_protected) protect_error <= 1'b1;

            if (operation_valid && !(writes_flash && block_protected)) begin
              operation <= requested;
              stage <= STAGE_START;
              gap <= 4'(GAP_CYCLES);
              state <= GAP;
            end
          end

        GAP:
          if (gap != 4'(GAP_CYCLES)) begin
            gap <= gap + 4'd1;
            flash_cs_n <= 1'b1;
          end else if (stage == STAGE_POLL || (stage == STAGE_MAIN && !needs_poll)) begin
            state <= IDLE;
          end else begin
            stage <= stage_next;
            flash_cs_n <= 1'b0;
            shift_out <= opcode(stage_next, operation);
            byte_index <= '0;
            bit_index <= '0;
            phase <= '0;
            poll_cycles <= '0;
            state <= SHIFT;
          end

        SHIFT: begin
          phase <= phase + 2'd1;
          if (stage == STAGE_POLL && !poll_cycles[POLL_LIMIT_LOG2]) poll_cycles <= poll_cycles + 1'd1;

          if (phase == 2'd1) sck <= 1'b1;
          if (phase == 2'd2) shift_in <= received;

          if (phase == 2'd3) begin
            sck <= 1'b0;
            bit_index <= bit_index + 3'd1;
            shift_out <= {shift_out[6:0], 1'b0};

            if (bit_index == 3'd7) begin
              if (reads_data && byte_index >= header_bytes) assembly <= {assembly[15:0], shift_in};
              if (stage == STAGE_POLL || operation == OPERATION_READ_STATUS) status_byte <= shift_in;

              if (last_byte) begin
                if (stage == STAGE_POLL && shift_in[0]) timeout_error <= 1'b1;
                if (stage == STAGE_MAIN && (operation == OPERATION_READ || operation == OPERATION_PROGRAM))
                  flash_address <= flash_address + 24'(length);
                gap <= '0;
                state <= GAP;
              end else begin
                byte_index <= next_index;
                shift_out <= next_byte();
              end
            end
          end
        end

        default: state <= IDLE;
      endcase
    end

  // pins
  // WP# and HOLD# are held high, and IO1 is the only input in single-bit mode
  assign flash_io_out = {2'b11, 1'b0, shift_out[7]};
  assign flash_io_oe = 4'b1101;

  USRMCLK clock_pin (.USRMCLKI(sck), .USRMCLKTS(1'b0));

  // read data
  always_comb
    if (buffer_hit)
      read_data = buffer_read_data;
    else
      unique case (register_address)
        OFFSET_ADDRESS: read_data = {8'd0, flash_address};
        OFFSET_LENGTH: read_data = {23'd0, length};
        OFFSET_STATUS: read_data = {16'd0, status_byte, 4'd0, timeout_error, command_error, protect_error, busy};
        default: read_data = '0;
      endcase

endmodule
