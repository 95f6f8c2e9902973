// Twiddle octant unfold

module twiddle_unfold (
  input  logic        clk,
  input  logic        unit_rst,
  input  logic        rd_en,
  input  logic        rd_store,
  input  logic [11:0] rd_grid,
  input  logic [10:0] rd_quarter,
  output logic        fetch_en,
  output logic        fetch_store,
  output logic [7:0]  fetch_addr,
  input  logic [63:0] fetch_word0,
  input  logic [63:0] fetch_word1,
  output logic        rd_valid,
  output logic [15:0] rd_cos,
  output logic [15:0] rd_sin
);

  logic signed [13:0] minus_one;
  logic signed [13:0] minus_two;
  logic signed [13:0] minus_three;
  logic [1:0]         quadrant;
  logic [9:0]         offset;
  logic [12:0]        three_quarters;

  logic               stage1_valid;
  logic               stage1_store;
  logic [1:0]         stage1_quadrant;
  logic [9:0]         stage1_offset;
  logic [10:0]        stage1_quarter;

  logic [10:0]        mirror;
  logic signed [12:0] balance;
  logic               direct;
  logic [9:0]         index;

  logic               stage2_valid;
  logic               stage2_store;
  logic [1:0]         stage2_quadrant;
  logic               stage2_half;
  logic               stage2_swap;

  logic [63:0]        word;
  logic [31:0]        entry;
  logic [15:0]        octant_cos;
  logic [15:0]        octant_sin;

  // Find the quadrant against the multiples of G/4. G/4 is fixed for a pilot
  // long before its first read, so 3G/4 is kept in a register.
  always_ff @(posedge clk) begin
    three_quarters <= 13'(rd_quarter) + 13'({rd_quarter, 1'b0});
  end

  assign minus_one = 14'(rd_grid) - 14'(rd_quarter);
  assign minus_two = 14'(rd_grid) - 14'({rd_quarter, 1'b0});
  assign minus_three = 14'(rd_grid) - 14'(three_quarters);

  always_comb begin
    if (!minus_three[13]) begin
      quadrant = 2'd3;
      offset = minus_three[9:0];
    end else if (!minus_two[13]) begin
      quadrant = 2'd2;
      offset = minus_two[9:0];
    end else if (!minus_one[13]) begin
      quadrant = 2'd1;
      offset = minus_one[9:0];
    end else begin
      quadrant = 2'd0;
      offset = rd_grid[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    stage1_store <= rd_store;
    stage1_quadrant <= quadrant;
    stage1_offset <= offset;
    stage1_quarter <= rd_quarter;
  end

  // Fold the second half of the quadrant onto the octant
  assign mirror = stage1_quarter - 11'(stage1_offset);
  assign balance = 13'(stage1_quarter) - 13'({stage1_offset, 1'b0});
  assign direct = !balance[12];
  assign index = direct ? stage1_offset : mirror[9:0];

  assign fetch_en = stage1_valid;
  assign fetch_store = stage1_store;
  assign fetch_addr = index[8:1];

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_store <= stage1_store;
    stage2_quadrant <= stage1_quadrant;
    stage2_half <= index[0];
    stage2_swap <= !direct;
  end

  // Pick the entry and swap cosine and sine past the octant
  assign word = stage2_store ? fetch_word1 : fetch_word0;
  assign entry = stage2_half ? word[63:32] : word[31:0];
  assign octant_cos = stage2_swap ? entry[31:16] : entry[15:0];
  assign octant_sin = stage2_swap ? entry[15:0] : entry[31:16];

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= stage2_valid;
    end
  end

  // Apply the quadrant signs, negation wrapping in 16 bits
  always_ff @(posedge clk) begin
    case (stage2_quadrant)
      2'd0: begin
        rd_cos <= octant_cos;
        rd_sin <= octant_sin;
      end
      2'd1: begin
        rd_cos <= -octant_sin;
        rd_sin <= octant_cos;
      end
      2'd2: begin
        rd_cos <= -octant_cos;
        rd_sin <= -octant_sin;
      end
      default: begin
        rd_cos <= octant_sin;
        rd_sin <= -octant_cos;
      end
    endcase
  end

endmodule
