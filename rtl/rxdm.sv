// Top level of Nairobi-RXDM: the units, the lanes and the eight SRAM
// wrappers. On the tone-map and estimate RAMs the datapath always goes first,
// with estimator writes ahead of payload reads, and a host access is granted
// only in a cycle in which its RAM is idle. Each reset passes a synchronizer in
// its own domain, which test mode bypasses.
module rxdm #(
  parameter int LANES = 1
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

  // resets
  logic core_rst_n;
  logic host_rst_n;

  rxdm_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  rxdm_reset_sync u_host_reset (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .test_mode  (test_mode),
    .sync_rst_n (host_rst_n)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // register port
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  rxdm_host_bridge u_host_bridge (
    .clk_host     (clk_host),
    .host_rst_n   (host_rst_n),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .core_req     (access_request),
    .core_we      (access_write),
    .core_address (access_address),
    .core_wdata   (access_write_data),
    .core_done    (access_done),
    .core_rdata   (access_read_data)
  );

  // settings and status
  logic [9:0]   last_pair;
  logic [319:0] slot_table;
  logic [199:0] noise_table;
  logic         err_order;
  logic         err_noframe;
  logic         err_code;
  logic         err_miss;
  logic         frame_open;
  logic         datapath_busy;
  logic         mem_req;
  logic [2:0]   mem_target;
  logic [8:0]   mem_address;
  logic         mem_write;
  logic [63:0]  mem_wdata;
  logic [63:0]  mem_mask;
  logic         mem_grant;
  logic [63:0]  mem_rdata;

  rxdm_regs u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .acc_req       (access_request),
    .acc_we        (access_write),
    .acc_address   (access_address),
    .acc_wdata     (access_write_data),
    .acc_done      (access_done),
    .acc_rdata     (access_read_data),
    .last_pair     (last_pair),
    .slot_table    (slot_table),
    .noise_table   (noise_table),
    .err_order     (err_order),
    .err_noframe   (err_noframe),
    .err_code      (err_code),
    .err_miss      (err_miss),
    .frame_open    (frame_open),
    .datapath_busy (datapath_busy),
    .mem_req       (mem_req),
    .mem_target    (mem_target),
    .mem_address   (mem_address),
    .mem_write     (mem_write),
    .mem_wdata     (mem_wdata),
    .mem_mask      (mem_mask),
    .mem_grant     (mem_grant),
    .mem_rdata     (mem_rdata)
  );

  // frame control
  logic        input_idle;
  logic        issue_ok;
  logic        frame_begin;
  logic        map_hit;
  logic [2:0]  map_number;
  logic [12:0] frame_noise;
  logic [11:0] frame_robust_length;
  logic [1:0]  frame_robust;

  rxdm_frame u_frame (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .fc_valid      (fc_valid),
    .fc_ready      (fc_ready),
    .fc_link_id    (fc_link_id),
    .fc_map_index  (fc_map_index),
    .fc_robust     (fc_robust),
    .slot_table    (slot_table),
    .noise_table   (noise_table),
    .input_idle    (input_idle),
    .issue_ok      (issue_ok),
    .frame_begin   (frame_begin),
    .map_hit       (map_hit),
    .map_number    (map_number),
    .noise         (frame_noise),
    .robust_length (frame_robust_length),
    .robust        (frame_robust),
    .err_miss      (err_miss)
  );

  logic robust_frame;

  assign robust_frame = (frame_robust != 2'd0);

  // tone-map reader
  logic         code_valid;
  logic [7:0]   code;
  logic         code_take;
  logic         tmap_read;
  logic [1:0]   tmap_read_ram;
  logic [8:0]   tmap_read_address;
  logic [127:0] tmap_read_data;

  rxdm_tmap u_tmap (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .map_start    (frame_begin),
    .map_hit      (map_hit),
    .map_number   (map_number),
    .last_pair    (last_pair),
    .code_take    (code_take),
    .code_valid   (code_valid),
    .code         (code),
    .read_enable  (tmap_read),
    .read_ram     (tmap_read_ram),
    .read_address (tmap_read_address),
    .read_data    (tmap_read_data)
  );

  // input stage
  logic                chest_valid;
  logic [9:0]          chest_pair;
  logic [47:0]         chest_data;
  logic                chest_last;
  logic                chest_busy;
  logic                estimate_read;
  logic                estimate_bank;
  logic [8:0]          estimate_address;
  logic [63:0]         estimate_data [2];
  logic [LANES-1:0]    lane_valid;
  logic [LANES*24-1:0] lane_y;
  logic [LANES*32-1:0] lane_h;
  logic [LANES*4-1:0]  lane_code;
  logic [2:0]          lane_tag;
  logic                issue;
  logic [1:0]          drain_done;
  logic [1:0]          soft_valid;

  rxdm_input #(
    .LANES (LANES)
  ) u_input (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .fft_valid        (fft_valid),
    .fft_ready        (fft_ready),
    .fft_data         (fft_data),
    .fft_pair         (fft_pair),
    .fft_sym          (fft_sym),
    .last_pair        (last_pair),
    .frame_begin      (frame_begin),
    .frame_robust     (robust_frame),
    .frame_open       (frame_open),
    .idle             (input_idle),
    .busy             (datapath_busy),
    .code_valid       (code_valid),
    .code             (code),
    .code_take        (code_take),
    .chest_valid      (chest_valid),
    .chest_pair       (chest_pair),
    .chest_data       (chest_data),
    .chest_last       (chest_last),
    .chest_busy       (chest_busy),
    .estimate_read    (estimate_read),
    .estimate_bank    (estimate_bank),
    .estimate_address (estimate_address),
    .estimate_data0   (estimate_data[0]),
    .estimate_data1   (estimate_data[1]),
    .lane_valid       (lane_valid),
    .lane_y           (lane_y),
    .lane_h           (lane_h),
    .lane_code        (lane_code),
    .lane_tag         (lane_tag),
    .lane_done        (soft_valid[0]),
    .issue            (issue),
    .issue_ok         (issue_ok),
    .drain_done       (drain_done),
    .err_order        (err_order),
    .err_noframe      (err_noframe)
  );

  // channel estimator
  logic        estimate_write;
  logic        estimate_write_bank;
  logic [8:0]  estimate_write_address;
  logic [63:0] estimate_write_data;

  rxdm_chest u_chest (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .in_valid    (chest_valid),
    .in_pair     (chest_pair),
    .in_data     (chest_data),
    .in_last     (chest_last),
    .wr_valid    (estimate_write),
    .wr_bank     (estimate_write_bank),
    .wr_address  (estimate_write_address),
    .wr_data     (estimate_write_data),
    .busy        (chest_busy)
  );

  // carrier lanes
  logic [143:0] soft_data;
  logic [7:0]   soft_count;
  logic [1:0]   code_error;
  logic [2:0]   pair_tag;

  // The pair's tag rides in the lanes. With two lanes, lane 0 takes the buffer
  // bit and lane 1 the two last flags, so no lane carries a bit nobody reads.
  if (LANES == 1) begin : g_one_lane
    rxdm_lane #(
      .TAG_WIDTH (3)
    ) u_lane0 (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_enable    (scan_en),
      .in_valid       (lane_valid[0]),
      .in_y           (lane_y[23:0]),
      .in_h           (lane_h[31:0]),
      .in_code        (lane_code[3:0]),
      .in_noise       (frame_noise),
      .in_robust      (robust_frame),
      .in_tag         (lane_tag),
      .out_valid      (soft_valid[0]),
      .out_soft       (soft_data[71:0]),
      .out_count      (soft_count[3:0]),
      .out_code_error (code_error[0]),
      .out_tag        (pair_tag)
    );

    assign soft_valid[1] = 1'b0;
    assign soft_data[143:72] = '0;
    assign soft_count[7:4] = '0;
    assign code_error[1] = 1'b0;
  end else begin : g_two_lanes
    rxdm_lane #(
      .TAG_WIDTH (1)
    ) u_lane0 (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_enable    (scan_en),
      .in_valid       (lane_valid[0]),
      .in_y           (lane_y[23:0]),
      .in_h           (lane_h[31:0]),
      .in_code        (lane_code[3:0]),
      .in_noise       (frame_noise),
      .in_robust      (robust_frame),
      .in_tag         (lane_tag[2]),
      .out_valid      (soft_valid[0]),
      .out_soft       (soft_data[71:0]),
      .out_count      (soft_count[3:0]),
      .out_code_error (code_error[0]),
      .out_tag        (pair_tag[2])
    );

    rxdm_lane #(
      .TAG_WIDTH (2)
    ) u_lane1 (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_enable    (scan_en),
      .in_valid       (lane_valid[1]),
      .in_y           (lane_y[47:24]),
      .in_h           (lane_h[63:32]),
      .in_code        (lane_code[7:4]),
      .in_noise       (frame_noise),
      .in_robust      (robust_frame),
      .in_tag         (lane_tag[1:0]),
      .out_valid      (soft_valid[1]),
      .out_soft       (soft_data[143:72]),
      .out_count      (soft_count[7:4]),
      .out_code_error (code_error[1]),
      .out_tag        (pair_tag[1:0])
    );
  end

  assign err_code = |(soft_valid & code_error);

  // robust combiner and packer
  logic        drain_ok;
  logic        drain_issue;
  logic        drain_valid;
  logic [23:0] drain_values;
  logic [2:0]  drain_count;
  logic        drain_frame_last;
  logic        robust_read [2];
  logic [8:0]  robust_read_address [2];
  logic [31:0] robust_read_data [2];
  logic        robust_write [2];
  logic [8:0]  robust_write_address [2];
  logic [31:0] robust_write_data [2];
  logic [31:0] robust_write_mask [2];

  rxdm_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_en),
    .in_valid0             (soft_valid[0]),
    .in_valid1             (soft_valid[1]),
    .in_soft0              (soft_data[71:0]),
    .in_soft1              (soft_data[143:72]),
    .in_count0             (soft_count[3:0]),
    .in_count1             (soft_count[7:4]),
    .in_symbol_last        (pair_tag[0]),
    .in_frame_last         (pair_tag[1]),
    .in_robust             (frame_robust),
    .in_robust_length      (frame_robust_length),
    .in_buffer             (pair_tag[2]),
    .drain_done            (drain_done),
    .drain_ok              (drain_ok),
    .drain_issue           (drain_issue),
    .drain_valid           (drain_valid),
    .drain_values          (drain_values),
    .drain_count           (drain_count),
    .drain_frame_last      (drain_frame_last),
    .buffer0_read_enable   (robust_read[0]),
    .buffer0_read_address  (robust_read_address[0]),
    .buffer0_read_data     (robust_read_data[0]),
    .buffer0_write_enable  (robust_write[0]),
    .buffer0_write_address (robust_write_address[0]),
    .buffer0_write_data    (robust_write_data[0]),
    .buffer0_write_mask    (robust_write_mask[0]),
    .buffer1_read_enable   (robust_read[1]),
    .buffer1_read_address  (robust_read_address[1]),
    .buffer1_read_data     (robust_read_data[1]),
    .buffer1_write_enable  (robust_write[1]),
    .buffer1_write_address (robust_write_address[1]),
    .buffer1_write_data    (robust_write_data[1]),
    .buffer1_write_mask    (robust_write_mask[1])
  );

  // The output buffer must hold every beat in flight between issue and the packer. Full rate
  // needs 10 entries at one lane and 14 at two, and two more are kept as margin.
  rxdm_pack #(
    .LANES (LANES),
    .DEPTH ((LANES == 1) ? 12 : 16)
  ) u_pack (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .in_valid0        (soft_valid[0]),
    .in_valid1        (soft_valid[1]),
    .in_soft0         (soft_data[71:0]),
    .in_soft1         (soft_data[143:72]),
    .in_count0        (soft_count[3:0]),
    .in_count1        (soft_count[7:4]),
    .in_frame_last    (pair_tag[1]),
    .in_robust        (frame_robust),
    .issue            (issue),
    .issue_ok         (issue_ok),
    .drain_ok         (drain_ok),
    .drain_issue      (drain_issue),
    .drain_valid      (drain_valid),
    .drain_values     (drain_values),
    .drain_count      (drain_count),
    .drain_frame_last (drain_frame_last),
    .sb_valid         (sb_valid),
    .sb_ready         (sb_ready),
    .sb_data          (sb_data),
    .sb_count         (sb_count),
    .sb_last          (sb_last)
  );

  // tone-map RAMs, reader first and the host in idle cycles
  logic [3:0] tmap_busy;
  logic [3:0] tmap_grant;
  logic [3:0] tmap_enable;
  logic [8:0] tmap_address [4];

  for (genvar r = 0; r < 4; r++) begin : g_tmap_port
    assign tmap_busy[r] = tmap_read & (tmap_read_ram == r);
    assign tmap_grant[r] = mem_req & (mem_target == r) & ~tmap_busy[r];
    assign tmap_enable[r] = tmap_busy[r] | tmap_grant[r];
    assign tmap_address[r] = tmap_busy[r] ? tmap_read_address : mem_address;
  end

  rxdm_sram_1p512x32 u_tmap_ram0 (
    .clk        (clk_core),
    .enable     (tmap_enable[0]),
    .write      (tmap_grant[0] & mem_write),
    .address    (tmap_address[0]),
    .write_data (mem_wdata[31:0]),
    .write_mask (mem_mask[31:0]),
    .read_data  (tmap_read_data[31:0])
  );

  rxdm_sram_1p512x32 u_tmap_ram1 (
    .clk        (clk_core),
    .enable     (tmap_enable[1]),
    .write      (tmap_grant[1] & mem_write),
    .address    (tmap_address[1]),
    .write_data (mem_wdata[31:0]),
    .write_mask (mem_mask[31:0]),
    .read_data  (tmap_read_data[63:32])
  );

  rxdm_sram_1p512x32 u_tmap_ram2 (
    .clk        (clk_core),
    .enable     (tmap_enable[2]),
    .write      (tmap_grant[2] & mem_write),
    .address    (tmap_address[2]),
    .write_data (mem_wdata[31:0]),
    .write_mask (mem_mask[31:0]),
    .read_data  (tmap_read_data[95:64])
  );

  rxdm_sram_1p512x32 u_tmap_ram3 (
    .clk        (clk_core),
    .enable     (tmap_enable[3]),
    .write      (tmap_grant[3] & mem_write),
    .address    (tmap_address[3]),
    .write_data (mem_wdata[31:0]),
    .write_mask (mem_mask[31:0]),
    .read_data  (tmap_read_data[127:96])
  );

  // estimate banks, estimator writes first, then payload reads, then the host
  logic [1:0]  estimate_writing;
  logic [1:0]  estimate_reading;
  logic [1:0]  estimate_grant;
  logic [1:0]  estimate_enable;
  logic [1:0]  estimate_store;
  logic [8:0]  estimate_port_address [2];
  logic [63:0] estimate_port_data [2];
  logic [63:0] estimate_port_mask [2];

  for (genvar b = 0; b < 2; b++) begin : g_estimate_port
    assign estimate_writing[b] = estimate_write & (estimate_write_bank == b);
    assign estimate_reading[b] = estimate_read & (estimate_bank == b);
    assign estimate_grant[b] = mem_req & (mem_target == 3'(4 + b)) & ~estimate_writing[b] & ~estimate_reading[b];
    assign estimate_enable[b] = estimate_writing[b] | estimate_reading[b] | estimate_grant[b];
    assign estimate_store[b] = estimate_writing[b] | (estimate_grant[b] & mem_write);
    assign estimate_port_data[b] = estimate_writing[b] ? estimate_write_data : mem_wdata;
    assign estimate_port_mask[b] = estimate_writing[b] ? '1 : mem_mask;

    always_comb begin
      if (estimate_writing[b]) begin
        estimate_port_address[b] = estimate_write_address;
      end else if (estimate_reading[b]) begin
        estimate_port_address[b] = estimate_address;
      end else begin
        estimate_port_address[b] = mem_address;
      end
    end
  end

  rxdm_sram_1p512x64 u_chest_ram0 (
    .clk        (clk_core),
    .enable     (estimate_enable[0]),
    .write      (estimate_store[0]),
    .address    (estimate_port_address[0]),
    .write_data (estimate_port_data[0]),
    .write_mask (estimate_port_mask[0]),
    .read_data  (estimate_data[0])
  );

  rxdm_sram_1p512x64 u_chest_ram1 (
    .clk        (clk_core),
    .enable     (estimate_enable[1]),
    .write      (estimate_store[1]),
    .address    (estimate_port_address[1]),
    .write_data (estimate_port_data[1]),
    .write_mask (estimate_port_mask[1]),
    .read_data  (estimate_data[1])
  );

  // robust buffers
  rxdm_sram_2p512x32 u_robust_ram0 (
    .clk           (clk_core),
    .read_enable   (robust_read[0]),
    .read_address  (robust_read_address[0]),
    .read_data     (robust_read_data[0]),
    .write_enable  (robust_write[0]),
    .write_address (robust_write_address[0]),
    .write_data    (robust_write_data[0]),
    .write_mask    (robust_write_mask[0])
  );

  rxdm_sram_2p512x32 u_robust_ram1 (
    .clk           (clk_core),
    .read_enable   (robust_read[1]),
    .read_address  (robust_read_address[1]),
    .read_data     (robust_read_data[1]),
    .write_enable  (robust_write[1]),
    .write_address (robust_write_address[1]),
    .write_data    (robust_write_data[1]),
    .write_mask    (robust_write_mask[1])
  );

  // host read data, two cycles after the grant
  logic [2:0] host_target_1;
  logic [2:0] host_target_2;

  assign mem_grant = (|tmap_grant) | (|estimate_grant);

  always_ff @(posedge clk_core) begin
    host_target_1 <= mem_target;
    host_target_2 <= host_target_1;
  end

  always_comb begin
    case (host_target_2)
      3'd0: mem_rdata = {32'd0, tmap_read_data[31:0]};
      3'd1: mem_rdata = {32'd0, tmap_read_data[63:32]};
      3'd2: mem_rdata = {32'd0, tmap_read_data[95:64]};
      3'd3: mem_rdata = {32'd0, tmap_read_data[127:96]};
      3'd4: mem_rdata = estimate_data[0];
      3'd5: mem_rdata = estimate_data[1];
      default: mem_rdata = '0;
    endcase
  end

  // The input stage holds payload reads while the estimator writes.
  assert property (@(posedge clk_core) disable iff (!core_rst_n) (estimate_write & estimate_read) |-> (estimate_write_bank != estimate_bank));

endmodule
