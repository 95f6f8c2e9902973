// Jute-RSG uplink DMRS generator

module jute_rsg #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         m_axis_tready,
  output logic         stat_idle,
  output logic         stat_error,
  output logic [2:0]   stat_error_code,
  output logic [1:0]   stat_set_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic             rst_q_n;
  logic             rst_packet;
  logic             rst_sequence;
  logic             rst_twiddle;
  logic             rst_buffer;
  logic             rst_engine;
  logic             rst_shaper;

  logic             queue_valid;
  logic             queue_ready;
  logic [10:0]      queue_length;
  logic [7:0]       queue_tag;
  logic [30:0]      queue_c_init;
  logic [4:0]       queue_group;
  logic [15:0]      queue_shifts;
  logic [15:0]      queue_c0;
  logic [15:0]      queue_c1;
  logic             queue_store;

  logic             release_valid;
  logic             release_store;

  logic             load_en;
  logic             load_store;
  logic [7:0]       load_addr;
  logic [63:0]      load_data;

  logic             stat_idle_packet;
  logic             engine_idle;
  logic             shaper_idle;

  logic             seq_start;
  logic [10:0]      seq_length;
  logic [30:0]      seq_c_init;
  logic [4:0]       seq_group;
  logic             seq_valid;
  logic             seq_ready;
  logic [127:0]     seq_data;
  logic [2:0]       seq_count;
  logic             seq_last;

  logic [7:0]       buffer_ce;
  logic [7:0]       buffer_we;
  logic [7:0][7:0]  buffer_addr;
  logic [7:0][63:0] buffer_wdata;
  logic [7:0][63:0] buffer_rdata;

  logic             tw_rd_en;
  logic             tw_rd_store;
  logic [11:0]      tw_rd_grid;
  logic [10:0]      tw_rd_quarter;
  logic             tw_rd_valid;
  logic [15:0]      tw_rd_cos;
  logic [15:0]      tw_rd_sin;

  logic             bin_valid;
  logic             bin_ready;
  logic [31:0]      bin_sample;
  logic [15:0]      bin_cos;
  logic             bin_last;
  logic [7:0]       bin_tag;
  logic [15:0]      bin_c0;
  logic [15:0]      bin_c1;
  logic             bin_store;

  reset_sync u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_q_n      (rst_q_n),
    .rst_packet   (rst_packet),
    .rst_sequence (rst_sequence),
    .rst_twiddle  (rst_twiddle),
    .rst_buffer   (rst_buffer),
    .rst_engine   (rst_engine),
    .rst_shaper   (rst_shaper)
  );

  packet_unit u_packet (
    .clk              (clk),
    .unit_rst         (rst_packet),
    .rst_q_n          (rst_q_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .req_valid        (queue_valid),
    .req_ready        (queue_ready),
    .req_length       (queue_length),
    .req_tag          (queue_tag),
    .req_c_init       (queue_c_init),
    .req_group        (queue_group),
    .req_shifts       (queue_shifts),
    .req_c0           (queue_c0),
    .req_c1           (queue_c1),
    .req_store        (queue_store),
    .release_valid    (release_valid),
    .release_store    (release_store),
    .wr_en            (load_en),
    .wr_store         (load_store),
    .wr_addr          (load_addr),
    .wr_data          (load_data),
    .stat_idle_packet (stat_idle_packet),
    .stat_error       (stat_error),
    .stat_error_code  (stat_error_code),
    .stat_set_valid   (stat_set_valid)
  );

  sequence_source u_sequence (
    .clk       (clk),
    .unit_rst  (rst_sequence),
    .start     (seq_start),
    .length    (seq_length),
    .c_init    (seq_c_init),
    .group     (seq_group),
    .out_valid (seq_valid),
    .out_ready (seq_ready),
    .out_data  (seq_data),
    .out_count (seq_count),
    .out_last  (seq_last)
  );

  twiddle_store u_twiddle (
    .clk        (clk),
    .unit_rst   (rst_twiddle),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .wr_en      (load_en),
    .wr_store   (load_store),
    .wr_addr    (load_addr),
    .wr_data    (load_data),
    .rd_en      (tw_rd_en),
    .rd_store   (tw_rd_store),
    .rd_grid    (tw_rd_grid),
    .rd_quarter (tw_rd_quarter),
    .rd_valid   (tw_rd_valid),
    .rd_cos     (tw_rd_cos),
    .rd_sin     (tw_rd_sin)
  );

  sample_buffer u_buffer (
    .clk        (clk),
    .unit_rst   (rst_buffer),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .req_ce     (buffer_ce),
    .req_we     (buffer_we),
    .req_addr   (buffer_addr),
    .req_wdata  (buffer_wdata),
    .bank_rdata (buffer_rdata)
  );

  dft_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk           (clk),
    .unit_rst      (rst_engine),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .req_valid     (queue_valid),
    .req_ready     (queue_ready),
    .req_length    (queue_length),
    .req_tag       (queue_tag),
    .req_c_init    (queue_c_init),
    .req_group     (queue_group),
    .req_shifts    (queue_shifts),
    .req_c0        (queue_c0),
    .req_c1        (queue_c1),
    .req_store     (queue_store),
    .seq_start     (seq_start),
    .seq_length    (seq_length),
    .seq_c_init    (seq_c_init),
    .seq_group     (seq_group),
    .seq_valid     (seq_valid),
    .seq_ready     (seq_ready),
    .seq_data      (seq_data),
    .seq_count     (seq_count),
    .seq_last      (seq_last),
    .req_ce        (buffer_ce),
    .req_we        (buffer_we),
    .req_addr      (buffer_addr),
    .req_wdata     (buffer_wdata),
    .bank_rdata    (buffer_rdata),
    .tw_rd_en      (tw_rd_en),
    .tw_rd_store   (tw_rd_store),
    .tw_rd_grid    (tw_rd_grid),
    .tw_rd_quarter (tw_rd_quarter),
    .tw_rd_valid   (tw_rd_valid),
    .tw_rd_cos     (tw_rd_cos),
    .tw_rd_sin     (tw_rd_sin),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_sample    (bin_sample),
    .bin_cos       (bin_cos),
    .bin_last      (bin_last),
    .bin_tag       (bin_tag),
    .bin_c0        (bin_c0),
    .bin_c1        (bin_c1),
    .bin_store     (bin_store),
    .engine_idle   (engine_idle)
  );

  shaper_output u_shaper (
    .clk           (clk),
    .unit_rst      (rst_shaper),
    .rst_q_n       (rst_q_n),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_sample    (bin_sample),
    .bin_cos       (bin_cos),
    .bin_last      (bin_last),
    .bin_tag       (bin_tag),
    .bin_c0        (bin_c0),
    .bin_c1        (bin_c1),
    .bin_store     (bin_store),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .release_valid (release_valid),
    .release_store (release_store),
    .shaper_idle   (shaper_idle)
  );

  // Register the idle status
  always_ff @(posedge clk) begin
    if (rst_packet) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= stat_idle_packet & engine_idle & shaper_idle;
    end
  end

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 16'd0;

endmodule
