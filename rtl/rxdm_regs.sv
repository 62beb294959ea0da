// The register file holds the settings and the status, and carries host
// accesses to the tone-map and estimate RAMs. An access from the bridge to a
// register is done in one cycle, and an access to a RAM waits for a grant from
// the top and for the read data two cycles after it. Each settings register
// sits behind its own clock gate, which opens only for a host write to it.
module rxdm_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // access from the bridge
  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [15:0]  acc_address,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  // settings
  output logic [9:0]   last_pair,
  output logic [319:0] slot_table,
  output logic [199:0] noise_table,

  // status
  input  logic         err_order,
  input  logic         err_noframe,
  input  logic         err_code,
  input  logic         err_miss,
  input  logic         frame_open,
  input  logic         datapath_busy,

  // RAM access
  output logic         mem_req,
  output logic [2:0]   mem_target,
  output logic [8:0]   mem_address,
  output logic         mem_write,
  output logic [63:0]  mem_wdata,
  output logic [63:0]  mem_mask,
  input  logic         mem_grant,
  input  logic [63:0]  mem_rdata
);

  localparam int SLOTS = 16;
  localparam int MAPS = 8;

  logic        select_status;
  logic        select_last_pair;
  logic        select_slot;
  logic        select_noise;
  logic        select_tone_map;
  logic        select_estimate;
  logic        select_memory;
  logic        upper_half;

  logic        start;
  logic        read_wait;
  logic        register_write;

  logic [3:0]  errors;
  logic [3:0]  error_clear;
  logic        last_pair_clock;
  logic [11:0] robust_length;

  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_clock;
  logic [MAPS-1:0]  noise_write;
  logic [MAPS-1:0]  noise_clock;

  logic [19:0] slot_read;
  logic [24:0] noise_read;
  logic [31:0] memory_read;

  // address decode
  assign select_status = acc_address == 16'h0000;
  assign select_last_pair = acc_address == 16'h0001;
  assign select_slot = acc_address[15:4] == 12'h001;
  assign select_noise = acc_address[15:3] == 13'h0004;
  assign select_tone_map = acc_address[15:11] == 5'b00010;
  assign select_estimate = acc_address[15:11] == 5'b00100;
  assign select_memory = select_tone_map | select_estimate;

  // access sequence
  assign start = acc_req & ~mem_req & ~read_wait & ~acc_done;
  assign register_write = start & acc_we & ~select_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
    end else if (start & select_memory) begin
      mem_req <= 1'b1;
    end else if (mem_grant) begin
      mem_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      read_wait <= mem_grant & ~acc_we;
      acc_done <= (start & ~select_memory) | (mem_grant & acc_we) | read_wait;
    end
  end

  // RAM request
  // Tone map m is RAM m/2, words 256*(m mod 2) to 256*(m mod 2)+255. Pair p
  // of the estimates is bank p[0], word p[9:1], and carrier 2p+c its half c.
  assign upper_half = select_estimate & acc_address[0];
  assign mem_target = select_tone_map ? {1'b0, acc_address[10:9]} : {2'b10, acc_address[1]};
  assign mem_address = select_tone_map ? acc_address[8:0] : acc_address[10:2];
  assign mem_write = acc_we;
  assign mem_wdata = {acc_wdata, acc_wdata};
  assign mem_mask = {{32{upper_half}}, {32{~upper_half}}};
  assign memory_read = upper_half ? mem_rdata[63:32] : mem_rdata[31:0];

  // status
  assign error_clear = {4{register_write & select_status}} & acc_wdata[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 4'd0;
    end else begin
      errors <= (errors & ~error_clear) | {err_miss, err_code, err_noframe, err_order};
    end
  end

  // last pair
  rxdm_clock_gate u_last_pair_gate (
    .clk         (clk),
    .enable      (register_write & select_last_pair),
    .test_enable (test_enable),
    .gated_clk   (last_pair_clock)
  );

  always_ff @(posedge last_pair_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_pair <= 10'd1023;
    end else begin
      last_pair <= acc_wdata[9:0];
    end
  end

  // slot table
  for (genvar i = 0; i < SLOTS; i++) begin : slot_bank
    assign slot_write[i] = register_write & select_slot & (acc_address[3:0] == i);

    rxdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[i])
    );

    logic [19:0] entry;

    always_ff @(posedge slot_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 20'd0;
      end else begin
        entry <= {acc_wdata[31], acc_wdata[18:0]};
      end
    end

    assign slot_table[20*i +: 20] = entry;
  end

  // noise settings, robust length limited to 2048
  assign robust_length = (acc_wdata[27] & |acc_wdata[26:16]) ? 12'd2048 : acc_wdata[27:16];

  for (genvar m = 0; m < MAPS; m++) begin : noise_bank
    assign noise_write[m] = register_write & select_noise & (acc_address[2:0] == m);

    rxdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (noise_write[m]),
      .test_enable (test_enable),
      .gated_clk   (noise_clock[m])
    );

    logic [24:0] entry;

    always_ff @(posedge noise_clock[m] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 25'd0;
      end else begin
        entry <= {robust_length, acc_wdata[12:0]};
      end
    end

    assign noise_table[25*m +: 25] = entry;
  end

  // read data
  assign slot_read = slot_table[20*acc_address[3:0] +: 20];
  assign noise_read = noise_table[25*acc_address[2:0] +: 25];

  always_comb begin
    if (select_memory) begin
      acc_rdata = memory_read;
    end else if (select_slot) begin
      acc_rdata = {slot_read[19], 12'd0, slot_read[18:0]};
    end else if (select_noise) begin
      acc_rdata = {4'd0, noise_read[24:13], 3'd0, noise_read[12:0]};
    end else if (select_last_pair) begin
      acc_rdata = {22'd0, last_pair};
    end else if (select_status) begin
      acc_rdata = {22'd0, datapath_busy, frame_open, 4'd0, errors};
    end else begin
      acc_rdata = 32'd0;
    end
  end

endmodule
