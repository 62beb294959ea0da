// Robust buffer reads of rxdm_combine, bound into the RTL for the read check
module combine_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       stage2_valid,
  input logic       stage2_forward,
  input logic       stage2_buffer,
  input logic       drain2_valid,
  input logic       drain2_buffer,
  input logic [2:0] drain2_count,
  input logic       buffer0_read_enable,
  input logic       buffer1_read_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  logic [1:0]  enabled_one_before = '0;
  logic [1:0]  enabled_two_before = '0;
  int unsigned reads = 0;
  int unsigned faults = 0;

  function automatic void take(input string stage, input logic buffer);
    reads++;
    if (enabled_two_before[buffer] !== 1'b1) begin
      faults++;
      if (faults <= REPORT_LIMIT) begin
        $error("READ CHECK FAIL: %s takes buffer %0d data without a read enabled two cycles before (%0.2f ns)",
               stage, buffer, $realtime);
      end
    end
  endfunction

  // The combiner's registers run on the gated clock, so we sample on the falling edge, after they
  // have settled.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (stage2_valid && !stage2_forward) begin
        take("sum update", stage2_buffer);
      end
      if (drain2_valid && drain2_count != 3'd0) begin
        take("drain", drain2_buffer);
      end
    end

    enabled_two_before <= enabled_one_before;
    enabled_one_before <= {buffer1_read_enable, buffer0_read_enable};
  end

  // verdict
  final begin
    $display("READ CHECK: %0d robust buffer reads checked, %0d without a read enabled two cycles before", reads, faults);
    if (reads == 0) begin
      $error("READ CHECK FAIL: no robust buffer read was taken");
    end
  end

endmodule

bind rxdm_combine combine_read_check read_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .stage2_valid        (stage2_valid),
  .stage2_forward      (stage2_forward),
  .stage2_buffer       (stage2_buffer),
  .drain2_valid        (drain2_valid),
  .drain2_buffer       (drain2_buffer),
  .drain2_count        (drain2_count),
  .buffer0_read_enable (buffer0_read_enable),
  .buffer1_read_enable (buffer1_read_enable)
);
