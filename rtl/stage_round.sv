// Stage shift, rounding and saturation

module stage_round (
  input  logic signed [20:0] value,
  input  logic [1:0]         shift,
  output logic [15:0]        result
);

  logic signed [20:0] truncated;
  logic               round_bit;
  logic               sticky;
  logic               increment;
  logic               in_range;
  logic [15:0]        incremented;

  // Shift, keeping the dropped bits for rounding
  always_comb begin
    case (shift)
      2'd1: begin
        truncated = value >>> 1;
        round_bit = value[0];
        sticky = 1'b0;
      end
      2'd2: begin
        truncated = value >>> 2;
        round_bit = value[1];
        sticky = value[0];
      end
      2'd3: begin
        truncated = value >>> 3;
        round_bit = value[2];
        sticky = |value[1:0];
      end
      default: begin
        truncated = value;
        round_bit = 1'b0;
        sticky = 1'b0;
      end
    endcase
  end

  // Round half to even. Saturation is decided on the truncated value, so the
  // increment needs only 16 bits. A truncated -32769 that rounds up gives
  // -32768, which is the saturated value anyway.
  assign increment = round_bit & (sticky | truncated[0]);
  assign in_range = &truncated[20:15] || !(|truncated[20:15]);
  assign incremented = truncated[15:0] + 16'(increment);

  always_comb begin
    if (!in_range && !truncated[20]) begin
      result = 16'h7fff;
    end else if (!in_range) begin
      result = 16'h8000;
    end else if (truncated[15:0] == 16'h7fff && increment) begin
      result = 16'h7fff;
    end else begin
      result = incremented;
    end
  end

endmodule
