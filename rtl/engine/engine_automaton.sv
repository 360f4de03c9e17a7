module engine_automaton
  import kk_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic config_write,
  input  logic [9:0] config_address,
  input  logic [31:0] config_data,
  output logic tables_ready,

  input  logic advance,
  input  logic byte_valid,
  input  logic [7:0] byte_value,

  input  logic step,
  input  logic load,
  input  logic [POSITIONS-1:0] start_position,
  input  logic [STATES-1:0] start_state,
  input  logic [RULE_STATE_BASE-1:0] gated_set,

  output logic [POSITIONS-1:0] position_vector,
  output logic [STATES-1:0] state_vector,
  output logic [STATES-1:0] initial_state
);

  localparam int ENABLE_BLOCKS = POSITIONS / 4;
  localparam int ENABLE_GROUPS = STATES / 4;
  localparam int TRIGGER_BLOCKS = STATES / 4;
  localparam int TRIGGER_GROUPS = POSITIONS / 4;

  // rule image words held in flip-flops
  logic [POSITIONS-1:0] first;
  logic [STATES-1:0] sticky;
  logic [STATES-1:0] init;

  always_ff @(posedge clk)
    if (config_write)
      case (config_address)
        10'd640: first[31:0] <= config_data;
        10'd641: first[63:32] <= config_data;
        10'd642: sticky <= config_data;
        10'd643: init <= config_data;
        default: ;
      endcase

  assign initial_state = init;

  // byte classes, with the pred and trig words kept in the upper halves
  logic table_word;
  logic low_write, high_write;
  logic [8:0] write_row, low_row, high_row;
  logic [31:0] low_word, high_word;
  logic [6:0] enable_index, trigger_index;
  logic enable_done, trigger_done;

  assign table_word = config_write && config_address[9:7] == 3'b100;
  assign write_row = config_address[9] ? {1'b1, config_address[7:0]} : {1'b0, config_address[8:1]};
  assign low_write = config_write && !config_address[9] && !config_address[0]
    || table_word && !config_address[6];
  assign high_write = config_write && !config_address[9] && config_address[0]
    || table_word && config_address[6];

  // the builders own the read ports until the tables are complete, and no
  // job is started before that
  assign low_row = enable_done ? {1'b0, byte_value} : {2'b10, enable_index};
  assign high_row = trigger_done ? {1'b0, byte_value} : {2'b10, trigger_index};

  // the class words are a pipeline stage between the byte and the hit, so
  // they hold while the pipeline stalls. a builder reads in every cycle that
  // its table is not written
  engine_class_ram class_low (
    .clk,
    .write_enable (low_write),
    .write_row,
    .write_data (config_data),
    .read_enable (advance || !enable_done),
    .read_row (low_row),
    .read_data (low_word)
  );

  engine_class_ram class_high (
    .clk,
    .write_enable (high_write),
    .write_row,
    .write_data (config_data),
    .read_enable (advance || !trigger_done),
    .read_row (high_row),
    .read_data (high_word)
  );

  logic hit_valid;
  logic [POSITIONS-1:0] hit;

  always_ff @(posedge clk)
    if (advance) hit_valid <= byte_valid;

  always_ff @(posedge clk)
    if (advance) hit <= hit_valid ? {high_word, low_word} : '0;

  // table builders
  logic [ENABLE_BLOCKS-1:0] enable_write;
  logic [3:0] enable_write_address;
  logic [4*ENABLE_GROUPS-1:0] enable_write_data;
  logic [TRIGGER_BLOCKS-1:0] trigger_write;
  logic [3:0] trigger_write_address;
  logic [4*TRIGGER_GROUPS-1:0] trigger_write_data;

  engine_table_build #(.WORDS(4), .BLOCKS(ENABLE_BLOCKS), .BASE(0)) enable_build (
    .clk,
    .reset,
    .word_write (table_word),
    .word_index (config_address[6:0]),
    .read_hold (low_write),
    .read_index (enable_index),
    .read_data (low_word),
    .write_enable (enable_write),
    .write_address (enable_write_address),
    .write_data (enable_write_data),
    .done (enable_done)
  );

  engine_table_build #(.WORDS(8), .BLOCKS(TRIGGER_BLOCKS), .BASE(64)) trigger_build (
    .clk,
    .reset,
    .word_write (table_word),
    .word_index (config_address[6:0]),
    .read_hold (high_write),
    .read_index (trigger_index),
    .read_data (high_word),
    .write_enable (trigger_write),
    .write_address (trigger_write_address),
    .write_data (trigger_write_data),
    .done (trigger_done)
  );

  assign tables_ready = enable_done && trigger_done;

  // enable tables, addressed by four state bits, four positions each
  logic [3:0] enable_part [ENABLE_BLOCKS][ENABLE_GROUPS];
  logic [POSITIONS-1:0] enable;

  for (genvar block = 0; block < ENABLE_BLOCKS; block++) begin : enable_blocks
    for (genvar group = 0; group < ENABLE_GROUPS; group++) begin : groups
      engine_table table_ram (
        .clk,
        .write_enable (enable_write[block]),
        .write_address (enable_write_address),
        .write_data (enable_write_data[4*group +: 4]),
        .read_address (state_vector[4*group +: 4]),
        .read_data (enable_part[block][group])
      );
    end
  end

  // the kept partial ORs, and the kept hit terms below, pin the loop to two
  // LUT levels after each table read. left to itself, ABC mixed the hit terms
  // into the enable tree and mapped most positions one or two levels deeper.
  (* keep *) logic [POSITIONS-1:0] enable_low, enable_high;

  always_comb
    for (int c = 0; c < POSITIONS; c++) begin
      logic [ENABLE_GROUPS-1:0] terms;
      for (int group = 0; group < ENABLE_GROUPS; group++)
        terms[group] = enable_part[c/4][group][c%4];
      enable_low[c] = |terms[ENABLE_GROUPS/2-1:0];
      enable_high[c] = |terms[ENABLE_GROUPS-1:ENABLE_GROUPS/2];
    end

  assign enable = enable_low | enable_high;

  // trigger tables, addressed by four position bits, four states each
  logic [POSITIONS-1:0] stepped;
  logic [3:0] trigger_part [TRIGGER_BLOCKS][TRIGGER_GROUPS];
  logic [STATES-1:0] triggered;

  for (genvar block = 0; block < TRIGGER_BLOCKS; block++) begin : trigger_blocks
    for (genvar group = 0; group < TRIGGER_GROUPS; group++) begin : groups
      engine_table table_ram (
        .clk,
        .write_enable (trigger_write[block]),
        .write_address (trigger_write_address),
        .write_data (trigger_write_data[4*group +: 4]),
        .read_address (stepped[4*group +: 4]),
        .read_data (trigger_part[block][group])
      );
    end
  end

  (* keep *) logic [3:0] trigger_quarter [STATES];

  always_comb
    for (int s = 0; s < STATES; s++) begin
      logic [TRIGGER_GROUPS-1:0] terms;
      for (int group = 0; group < TRIGGER_GROUPS; group++)
        terms[group] = trigger_part[s/4][group][s%4];
      for (int quarter = 0; quarter < 4; quarter++)
        trigger_quarter[s][quarter] = |terms[quarter*TRIGGER_GROUPS/4 +: TRIGGER_GROUPS/4];
      triggered[s] = |trigger_quarter[s];
    end

  // step
  (* keep *) logic [POSITIONS-1:0] hit_first, chained;
  logic [STATES-1:0] early;

  // hit is zero on a start token, so stepped and triggered are zero while a
  // start state is loaded
  assign hit_first = hit & first;
  assign chained = hit & ~first & {position_vector[POSITIONS-2:0], 1'b0};
  assign stepped = (hit_first & enable) | chained;
  assign early = load ? start_state : sticky & state_vector | STATES'(gated_set);

  always_ff @(posedge clk)
    if (load || step) position_vector <= stepped | (load ? start_position : '0);

  // the early term enters through the synchronous set of each state
  // flip-flop, which keeps the trigger OR at two levels. the set also acts on
  // idle cycles, where it only holds a sticky state that is already set. a
  // gated start state needs no step term, because it is set only with a byte
  // at this stage and the pipeline never stalls with a byte here.
  always_ff @(posedge clk)
    for (int s = 0; s < STATES; s++)
      if (early[s]) state_vector[s] <= 1'b1;
      else if (load || step) state_vector[s] <= triggered[s];

`ifndef SYNTHESIS
  // a written port reads nothing, so a builder's read must not land from one
  logic low_written, high_written;

  always_ff @(posedge clk) begin
    low_written <= low_write;
    high_written <= high_write;
  end

  always_ff @(posedge clk)
    if (!reset) begin
      assert (!(enable_build.read_landing && low_written))
      else $error("%m: enable builder read the low class RAM in a cycle it was written");
      assert (!(trigger_build.read_landing && high_written))
      else $error("%m: trigger builder read the high class RAM in a cycle it was written");
    end
`endif

endmodule
