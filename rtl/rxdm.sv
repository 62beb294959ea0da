module rxdm #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         clk_host,
  input  logic         rst_core_n,
  input  logic         rst_host_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // west: FFT
  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [47:0]  fft_data,
  input  logic [9:0]   fft_pair,
  input  logic [1:0]   fft_sym,

  // north: frame control
  input  logic         fc_valid,
  output logic         fc_ready,
  input  logic [11:0]  fc_link_id,
  input  logic [3:0]   fc_map_index,
  input  logic [1:0]   fc_robust,

  // east: soft bits
  output logic         sb_valid,
  input  logic         sb_ready,
  output logic [143:0] sb_data,
  output logic [4:0]   sb_count,
  output logic         sb_last,

  // south: host register port
  input  logic         host_req,
  input  logic         host_we,
  input  logic [15:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata
);

endmodule
