module engine_events
  import kk_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic config_write,
  input  logic [9:0] config_address,
  // the table words use their low 22 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] config_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic advance,

  // token one stage ahead of the loop
  input  logic ahead_byte,
  input  logic ahead_load,
  input  logic [5:0] ahead_next_event,
  input  logic [31:0] ahead_flow_offset,
  output logic [31:0] flow_offset,

  // loop stage
  input  logic loop_load,
  input  logic [RULES-1:0] loop_closed,
  output logic [RULE_STATE_BASE-1:0] gated_set,

  // tally stage
  output logic [RULES-1:0] closed,
  output logic [5:0] tally_next_event
);

  localparam int ENTRY_BITS = EVENT_POSITION_BITS + 5;
  localparam int ENTRY_CELLS = (ENTRY_BITS + 3) / 4;
  localparam int MASK_CELLS = RULES / 4;
  localparam int ENTRY_ROW = EVENT_ENTRY_BASE / 32;
  localparam int ENTRY_SHIFT = EVENT_ENTRY_BASE % 32;

  // small compare and count in LUTs, because yosys maps every adder and
  // compare to a carry chain
  function automatic logic below(input logic [5:0] a, input logic [5:0] b);
    below = 1'b0;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      below = a[bit_index] == b[bit_index] ? below : b[bit_index];
  endfunction

  function automatic logic [5:0] increment(input logic [5:0] a);
    for (int bit_index = 0; bit_index < 6; bit_index++)
      increment[bit_index] = a[bit_index] ^ &(a | ~6'((1 << bit_index) - 1));
  endfunction

  // rule image words
  // the entry and mask words of event e lie 32 words apart, at the same offset
  // from a multiple of 32. a mask is stored under index e + 1, the index that
  // follows the take of its event, and a position is stored less one, as the
  // offset of the byte that takes it.
  logic [5:0] event_count;
  logic [4*ENTRY_CELLS-1:0] entry_data;
  logic [4:0] entry_index, mask_index;
  logic entry_wrap, entry_write, mask_write;

  always_comb begin
    entry_index = '0;
    mask_index = '0;
    entry_wrap = 1'b0;
    for (int low = 0; low < 32; low++)
      if (config_address[4:0] == 5'(low)) begin
        entry_index = 5'(low - ENTRY_SHIFT);
        mask_index = 5'(low - ENTRY_SHIFT + 1);
        entry_wrap = low < ENTRY_SHIFT;
      end
  end

  assign entry_write = config_write && config_address[9:5] == (entry_wrap ? 5'(ENTRY_ROW + 1) : 5'(ENTRY_ROW));
  assign mask_write = config_write && config_address[9:5] == (entry_wrap ? 5'(ENTRY_ROW + 2) : 5'(ENTRY_ROW + 1));

  assign entry_data = {config_data[4*ENTRY_CELLS-1:EVENT_POSITION_BITS],
    config_data[EVENT_POSITION_BITS-1:0] - 1'b1};

  always_ff @(posedge clk)
    if (config_write && config_address == 10'(EVENT_COUNT_WORD)) event_count <= config_data[5:0];

  // event table, two banks of 16 entries
  logic [5:0] entry_read;
  logic [4*ENTRY_CELLS-1:0] entry_bank [2];
  logic [RULES-1:0] mask_bank [2];
  // the top bits of the last cell are always zero in a compiled image
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*ENTRY_CELLS-1:0] entry_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RULES-1:0] mask_word;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    for (genvar part = 0; part < ENTRY_CELLS; part++) begin : entry_cells
      engine_table table_ram (
        .clk,
        .write_enable (entry_write && entry_index[4] == 1'(bank)),
        .write_address (entry_index[3:0]),
        .write_data (entry_data[4*part +: 4]),
        .read_address (entry_read[3:0]),
        .read_data (entry_bank[bank][4*part +: 4])
      );
    end

    for (genvar part = 0; part < MASK_CELLS; part++) begin : mask_cells
      engine_table table_ram (
        .clk,
        .write_enable (mask_write && mask_index[4] == 1'(bank)),
        .write_address (mask_index[3:0]),
        .write_data (config_data[4*part +: 4]),
        .read_address (tally_next_event[3:0]),
        .read_data (mask_bank[bank][4*part +: 4])
      );
    end
  end

  assign entry_word = entry_bank[entry_read[4]];
  assign mask_word = mask_bank[tally_next_event[4]];

  // next event, one stage ahead of the loop
  logic [EVENT_POSITION_BITS-1:0] event_position;
  logic [3:0] event_state;
  logic event_sets, event_valid;
  logic [5:0] next_event, next_event_plus;
  logic take;

  // flow_offset is that of the next byte to reach this stage. all 32 bits
  // are counted, because an event below 2^17 is due again once it wraps.
  // the partial compares are kept, so that the take is a tree of two levels
  localparam int OFFSET_HIGH_BITS = 32 - EVENT_POSITION_BITS;
  localparam int POSITION_PAIRS = (EVENT_POSITION_BITS + 1) / 2;
  localparam int HIGH_PARTS = (OFFSET_HIGH_BITS + 3) / 4;

  logic [2*POSITION_PAIRS-1:0] position_difference;
  logic [4*HIGH_PARTS-1:0] offset_high;
  (* keep *) logic [POSITION_PAIRS-1:0] position_equal;
  (* keep *) logic [HIGH_PARTS-1:0] high_zero;

  assign position_difference = (2*POSITION_PAIRS)'(event_position ^ flow_offset[EVENT_POSITION_BITS-1:0]);
  assign offset_high = (4*HIGH_PARTS)'(flow_offset[31:EVENT_POSITION_BITS]);

  always_comb begin
    for (int pair = 0; pair < POSITION_PAIRS; pair++)
      position_equal[pair] = position_difference[2*pair +: 2] == '0;
    for (int part = 0; part < HIGH_PARTS; part++)
      high_zero[part] = offset_high[4*part +: 4] == '0;
  end

  assign take = ahead_byte && event_valid && &high_zero && &position_equal;

  // a take reloads the entry from the index kept one ahead, so the RAM read
  // starts and ends at a register and the next byte can take the next event
  assign entry_read = ahead_load ? ahead_next_event : next_event_plus;

  // both outcomes of the valid check come from registers, so that the load
  // select is the only level between the read index and event_valid
  (* keep *) logic load_valid, plus_valid;

  assign load_valid = !ahead_next_event[5] && below(ahead_next_event, event_count);
  assign plus_valid = !next_event_plus[5] && below(next_event_plus, event_count);

  always_ff @(posedge clk)
    if (advance && (ahead_load || take)) begin
      event_position <= entry_word[EVENT_POSITION_BITS-1:0];
      event_state <= entry_word[EVENT_POSITION_BITS +: 4];
      event_sets <= entry_word[EVENT_POSITION_BITS + 4];
      event_valid <= ahead_load ? load_valid : plus_valid;
      next_event <= entry_read;
      next_event_plus <= increment(entry_read);
    end

  always_ff @(posedge clk)
    if (advance && (ahead_load || ahead_byte)) flow_offset <= ahead_load ? ahead_flow_offset : flow_offset + 1'b1;

  // take, carried to the loop and the tally
  // next_event already holds the index after the take of the token at the
  // loop stage
  logic take_loop, take_tally, load_tally;
  logic [RULES-1:0] closed_loaded;

  always_ff @(posedge clk)
    if (reset) gated_set <= '0;
    else if (advance) gated_set <= take && event_sets ? RULE_STATE_BASE'(1) << event_state : '0;

  always_ff @(posedge clk)
    if (advance) begin
      take_loop <= take;
      take_tally <= take_loop;
      tally_next_event <= next_event;
      load_tally <= loop_load;
      if (loop_load) closed_loaded <= loop_closed;
    end

  // closed rules
  // a loaded mask takes effect with the start token at the tally, so the
  // register still holds the previous packet's final mask for a cycle after
  // its release
  always_ff @(posedge clk)
    if (advance) closed <= load_tally ? closed_loaded : closed | (take_tally ? mask_word : '0);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (advance && take)
      assert (next_event < 6'(EVENTS))
      else $error("event %0d taken beyond the table", next_event);
`endif

endmodule
