// Carrier lane: equalizes one carrier a cycle with its channel estimate and
// demaps it into up to twelve max-log soft bits. The product with the
// conjugate estimate and the estimate's power are scaled by the map's noise
// setting, clamped, and run through the piecewise-linear demapper on each
// axis. Results leave LATENCY cycles after the carrier enters, with no
// back-pressure, and the tag travels with them unchanged.
module rxdm_lane #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [23:0]          in_y,
  input  logic [31:0]          in_h,
  input  logic [3:0]           in_code,
  input  logic [12:0]          in_noise,
  input  logic                 in_robust,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [71:0]          out_soft,
  output logic [3:0]           out_count,
  output logic                 out_code_error,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 6;

  localparam logic signed [36:0] METRIC_LIMIT = 37'sd131071;
  localparam logic [39:0] POWER_LIMIT = 40'd262143;
  localparam logic signed [17:0] SOFT_LIMIT = 18'sd31;

  // threshold minus the size of the previous metric
  function automatic logic signed [17:0] next_metric(
    input logic [16:0]        threshold,
    input logic signed [17:0] previous
  );
    logic signed [17:0] level;
    level = $signed({1'b0, threshold});
    if (previous < 0) begin
      next_metric = level + previous;
    end else begin
      next_metric = level - previous;
    end
  endfunction

  function automatic logic [5:0] soft_bit(input logic signed [17:0] metric);
    if (metric > SOFT_LIMIT) begin
      soft_bit = 6'd31;
    end else if (metric < -SOFT_LIMIT) begin
      soft_bit = -6'sd31;
    end else begin
      soft_bit = metric[5:0];
    end
  endfunction

  function automatic logic signed [17:0] limit_metric(input logic signed [36:0] value);
    if (value > METRIC_LIMIT) begin
      limit_metric = 18'sd131071;
    end else if (value < -METRIC_LIMIT) begin
      limit_metric = -18'sd131071;
    end else begin
      limit_metric = value[17:0];
    end
  endfunction

  // valid pipeline and clock gate
  logic [LATENCY:1] valid;
  logic             clock_enable;
  logic             gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign clock_enable = in_valid | (|valid);

  rxdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign out_valid = valid[LATENCY];

  // soft bits per carrier
  logic [3:0] carrier_count;

  always_comb begin
    case (in_code)
      4'd1:    carrier_count = 4'd1;
      4'd2:    carrier_count = 4'd2;
      4'd3:    carrier_count = 4'd4;
      4'd4:    carrier_count = 4'd6;
      4'd5:    carrier_count = 4'd8;
      4'd6:    carrier_count = 4'd10;
      4'd7:    carrier_count = 4'd12;
      default: carrier_count = 4'd0;
    endcase
    if (in_robust && carrier_count != 4'd0) begin
      carrier_count = 4'd2;
    end
  end

  // stage 1: equalize
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;

  assign y_i = in_y[11:0];
  assign y_q = in_y[23:12];
  assign h_i = in_h[15:0];
  assign h_q = in_h[31:16];

  // Wider than the 28 and 30 bits that the estimator's words need, so that
  // any estimate written by the host (down to -32768) stays exact.
  logic signed [28:0]    equalized_i;
  logic signed [28:0]    equalized_q;
  logic [31:0]           power;
  logic [7:0]            mantissa_1;
  logic [4:0]            shift_1;
  logic [3:0]            count_1;
  logic                  reserved_1;
  logic [TAG_WIDTH-1:0]  tag_1;

  always_ff @(posedge gated_clk) begin
    equalized_i <= y_i * h_i + y_q * h_q;
    equalized_q <= y_q * h_i - y_i * h_q;
    power <= h_i * h_i + h_q * h_q;
    mantissa_1 <= in_noise[7:0];
    shift_1 <= in_noise[12:8];
    count_1 <= carrier_count;
    reserved_1 <= in_code[3];
    tag_1 <= in_tag;
  end

  // stage 2: noise mantissa
  logic signed [36:0]    weighted_i;
  logic signed [36:0]    weighted_q;
  logic [39:0]           weighted_power;
  logic [4:0]            shift_2;
  logic [3:0]            count_2;
  logic                  reserved_2;
  logic [TAG_WIDTH-1:0]  tag_2;

  always_ff @(posedge gated_clk) begin
    weighted_i <= equalized_i * $signed({1'b0, mantissa_1});
    weighted_q <= equalized_q * $signed({1'b0, mantissa_1});
    weighted_power <= power * mantissa_1;
    shift_2 <= shift_1;
    count_2 <= count_1;
    reserved_2 <= reserved_1;
    tag_2 <= tag_1;
  end

  // stage 3: noise shift and clamps
  logic signed [36:0] shifted_i;
  logic signed [36:0] shifted_q;
  logic [39:0]        shifted_power;

  assign shifted_i = weighted_i >>> shift_2;
  assign shifted_q = weighted_q >>> shift_2;
  assign shifted_power = weighted_power >> shift_2;

  logic signed [17:0]    metric0_i;
  logic signed [17:0]    metric0_q;
  logic [17:1]           scaled_power;
  logic [3:0]            count_3;
  logic                  reserved_3;
  logic [TAG_WIDTH-1:0]  tag_3;

  always_ff @(posedge gated_clk) begin
    metric0_i <= limit_metric(shifted_i);
    metric0_q <= limit_metric(shifted_q);
    if (shifted_power > POWER_LIMIT) begin
      scaled_power <= '1;
    end else begin
      scaled_power <= shifted_power[17:1];
    end
    count_3 <= count_2;
    reserved_3 <= reserved_2;
    tag_3 <= tag_2;
  end

  // stage 4: demap levels 1 and 2
  logic signed [17:0] metric1_i;
  logic signed [17:0] metric1_q;

  assign metric1_i = next_metric(scaled_power[17:1], metric0_i);
  assign metric1_q = next_metric(scaled_power[17:1], metric0_q);

  logic [5:0]            soft0_i;
  logic [5:0]            soft0_q;
  logic [5:0]            soft1_i;
  logic [5:0]            soft1_q;
  logic signed [17:0]    metric2_i;
  logic signed [17:0]    metric2_q;
  logic [14:0]           power_4;
  logic [3:0]            count_4;
  logic                  reserved_4;
  logic [TAG_WIDTH-1:0]  tag_4;

  always_ff @(posedge gated_clk) begin
    soft0_i <= soft_bit(metric0_i);
    soft0_q <= soft_bit(metric0_q);
    soft1_i <= soft_bit(metric1_i);
    soft1_q <= soft_bit(metric1_q);
    metric2_i <= next_metric({1'b0, scaled_power[17:2]}, metric1_i);
    metric2_q <= next_metric({1'b0, scaled_power[17:2]}, metric1_q);
    power_4 <= scaled_power[17:3];
    count_4 <= count_3;
    reserved_4 <= reserved_3;
    tag_4 <= tag_3;
  end

  // stage 5: demap levels 3 and 4
  logic signed [17:0] metric3_i;
  logic signed [17:0] metric3_q;

  assign metric3_i = next_metric({2'b0, power_4}, metric2_i);
  assign metric3_q = next_metric({2'b0, power_4}, metric2_q);

  logic [23:0]           soft_low_5;
  logic [5:0]            soft2_i;
  logic [5:0]            soft2_q;
  logic [5:0]            soft3_i;
  logic [5:0]            soft3_q;
  logic signed [17:0]    metric4_i;
  logic signed [17:0]    metric4_q;
  logic [12:0]           power_5;
  logic [3:0]            count_5;
  logic                  reserved_5;
  logic [TAG_WIDTH-1:0]  tag_5;

  always_ff @(posedge gated_clk) begin
    soft_low_5 <= {soft1_q, soft1_i, soft0_q, soft0_i};
    soft2_i <= soft_bit(metric2_i);
    soft2_q <= soft_bit(metric2_q);
    soft3_i <= soft_bit(metric3_i);
    soft3_q <= soft_bit(metric3_q);
    metric4_i <= next_metric({3'b0, power_4[14:1]}, metric3_i);
    metric4_q <= next_metric({3'b0, power_4[14:1]}, metric3_q);
    power_5 <= power_4[14:2];
    count_5 <= count_4;
    reserved_5 <= reserved_4;
    tag_5 <= tag_4;
  end

  // stage 6: demap level 5
  logic signed [17:0] metric5_i;
  logic signed [17:0] metric5_q;

  assign metric5_i = next_metric({4'b0, power_5}, metric4_i);
  assign metric5_q = next_metric({4'b0, power_5}, metric4_q);

  // output fields in the order I0, Q0, I1, Q1 and so on
  logic [71:0] soft_fields;
  logic [71:0] field_mask;

  assign soft_fields = {
    soft_bit(metric5_q), soft_bit(metric5_i),
    soft_bit(metric4_q), soft_bit(metric4_i),
    soft3_q, soft3_i,
    soft2_q, soft2_i,
    soft_low_5
  };

  always_comb begin
    for (int field = 0; field < 12; field++) begin
      field_mask[6*field +: 6] = {6{field < count_5}};
    end
  end

  always_ff @(posedge gated_clk) begin
    out_soft <= soft_fields & field_mask;
    out_tag <= tag_5;
  end

  // A bubble clears these, so they never show an old carrier while out_valid is low.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      out_code_error <= 1'b0;
    end else begin
      out_count <= valid[LATENCY-1] ? count_5 : 4'd0;
      out_code_error <= valid[LATENCY-1] & reserved_5;
    end
  end

endmodule
