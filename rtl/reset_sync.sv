// Reset input and distribution

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_q_n,
  output logic rst_packet,
  output logic rst_sequence,
  output logic rst_twiddle,
  output logic rst_buffer,
  output logic rst_engine,
  output logic rst_shaper
);

  // Sample the reset pin
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // Keep a separate register for each unit so that it can be placed beside
  // its unit. Synthesis would otherwise merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_packet   <= ~rst_q_n;
    rst_sequence <= ~rst_q_n;
    rst_twiddle  <= ~rst_q_n;
    rst_buffer   <= ~rst_q_n;
    rst_engine   <= ~rst_q_n;
    rst_shaper   <= ~rst_q_n;
  end

endmodule
