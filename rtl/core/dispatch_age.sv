module dispatch_age
  import kk_pkg::*;
(
  input  logic clk,
  input  logic [WINDOW-1:0] valid,
  input  logic [WINDOW-1:0] insert,
  input  logic [WINDOW-1:0] remove,
  input  logic [WINDOW-1:0] eligible,
  output logic [WINDOW-1:0] oldest
);

  // older[i][j]: j was in the window when i entered and has not left since. Each bit
  // has its row as enable and its column as synchronous reset, so it needs no logic.
  logic [WINDOW-1:0][WINDOW-1:0] older;

  // A row is written in the cycle after its entry is inserted, which is early enough
  // because an entry needs several cycles to become eligible. No other entry enters in
  // that cycle. Rows are changed through a copy, because Icarus takes a variable index
  // in the first dimension only.
  logic [WINDOW-1:0] inserted;

  always_ff @(posedge clk) begin
    inserted <= insert;
    for (int i = 0; i < WINDOW; i++) begin
      logic [WINDOW-1:0] row;
      row = older[i];
      for (int j = 0; j < WINDOW; j++)
        if (remove[j]) row[j] = 1'b0;
        else if (inserted[i]) row[j] = i != j && valid[j];
      older[i] <= row;
    end
  end

  always_comb
    for (int i = 0; i < WINDOW; i++)
      oldest[i] = eligible[i] && !(|(eligible & older[i]));

endmodule
