module rule_commit
  import kk_pkg::*;
#(
  parameter logic [31:0] GENERATION_INITIAL = 32'd1
) (
  input  logic clk,
  input  logic reset,

  input  logic request,
  output logic active,
  output logic done,
  output logic [11:0] status,

  output logic commit_stop,
  input  logic engines_idle,

  output logic [9:0] staging_address,
  input  logic [31:0] staging_data,

  output logic config_write,
  output logic [9:0] config_address,
  output logic [31:0] config_data,

  input  logic generation_advance,
  output logic [31:0] generation
);

  // a job already on its way to an engine when commit_stop rises must pull
  // engines_idle low within this wait, or the broadcast starts under it
  localparam int SETTLE_CYCLES = 8;
  // words 512 to 708 are sent first, then words 0 to 511
  localparam int TABLE_FIRST = 512;

  // the event section is read from the count word to the last entry, and
  // the outcome is known two cycles after the last word arrives
  localparam int CHECK_WORDS = EVENT_MASK_BASE - EVENT_COUNT_WORD;
  localparam int CHECK_CYCLES = CHECK_WORDS + 3;
  localparam logic [EVENT_POSITION_BITS-1:0] POSITION_LIMIT = 17'd131_070;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DRAIN,
    BROADCAST,
    FLUSH,
    ADVANCE,
    DONE
  } state_t;

  state_t state;
  logic [3:0] settle;
  logic read_valid;
  logic [9:0] read_address;

  // event check
  logic [5:0] check_step;
  logic [5:0] event_count;
  logic entry_valid, entry_first;
  logic [EVENT_POSITION_BITS-1:0] entry_position, previous_position;
  logic count_above_32, position_out_of_range, positions_not_ascending;
  logic refuse;

  assign refuse = count_above_32 || position_out_of_range || positions_not_ascending;

  // outcome events, taken in reset as well
  logic refused, committed;

  assign refused = state == CHECK && check_step == 6'(CHECK_CYCLES - 1) && refuse;
  assign committed = state == ADVANCE;

  // served request
  // Set by the outcome and cleared once the request falls, with no reset. A
  // core reset that lands after the outcome but before the reg side has taken
  // done keeps done high through the reset, because the request is still held
  // and would otherwise run the commit, and advance the generation, again.
  /* verilator lint_off PROCASSINIT */
  logic served = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic keep_done;

  always_ff @(posedge clk)
    if (!request) served <= 1'b0;
    else if (refused || committed) served <= 1'b1;

  assign keep_done = served && request;

  always_ff @(posedge clk) begin
    entry_valid <= 1'b0;

    if (state == IDLE) begin
      count_above_32 <= 1'b0;
      position_out_of_range <= 1'b0;
      positions_not_ascending <= 1'b0;
    end else if (state == CHECK) begin
      if (check_step == 6'd1) begin
        event_count <= staging_data[5:0];
        count_above_32 <= staging_data[5:0] > 6'(EVENTS);
      end

      // entries below the count, one a cycle
      if (check_step >= 6'd2 && check_step < 6'(CHECK_WORDS + 1)) begin
        entry_valid <= check_step - 6'd2 < event_count;
        entry_first <= check_step == 6'd2;
        entry_position <= staging_data[EVENT_POSITION_BITS-1:0];
      end

      if (entry_valid) begin
        if (entry_position == '0 || entry_position > POSITION_LIMIT) position_out_of_range <= 1'b1;
        if (!entry_first && entry_position <= previous_position) positions_not_ascending <= 1'b1;
        previous_position <= entry_position;
      end
    end
  end

  // commit sequence
  always_ff @(posedge clk)
    if (reset) begin
      if (keep_done) state <= DONE;
      else state <= IDLE;
      active <= keep_done;
      done <= keep_done;
      commit_stop <= 1'b0;
      read_valid <= 1'b0;
      config_write <= 1'b0;
    end else begin
      read_valid <= state == BROADCAST;
      read_address <= staging_address;
      config_write <= read_valid;
      config_address <= read_address;
      config_data <= staging_data;

      unique case (state)
        IDLE:
          if (request) begin
            state <= CHECK;
            check_step <= '0;
            staging_address <= 10'(EVENT_COUNT_WORD);
            active <= 1'b1;
          end

        // dispatch runs on while the event section is checked, and a refused
        // image never stops it
        CHECK:
          if (check_step != 6'(CHECK_CYCLES - 1)) begin
            check_step <= check_step + 6'd1;
            staging_address <= staging_address + 10'd1;
          end else if (refuse) begin
            done <= 1'b1;
            state <= DONE;
          end else begin
            settle <= 4'(SETTLE_CYCLES);
            commit_stop <= 1'b1;
            state <= DRAIN;
          end

        DRAIN:
          if (settle != 0) begin
            settle <= settle - 4'd1;
          end else if (engines_idle) begin
            staging_address <= 10'(TABLE_FIRST);
            state <= BROADCAST;
          end

        // the words an engine builds its tables from go first, so the
        // builds finish while the byte classes are sent
        BROADCAST:
          if (staging_address == 10'(IMAGE_WORDS - 1)) begin
            staging_address <= '0;
          end else if (staging_address == 10'(TABLE_FIRST - 1)) begin
            state <= FLUSH;
          end else begin
            staging_address <= staging_address + 10'd1;
          end

        FLUSH:
          if (!read_valid && !config_write) state <= ADVANCE;

        ADVANCE: begin
          commit_stop <= 1'b0;
          done <= 1'b1;
          state <= DONE;
        end

        DONE:
          if (!request) begin
            active <= 1'b0;
            done <= 1'b0;
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // outcome
  // kept across every reset after configuration. it changes only before done
  // rises, so the reg side can sample it once done has crossed.
  /* verilator lint_off PROCASSINIT */
  logic [11:0] status_value = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (refused)
      status_value <= {positions_not_ascending, position_out_of_range, count_above_32, 1'b1, 2'b00, status_value[5:0]};
    else if (committed)
      status_value <= {6'd0, event_count};

  assign status = status_value;

  // rule generation
  // the counter has no reset and starts from its configuration value. two
  // advances in one cycle step it twice, and a step onto 0 takes one more.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] generation_value = GENERATION_INITIAL;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] increment;
  logic wrap;

  assign increment = {1'b0, committed} + {1'b0, generation_advance};
  assign wrap = &generation_value[31:1] && (generation_value[0] || increment[1]);

  always_ff @(posedge clk)
    if (increment != 0) generation_value <= generation_value + 32'(increment) + 32'(wrap);

  assign generation = generation_value;

endmodule
