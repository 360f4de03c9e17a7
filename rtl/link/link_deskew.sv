module link_deskew
  import kk_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [31:0] raw_word,
  input  logic [3:0] raw_code,
  input  logic [8:0] align,
  input  logic measure,

  output logic [31:0] word,
  output logic [3:0] code,

  output logic changed,
  output logic measured,
  output logic failed,
  output logic [7:0] outside,
  output logic [31:0] skew
);

  // two words of history behind the gearing
  logic [31:0] last_word, older_word;
  logic [3:0] last_code, older_code;

  always_ff @(posedge clk) begin
    last_word <= raw_word;
    older_word <= last_word;
    last_code <= raw_code;
    older_code <= last_code;
  end

  // The frame lane is always read one word back, so a data lane can be taken
  // from the word before it, with it, or after it.
  logic [1:0] delay [8];

  always_ff @(posedge clk) begin
    code <= last_code;
    for (int lane = 0; lane < 8; lane++)
      case (delay[lane])
        2'd0: word[4*lane +: 4] <= raw_word[4*lane +: 4];
        2'd2: word[4*lane +: 4] <= older_word[4*lane +: 4];
        default: word[4*lane +: 4] <= last_word[4*lane +: 4];
      endcase
  end

  // Slips since the gearing reset, modulo 4 like the rotation in the IDDRX2F.
  // Each slip delays a lane by one bit, which the window test takes back out.
  logic [1:0] slip [9];

  always_ff @(posedge clk)
    if (reset) begin
      for (int lane = 0; lane < 9; lane++) slip[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 9; lane++) if (align[lane]) slip[lane] <= slip[lane] + 2'd1;
    end

  // marker positions, with the frame marker one word back
  logic frame_marker;
  logic [7:0] late, on_time, early;

  always_ff @(posedge clk) begin
    frame_marker <= measure && last_code == CODE_MARK && raw_code == CODE_IDLE && older_code == CODE_IDLE;
    for (int lane = 0; lane < 8; lane++) begin
      late[lane] <= raw_word[4*lane +: 4] == MARK_WORD[4*lane +: 4];
      on_time[lane] <= last_word[4*lane +: 4] == MARK_WORD[4*lane +: 4];
      early[lane] <= older_word[4*lane +: 4] == MARK_WORD[4*lane +: 4];
    end
  end

  // window test and delay setting
  logic [7:0] found, in_window;
  logic [1:0] delay_next [8];
  logic [3:0] skew_next [8];
  logic delay_differs;

  always_comb begin
    delay_differs = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      found[lane] = 32'(late[lane]) + 32'(on_time[lane]) + 32'(early[lane]) == 1;
      in_window[lane] = found[lane] &&
                     (on_time[lane] || (late[lane] && slip[lane] >= slip[8]) || (early[lane] && slip[lane] <= slip[8]));
      delay_next[lane] = late[lane] ? 2'd0 : on_time[lane] ? 2'd1 : 2'd2;
      skew_next[lane] = !found[lane] ? 4'b1000 :
                        (late[lane] ? 4'd4 : on_time[lane] ? 4'd0 : 4'b1100) + {2'd0, slip[8]} - {2'd0, slip[lane]};
      if (in_window[lane] && delay_next[lane] != delay[lane]) delay_differs = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      for (int lane = 0; lane < 8; lane++) delay[lane] <= 2'd1;
      changed <= 1'b0;
      measured <= 1'b0;
      failed <= 1'b0;
      outside <= '0;
      skew <= '0;
    end else begin
      changed <= frame_marker && (delay_differs || in_window != 8'hFF);
      if (frame_marker) begin
        measured <= 1'b1;
        failed <= in_window != 8'hFF;
        outside <= ~in_window;
        for (int lane = 0; lane < 8; lane++) begin
          if (in_window[lane]) delay[lane] <= delay_next[lane];
          skew[4*lane +: 4] <= skew_next[lane];
        end
      end
    end

endmodule
