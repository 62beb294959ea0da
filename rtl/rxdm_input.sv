// Input stage: checks the order of FFT pairs and queues the pairs it takes,
// then issues them in order, preamble pairs to the channel estimator and
// payload pairs to the lanes. A payload pair waits in the queue for its
// tone-map codes, for the estimator's last writes, for its robust buffer and
// for room in the output buffer. Its estimate is read on issue, and it reaches
// the lanes four cycles later with its codes and tags.
module rxdm_input #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // FFT port
  input  logic                fft_valid,
  output logic                fft_ready,
  input  logic [47:0]         fft_data,
  input  logic [9:0]          fft_pair,
  input  logic [1:0]          fft_sym,

  // frame
  input  logic [9:0]          last_pair,
  input  logic                frame_begin,
  input  logic                frame_robust,
  output logic                frame_open,
  output logic                idle,
  output logic                busy,

  // tone-map codes
  input  logic                code_valid,
  input  logic [7:0]          code,
  output logic                code_take,

  // channel estimator
  output logic                chest_valid,
  output logic [9:0]          chest_pair,
  output logic [47:0]         chest_data,
  output logic                chest_last,
  input  logic                chest_busy,

  // estimate read, data two cycles later
  output logic                estimate_read,
  output logic                estimate_bank,
  output logic [8:0]          estimate_address,
  input  logic [63:0]         estimate_data0,
  input  logic [63:0]         estimate_data1,

  // lanes, tag {buffer, frame last, symbol last}
  output logic [LANES-1:0]    lane_valid,
  output logic [LANES*24-1:0] lane_y,
  output logic [LANES*32-1:0] lane_h,
  output logic [LANES*4-1:0]  lane_code,
  output logic [2:0]          lane_tag,
  input  logic                lane_done,

  // output credits and robust buffers
  output logic                issue,
  input  logic                issue_ok,
  input  logic [1:0]          drain_done,

  // errors
  output logic                err_order,
  output logic                err_noframe
);

  // Ten entries cover a frame's first pair waiting for its codes and, in the
  // same frame, a payload symbol waiting for an inner preamble's last writes.
  localparam int DEPTH = 10;
  localparam int ENTRY_WIDTH = 51;

  // input registers
  logic        in_valid;
  logic [47:0] in_data;
  logic [9:0]  in_pair;
  logic [1:0]  in_sym;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fft_valid & fft_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fft_data;
    in_pair <= fft_pair;
    in_sym <= fft_sym;
  end

  // pair sequencing
  logic [9:0] expected;
  logic       is_preamble;
  logic       is_payload;
  logic       sequenced;
  logic       in_order;
  logic       at_last;
  logic       take;
  logic       close;

  assign is_preamble = (in_sym == 2'd0);
  assign is_payload = (in_sym == 2'd1) | (in_sym == 2'd2);
  assign sequenced = is_preamble | (is_payload & frame_open);
  assign in_order = (in_pair == expected);
  assign at_last = (in_pair == last_pair);
  assign take = in_valid & sequenced & in_order;
  assign close = take & (in_sym == 2'd2) & at_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      frame_open <= 1'b0;
      err_order <= 1'b0;
      err_noframe <= 1'b0;
    end else begin
      if (take) begin
        expected <= at_last ? 10'd0 : expected + 10'd1;
      end
      if (frame_begin) begin
        frame_open <= 1'b1;
      end else if (close) begin
        frame_open <= 1'b0;
      end
      err_order <= in_valid & sequenced & ~in_order;
      err_noframe <= in_valid & is_payload & ~frame_open;
    end
  end

  // queue
  logic [ENTRY_WIDTH-1:0] in_entry;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             count;
  logic                   pop;

  assign in_entry = {close, at_last, is_preamble, in_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic                   entry_load;
    logic [ENTRY_WIDTH-1:0] stored;

    assign entry_load = take & (write_pointer == i);

    rxdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_entry;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];

  // A pair accepted now and one accepted next cycle may still arrive, so
  // fft_ready keeps room for both beyond the pair in the input register.
  logic [4:0] claimed;

  assign claimed = {1'b0, count} + {4'b0, in_valid} + {4'b0, fft_ready} - {4'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      fft_ready <= 1'b0;
    end else begin
      if (take) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + {3'b0, take} - {3'b0, pop};
      fft_ready <= (claimed < 5'(DEPTH));
    end
  end

  // head fields
  logic        head_valid;
  logic [47:0] head_data;
  logic        head_preamble;
  logic        head_symbol_last;
  logic        head_frame_last;

  assign head_valid = (count != 4'd0);
  assign head_data = head[47:0];
  assign head_preamble = head[48];
  assign head_symbol_last = head[49];
  assign head_frame_last = head[50];

  // Only pairs in order enter the queue, so the head's index is counted here.
  logic [9:0] head_pair;
  logic       head_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pair <= '0;
      head_first <= 1'b1;
    end else if (pop) begin
      head_pair <= head_symbol_last ? 10'd0 : head_pair + 10'd1;
      head_first <= head_symbol_last;
    end
  end

  // issue
  logic       a_valid;
  logic       a_preamble;
  logic       symbol_buffer;
  logic [1:0] buffer_busy;
  logic       robust_first;
  logic       buffer_free;
  logic       lane_free;
  logic       pair_ready;
  logic       issue_preamble;
  logic       issue_payload;
  logic       pair_buffer;

  assign robust_first = frame_robust & head_first;
  assign buffer_free = ~buffer_busy[~symbol_buffer];
  assign pair_buffer = robust_first ? ~symbol_buffer : symbol_buffer;

  if (LANES == 1) begin : g_one_lane_issue
    assign lane_free = ~a_valid;
  end else begin : g_lanes_issue
    assign lane_free = 1'b1;
  end

  // A payload pair never reads an estimate while the estimator writes, so it
  // waits for the last preamble pair to reach the estimator and for busy to
  // fall.
  assign pair_ready = code_valid & ~chest_busy & ~a_preamble & issue_ok & lane_free & (~robust_first | buffer_free);
  assign issue_preamble = head_valid & head_preamble;
  assign issue_payload = head_valid & ~head_preamble & pair_ready;
  assign pop = issue_preamble | issue_payload;
  assign code_take = issue_payload;

  // The packer counts the credit in the cycle of the decision.
  assign issue = issue_payload;

  // robust buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_buffer <= 1'b1;
      buffer_busy <= '0;
    end else begin
      if (issue_payload & robust_first) begin
        symbol_buffer <= ~symbol_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (issue_payload & robust_first & (pair_buffer == 1'(b))) begin
          buffer_busy[b] <= 1'b1;
        end else if (drain_done[b]) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // pipeline valid bits
  logic b_valid;
  logic c_valid;
  logic d_valid;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_preamble <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      a_valid <= issue_payload;
      a_preamble <= issue_preamble;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      second <= (LANES == 1) & d_valid;
    end
  end

  // pipeline data on a clock that runs while pairs move
  logic        pipe_clk;
  logic        pipe_enable;
  logic [47:0] a_data;
  logic [9:0]  a_pair;
  logic [7:0]  a_code;
  logic [2:0]  a_tag;
  logic [47:0] b_y;
  logic        b_bank;
  logic [7:0]  b_code;
  logic [2:0]  b_tag;
  logic [47:0] c_y;
  logic        c_bank;
  logic [7:0]  c_code;
  logic [2:0]  c_tag;
  logic [47:0] d_y;
  logic [63:0] d_h;
  logic [7:0]  d_code;
  logic [2:0]  d_tag;

  assign pipe_enable = pop | a_valid | a_preamble | b_valid | c_valid | d_valid | second;

  rxdm_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    a_data <= head_data;
    a_pair <= head_pair;
    a_code <= code;
    a_tag <= {pair_buffer, head_frame_last, head_symbol_last};
    b_y <= a_data;
    b_bank <= a_pair[0];
    b_code <= a_code;
    b_tag <= a_tag;
    c_y <= b_y;
    c_bank <= b_bank;
    c_code <= b_code;
    c_tag <= b_tag;
  end

  // With one lane the pair stays in stage D for both of its carriers.
  if (LANES == 1) begin : g_hold_d
    always_ff @(posedge pipe_clk) begin
      if (c_valid) begin
        d_y <= c_y;
        d_h <= c_bank ? estimate_data1 : estimate_data0;
        d_code <= c_code;
        d_tag <= c_tag;
      end
    end
  end else begin : g_load_d
    always_ff @(posedge pipe_clk) begin
      d_y <= c_y;
      d_h <= c_bank ? estimate_data1 : estimate_data0;
      d_code <= c_code;
      d_tag <= c_tag;
    end
  end

  // estimator and estimate read
  assign chest_valid = a_preamble;
  assign chest_pair = a_pair;
  assign chest_data = a_data;
  assign chest_last = a_tag[0];
  assign estimate_read = a_valid;
  assign estimate_bank = a_pair[0];
  assign estimate_address = a_pair[9:1];

  // lane feed
  if (LANES == 1) begin : g_one_lane
    logic        feed_valid;
    logic [23:0] feed_y;
    logic [31:0] feed_h;
    logic [3:0]  feed_code;
    logic [2:0]  feed_tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_valid <= 1'b0;
      end else begin
        feed_valid <= d_valid | second;
      end
    end

    // carrier 2p first, then carrier 2p+1 with the pair's tags
    always_ff @(posedge pipe_clk) begin
      if (second) begin
        feed_y <= d_y[47:24];
        feed_h <= d_h[63:32];
        feed_code <= d_code[7:4];
        feed_tag <= d_tag;
      end else begin
        feed_y <= d_y[23:0];
        feed_h <= d_h[31:0];
        feed_code <= d_code[3:0];
        feed_tag <= {d_tag[2], 2'b00};
      end
    end

    assign lane_valid = feed_valid;
    assign lane_y = feed_y;
    assign lane_h = feed_h;
    assign lane_code = feed_code;
    assign lane_tag = feed_tag;
  end else begin : g_two_lanes
    assign lane_valid = {d_valid, d_valid};
    assign lane_y = d_y;
    assign lane_h = d_h;
    assign lane_code = d_code;
    assign lane_tag = d_tag;
  end

  // pairs inside the lanes
  logic [3:0] lane_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count <= '0;
    end else begin
      lane_count <= lane_count + {3'b0, lane_valid[0]} - {3'b0, lane_done};
    end
  end

  // status and readiness for a new frame
  logic moving;

  assign moving = in_valid | head_valid | a_valid | a_preamble | b_valid | c_valid | d_valid | second | lane_valid[0] | (lane_count != 4'd0) | chest_busy | (|buffer_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
      busy <= 1'b0;
    end else begin
      idle <= ~moving & ~frame_open & ~frame_begin;
      busy <= moving;
    end
  end

endmodule
