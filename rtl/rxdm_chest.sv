// Channel estimator: correlates each preamble carrier with its QPSK reference
// from the x^10 + x^3 + 1 scrambler and smooths the result over three
// neighbouring carriers. A pair waits in the hold registers until the first
// carrier of the next pair has been correlated. The symbol's last pair is
// written in the cycle after the pair below it, with its top carrier repeated.
module rxdm_chest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [9:0]  in_pair,
  input  logic [47:0] in_data,
  input  logic        in_last,
  output logic        wr_valid,
  output logic        wr_bank,
  output logic [8:0]  wr_address,
  output logic [63:0] wr_data,
  output logic        busy
);

  // control
  logic correlated_valid;
  logic held_valid;
  logic held_last;
  logic write_now;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = in_valid | correlated_valid | held_valid;
  assign write_now = held_valid & (held_last | correlated_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlated_valid <= 1'b0;
      held_valid <= 1'b0;
      wr_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      correlated_valid <= in_valid;
      held_valid <= correlated_valid | (held_valid & ~held_last);
      wr_valid <= write_now;
      // high through the cycle of the last write, so a read issued after it finds the new word
      busy <= clock_enable;
    end
  end

  rxdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // scrambler, four steps a pair
  logic       first_pair;
  logic [9:0] scrambler;
  logic [9:0] scrambler_start;
  logic [9:0] scrambler_next;
  logic [3:0] reference;

  assign first_pair = in_pair == 10'd0;
  assign scrambler_start = first_pair ? 10'h3ff : scrambler;

  always_comb begin
    scrambler_next = scrambler_start;
    for (int step = 0; step < 4; step++) begin
      reference[step] = scrambler_next[9] ^ scrambler_next[2];
      scrambler_next = {scrambler_next[8:0], reference[step]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      scrambler <= scrambler_next;
    end
  end

  // correlation with the reference
  // Fourteen bits, because two carrier parts of -2048 with both signs turned give 4096.
  logic signed [13:0] correlation_i [2];
  logic signed [13:0] correlation_q [2];

  always_comb begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      logic signed [13:0] y_i;
      logic signed [13:0] y_q;
      logic signed [13:0] signed_i;
      logic signed [13:0] signed_q;
      logic signed [13:0] cross_i;
      logic signed [13:0] cross_q;
      y_i = 14'(signed'(in_data[24*carrier +: 12]));
      y_q = 14'(signed'(in_data[24*carrier + 12 +: 12]));
      signed_i = reference[2*carrier] ? -y_i : y_i;
      signed_q = reference[2*carrier + 1] ? -y_q : y_q;
      cross_i = reference[2*carrier] ? -y_q : y_q;
      cross_q = reference[2*carrier + 1] ? -y_i : y_i;
      correlation_i[carrier] = signed_i + signed_q;
      correlation_q[carrier] = cross_i - cross_q;
    end
  end

  logic signed [13:0] correlated0_i;
  logic signed [13:0] correlated0_q;
  logic signed [13:0] correlated1_i;
  logic signed [13:0] correlated1_q;
  logic [9:0]         correlated_pair;
  logic               correlated_first;
  logic               correlated_last;

  always_ff @(posedge gated_clk) begin
    correlated0_i <= correlation_i[0];
    correlated0_q <= correlation_q[0];
    correlated1_i <= correlation_i[1];
    correlated1_q <= correlation_q[1];
    correlated_pair <= in_pair;
    correlated_first <= first_pair;
    correlated_last <= in_last;
  end

  // hold registers
  logic signed [13:0] previous_i;
  logic signed [13:0] previous_q;
  logic signed [13:0] held0_i;
  logic signed [13:0] held0_q;
  logic signed [13:0] held1_i;
  logic signed [13:0] held1_q;
  logic [9:0]         held_pair;

  // The first pair of a symbol is its own lower neighbour.
  always_ff @(posedge gated_clk) begin
    if (correlated_valid) begin
      previous_i <= correlated_first ? correlated0_i : held1_i;
      previous_q <= correlated_first ? correlated0_q : held1_q;
      held0_i <= correlated0_i;
      held0_q <= correlated0_q;
      held1_i <= correlated1_i;
      held1_q <= correlated1_q;
      held_pair <= correlated_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_last <= 1'b0;
    end else if (correlated_valid) begin
      held_last <= correlated_last;
    end
  end

  // smoothing
  logic signed [13:0] upper_i;
  logic signed [13:0] upper_q;
  logic signed [15:0] smoothed0_i;
  logic signed [15:0] smoothed0_q;
  logic signed [15:0] smoothed1_i;
  logic signed [15:0] smoothed1_q;

  // The last pair repeats its top carrier in place of the next one.
  assign upper_i = held_last ? held1_i : correlated0_i;
  assign upper_q = held_last ? held1_q : correlated0_q;

  assign smoothed0_i = 16'(previous_i) + 16'(held0_i) * 2 + 16'(held1_i);
  assign smoothed0_q = 16'(previous_q) + 16'(held0_q) * 2 + 16'(held1_q);
  assign smoothed1_i = 16'(held0_i) + 16'(held1_i) * 2 + 16'(upper_i);
  assign smoothed1_q = 16'(held0_q) + 16'(held1_q) * 2 + 16'(upper_q);

  // estimate write
  always_ff @(posedge gated_clk) begin
    wr_bank <= held_pair[0];
    wr_address <= held_pair[9:1];
    wr_data <= {smoothed1_q, smoothed1_i, smoothed0_q, smoothed0_i};
  end

endmodule
