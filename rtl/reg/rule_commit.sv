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

  typedef enum logic [2:0] {
    IDLE,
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

  // commit sequence
  always_ff @(posedge clk)
    if (reset) begin
      state <= IDLE;
      active <= 1'b0;
      done <= 1'b0;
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
            state <= DRAIN;
            settle <= 4'(SETTLE_CYCLES);
            active <= 1'b1;
            commit_stop <= 1'b1;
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

  // rule generation
  // the counter has no reset and starts from its configuration value. two
  // advances in one cycle step it twice, and a step onto 0 takes one more.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] generation_value = GENERATION_INITIAL;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] increment;
  logic wrap;

  assign increment = {1'b0, state == ADVANCE} + {1'b0, generation_advance};
  assign wrap = &generation_value[31:1] && (generation_value[0] || increment[1]);

  always_ff @(posedge clk)
    if (increment != 0) generation_value <= generation_value + 32'(increment) + 32'(wrap);

  assign generation = generation_value;

endmodule
