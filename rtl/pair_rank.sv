// Row offset of the long-length digit pair

module pair_rank (
  input  logic [2:0] three_digit,
  input  logic [2:0] five_digit,
  output logic [1:0] rank
);

  // Rank of (three_digit, five_digit) among the pairs with the same sum mod 4,
  // ordered by the radix-5 digit first
  always_comb begin
    case ({three_digit, five_digit})
      {3'd0, 3'd1}: rank = 2'd1;
      {3'd0, 3'd2}: rank = 2'd2;
      {3'd0, 3'd3}: rank = 2'd2;
      {3'd0, 3'd4}: rank = 2'd3;
      {3'd1, 3'd1}: rank = 2'd1;
      {3'd1, 3'd2}: rank = 2'd1;
      {3'd1, 3'd3}: rank = 2'd2;
      {3'd1, 3'd4}: rank = 2'd3;
      {3'd2, 3'd2}: rank = 2'd1;
      {3'd2, 3'd3}: rank = 2'd2;
      {3'd2, 3'd4}: rank = 2'd3;
      default: rank = 2'd0;
    endcase
  end

endmodule
