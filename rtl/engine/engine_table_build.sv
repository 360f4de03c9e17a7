module engine_table_build #(
  parameter int WORDS = 4,
  parameter int BLOCKS = 16,
  parameter int BASE = 0,
  localparam int ROW_BITS = 8 * WORDS,
  localparam int GROUPS = ROW_BITS / 4
) (
  input  logic clk,
  input  logic reset,

  input  logic word_write,
  input  logic [6:0] word_index,

  // the table's RAM is written in this cycle and cannot be read
  input  logic read_hold,

  output logic [6:0] read_index,
  input  logic [31:0] read_data,

  output logic [BLOCKS-1:0] write_enable,
  output logic [3:0] write_address,
  output logic [4*GROUPS-1:0] write_data,
  output logic done
);

  localparam int BLOCK_BITS = $clog2(BLOCKS + 1);
  localparam int WORD_BITS = $clog2(WORDS);

  // block bookkeeping
  logic [6:0] offset;
  logic restart, block_written;
  logic [BLOCK_BITS-1:0] limit, read_block, write_block;

  // the first word of the range starts a new build, and the last word of a
  // block lets the block be read back
  assign offset = word_index - 7'(BASE);
  assign restart = word_write && word_index == 7'(BASE);
  assign block_written = word_write && offset < 7'(WORDS * BLOCKS) && &offset[WORD_BITS-1:0];

  // read back, one word a cycle
  logic read_active, read_landing, read_last;
  logic [WORD_BITS-1:0] read_word;
  logic [32*WORDS-1:0] collect, hold;
  logic collect_full, take;

  // table writes, 16 addresses a block
  logic writing, write_last, write_pending;
  logic [3:0] write_count;

  assign read_index = 7'(BASE + WORDS * int'(read_block) + int'(read_word));
  assign write_last = write_count == 4'd15;
  assign take = collect_full && (!writing || write_last);

  always_ff @(posedge clk)
    if (reset || restart) begin
      limit <= reset ? BLOCK_BITS'(BLOCKS) : '0;
      read_block <= '0;
      read_active <= 1'b0;
      read_landing <= 1'b0;
      collect_full <= 1'b0;
      writing <= 1'b0;
    end else begin
      if (block_written) limit <= BLOCK_BITS'(offset[6:WORD_BITS]) + 1'b1;

      if (read_active) begin
        if (!read_hold) begin
          read_word <= read_word + 1'b1;
          if (read_word == WORD_BITS'(WORDS - 1)) begin
            read_active <= 1'b0;
            read_block <= read_block + 1'b1;
          end
        end
      end else if (!read_landing && !collect_full && read_block < limit) begin
        read_active <= 1'b1;
        read_word <= '0;
      end

      read_landing <= read_active && !read_hold;
      read_last <= read_active && !read_hold && read_word == WORD_BITS'(WORDS - 1);
      if (read_landing) collect <= {read_data, collect[32*WORDS-1:32]};
      if (read_landing && read_last) collect_full <= 1'b1;

      if (take) begin
        hold <= collect;
        collect_full <= 1'b0;
        writing <= 1'b1;
        write_count <= '0;
        write_block <= read_block - 1'b1;
      end else if (writing) begin
        write_count <= write_count + 1'b1;
        if (write_last) writing <= 1'b0;
      end
    end

  // bit j of a group's entry at address a is set when a shares a state with row j
  always_ff @(posedge clk) begin
    write_address <= write_count;
    for (int group = 0; group < GROUPS; group++)
      for (int j = 0; j < 4; j++)
        write_data[4*group + j] <= |(write_count & hold[j*ROW_BITS + 4*group +: 4]);
  end

  always_ff @(posedge clk)
    if (reset) write_enable <= '0;
    else
      for (int block = 0; block < BLOCKS; block++)
        write_enable[block] <= writing && int'(write_block) == block;

  assign write_pending = |write_enable;

  // registered, because done gates the start of every scan
  always_ff @(posedge clk)
    done <= !reset && !restart && read_block == BLOCK_BITS'(BLOCKS) && !read_active && !read_landing
      && !collect_full && !writing && !write_pending;

endmodule
