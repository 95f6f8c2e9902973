// Shaper and output stream

module shaper_output (
  input  logic         clk,
  input  logic         unit_rst,
  input  logic         rst_q_n,
  input  logic         scan_en,
  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [31:0]  bin_sample,
  input  logic [15:0]  bin_cos,
  input  logic         bin_last,
  input  logic [7:0]   bin_tag,
  input  logic [15:0]  bin_c0,
  input  logic [15:0]  bin_c1,
  input  logic         bin_store,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         m_axis_tready,
  output logic         release_valid,
  output logic         release_store,
  output logic         shaper_idle
);

  // Pipeline valid bits, stage 1 to 7, then the packer
  logic [7:1]         valid;
  logic               advance;
  logic               busy;
  logic               gclk;

  // Bin fields that travel with the sample
  logic [7:1]         last;
  logic [7:1][7:0]    tag;
  logic [7:1]         store;

  logic signed [15:0] real1;
  logic signed [15:0] imag1;
  logic signed [15:0] cos1;
  logic signed [15:0] c0_1;
  logic signed [15:0] c1_1;

  logic [31:0]        gain_sum2;
  logic [31:0]        gain_carry2;
  logic signed [15:0] real2;
  logic signed [15:0] imag2;
  logic signed [15:0] c0_2;

  logic signed [31:0] gain_product3;
  logic signed [15:0] real3;
  logic signed [15:0] imag3;
  logic signed [15:0] c0_3;

  logic signed [16:0] gain_floor;
  logic               gain_up;
  logic signed [17:0] gain_sum;
  logic signed [15:0] gain4;
  logic signed [15:0] real4;
  logic signed [15:0] imag4;

  logic [31:0]        real_sum5;
  logic [31:0]        real_carry5;
  logic [31:0]        imag_sum5;
  logic [31:0]        imag_carry5;

  logic signed [31:0] real_product6;
  logic signed [31:0] imag_product6;

  logic signed [15:0] real7;
  logic signed [15:0] imag7;

  logic [1:0]         position;
  logic               complete;
  logic [3:0][31:0]   lane;
  logic               beat_valid;
  logic               beat_last;
  logic               beat_full;
  logic [7:0]         beat_tag;
  logic               beat_store;
  logic               push;

  logic               out_valid;
  logic [127:0]       out_data;
  logic               out_keep_low;
  logic               out_keep_high;
  logic               out_last;
  logic [7:0]         out_tag;
  logic               out_store;
  logic               skid_valid;
  logic [127:0]       skid_data;
  logic               skid_full;
  logic               skid_last;
  logic [7:0]         skid_tag;
  logic               skid_store;
  logic               live;
  logic               take;
  logic               main_free;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // Round a product by 2^14 half to even and saturate
  function automatic logic signed [15:0] scale(input logic signed [31:0] product);
    logic signed [17:0] floor;
    logic               up;
    floor = product[31:14];
    up = product[13] & ((|product[12:0]) | product[14]);
    scale = sat16(19'(floor) + 19'(up));
  endfunction

  // Rows of a 16 x 16 signed product without sign extension (Baugh-Wooley):
  // the partial products that carry one sign bit are inverted, and the last
  // row holds the constant that corrects for the inversions, 2^31 + 2^16.
  function automatic logic [16:0][31:0] product_rows(input logic [15:0] x, input logic [15:0] y);
    logic [16:0][31:0] rows;
    rows = '0;
    for (int row = 0; row < 15; row++) begin
      for (int column = 0; column < 15; column++) begin
        rows[row][row + column] = x[column] & y[row];
      end
      rows[row][15 + row] = ~(x[15] & y[row]);
    end
    for (int column = 0; column < 15; column++) begin
      rows[15][15 + column] = ~(x[column] & y[15]);
    end
    rows[15][30] = x[15] & y[15];
    rows[16] = (32'd1 << 31) | (32'd1 << 16);
    return rows;
  endfunction

  // Stall every stage together while a finished beat waits
  assign advance = !beat_valid || !skid_valid;
  assign busy = bin_valid || (|valid) || beat_valid;
  assign bin_ready = advance;

  clock_gate u_gate (
    .clk     (clk),
    .enable  ((advance & busy) | unit_rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (unit_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], bin_valid};
    end
  end

  always_ff @(posedge gclk) begin
    last <= {last[6:1], bin_last};
    tag <= {tag[6:1], bin_tag};
    store <= {store[6:1], bin_store};
  end

  // Register the bin
  always_ff @(posedge gclk) begin
    real1 <= bin_sample[15:0];
    imag1 <= bin_sample[31:16];
    cos1 <= bin_cos;
    c0_1 <= bin_c0;
    c1_1 <= bin_c1;
  end

  // Multiply c1 by the cosine in carry-save form, then add
  logic [16:0][31:0] gain_rows;
  logic [31:0]       gain_tree_sum;
  logic [31:0]       gain_tree_carry;

  assign gain_rows = product_rows(c1_1, cos1);

  carry_save_tree #(.WIDTH(32), .ROWS(17)) u_gain_tree (
    .rows  (gain_rows),
    .sum   (gain_tree_sum),
    .carry (gain_tree_carry)
  );

  always_ff @(posedge gclk) begin
    gain_sum2 <= gain_tree_sum;
    gain_carry2 <= gain_tree_carry;
    real2 <= real1;
    imag2 <= imag1;
    c0_2 <= c0_1;
  end

  always_ff @(posedge gclk) begin
    gain_product3 <= gain_sum2 + gain_carry2;
    real3 <= real2;
    imag3 <= imag2;
    c0_3 <= c0_2;
  end

  // Add c0 to the rounded product and saturate the gain
  assign gain_floor = gain_product3[31:15];
  assign gain_up = gain_product3[14] & ((|gain_product3[13:0]) | gain_product3[15]);
  assign gain_sum = 18'(c0_3) + 18'(gain_floor) + 18'(gain_up);

  always_ff @(posedge gclk) begin
    gain4 <= sat16(19'(gain_sum));
    real4 <= real3;
    imag4 <= imag3;
  end

  // Multiply the sample by the gain in carry-save form, then add
  logic [16:0][31:0] real_rows;
  logic [16:0][31:0] imag_rows;
  logic [31:0]       real_tree_sum;
  logic [31:0]       real_tree_carry;
  logic [31:0]       imag_tree_sum;
  logic [31:0]       imag_tree_carry;

  assign real_rows = product_rows(real4, gain4);
  assign imag_rows = product_rows(imag4, gain4);

  carry_save_tree #(.WIDTH(32), .ROWS(17)) u_real_tree (
    .rows  (real_rows),
    .sum   (real_tree_sum),
    .carry (real_tree_carry)
  );

  carry_save_tree #(.WIDTH(32), .ROWS(17)) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_tree_sum),
    .carry (imag_tree_carry)
  );

  always_ff @(posedge gclk) begin
    real_sum5 <= real_tree_sum;
    real_carry5 <= real_tree_carry;
    imag_sum5 <= imag_tree_sum;
    imag_carry5 <= imag_tree_carry;
  end

  always_ff @(posedge gclk) begin
    real_product6 <= real_sum5 + real_carry5;
    imag_product6 <= imag_sum5 + imag_carry5;
  end

  always_ff @(posedge gclk) begin
    real7 <= scale(real_product6);
    imag7 <= scale(imag_product6);
  end

  // Pack four bins per beat, zero lanes past the last bin
  assign complete = valid[7] && (position == 2'd3 || last[7]);

  always_ff @(posedge gclk) begin
    if (unit_rst) begin
      position <= 2'd0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= complete;
      if (complete) begin
        position <= 2'd0;
      end else if (valid[7]) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (valid[7]) begin
      lane[position] <= {imag7, real7};
    end
    if (complete && position == 2'd1) begin
      lane[2] <= 32'd0;
      lane[3] <= 32'd0;
    end
    if (complete) begin
      beat_last <= last[7];
      beat_full <= position == 2'd3;
      beat_tag <= tag[7];
      beat_store <= store[7];
    end
  end

  // Hold beats in a two-entry output buffer, cleared from the reset input
  // register one edge ahead of the unit reset
  assign push = beat_valid && !skid_valid;
  assign live = rst_q_n && !unit_rst;
  assign take = out_valid && m_axis_tready;
  assign main_free = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!live) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!live || (main_free && !skid_valid && !push)) begin
      out_data <= '0;
      out_keep_low <= 1'b0;
      out_keep_high <= 1'b0;
      out_last <= 1'b0;
      out_tag <= 8'd0;
      out_store <= 1'b0;
    end else if (main_free && skid_valid) begin
      out_data <= skid_data;
      out_keep_low <= 1'b1;
      out_keep_high <= skid_full;
      out_last <= skid_last;
      out_tag <= skid_tag;
      out_store <= skid_store;
    end else if (main_free) begin
      out_data <= lane;
      out_keep_low <= 1'b1;
      out_keep_high <= beat_full;
      out_last <= beat_last;
      out_tag <= beat_tag;
      out_store <= beat_store;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && push) begin
      skid_data <= lane;
      skid_full <= beat_full;
      skid_last <= beat_last;
      skid_tag <= beat_tag;
      skid_store <= beat_store;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_data;
  assign m_axis_tkeep = {{8{out_keep_high}}, {8{out_keep_low}}};
  assign m_axis_tlast = out_last;
  assign m_axis_tuser = out_tag;

  // Release the twiddle set at the last beat
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= take && out_last;
    end
  end

  always_ff @(posedge clk) begin
    release_store <= out_store;
  end

  assign shaper_idle = !(|valid) && !beat_valid && position == 2'd0 && !out_valid && !skid_valid;

endmodule
