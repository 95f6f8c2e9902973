// Stage shift, rounding and saturation

module stage_round (
  input  logic signed [20:0] value,
  input  logic [1:0]         shift,
  output logic [15:0]        result
);

  logic signed [21:0] biased;
  logic signed [21:0] shifted;
  logic               tie;
  logic signed [21:0] rounded;

  // Add half an output step, then clear the LSB of an exact tie
  always_comb begin
    case (shift)
      2'd1: begin
        biased = 22'(value) + 22'sd1;
        shifted = biased >>> 1;
        tie = biased[0] == 1'b0;
      end
      2'd2: begin
        biased = 22'(value) + 22'sd2;
        shifted = biased >>> 2;
        tie = biased[1:0] == 2'd0;
      end
      2'd3: begin
        biased = 22'(value) + 22'sd4;
        shifted = biased >>> 3;
        tie = biased[2:0] == 3'd0;
      end
      default: begin
        biased = 22'(value);
        shifted = biased;
        tie = 1'b0;
      end
    endcase
    rounded = {shifted[21:1], shifted[0] & ~tie};
  end

  // Saturate to Q1.15
  always_comb begin
    if (rounded > 22'sd32767) begin
      result = 16'h7fff;
    end else if (rounded < -22'sd32768) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
