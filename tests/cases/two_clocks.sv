module two_clocks (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [8:0] sum,
  output logic [3:0] folded
);

  logic [7:0] a_q, b_q;
  logic [3:0] word;

  always_ff @(posedge clk_a) begin
    a_q <= a;
    b_q <= b;
    sum <= a_q + b_q;
  end

  always_ff @(posedge clk_b) begin
    word <= a[3:0] ^ b[7:4];
    folded <= word ^ {word[0], word[3:1]};
  end

endmodule
