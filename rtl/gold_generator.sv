// Gold sequence generator, four chips per cycle

module gold_generator (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [30:0] c_init,
  output logic [3:0]  chips
);

  logic [30:0] x1_start;
  logic [30:0] x2_start;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [3:0]  x1_new;
  logic [3:0]  x2_new;

  gold_jump u_jump (
    .c_init   (c_init),
    .x1_start (x1_start),
    .x2_start (x2_start)
  );

  // Form x(n + 31) ... x(n + 34) from the window x(n) ... x(n + 30)
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x1_new[i] = x1[i + 3] ^ x1[i];
      x2_new[i] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i];
    end
  end

  // Load at n = 1600, then step by four
  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= x1_start;
      x2 <= x2_start;
    end else if (advance) begin
      x1 <= {x1_new, x1[30:4]};
      x2 <= {x2_new, x2[30:4]};
    end
  end

  assign chips = x1[3:0] ^ x2[3:0];

endmodule
