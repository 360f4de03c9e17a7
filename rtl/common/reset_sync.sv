module reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic reset_in,
  output logic [COPIES-1:0] reset_out
);

  (* async_reg = "true" *) logic [STAGES-2:0] chain;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= '1;
    else chain <= (STAGES-1)'({chain, 1'b0});

  // The last stage is built once for each unit that takes the reset, so that
  // no single flip-flop drives it across the die. Every copy samples the same
  // settled stage, so all copies leave reset in the same cycle. The copies are
  // kept because synthesis would merge them back into one flip-flop.
  for (genvar copy = 0; copy < COPIES; copy++) begin : last_stage
    (* keep *)
    always_ff @(posedge clk or posedge reset_in)
      if (reset_in) reset_out[copy] <= 1'b1;
      else reset_out[copy] <= chain[STAGES-2];
  end

endmodule
