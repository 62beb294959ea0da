// Power window of a testbench run, bound into the top
module power_window (
  input logic clk_core,
  input logic fft_valid,
  input logic fft_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAK_REPORTED = 256;

  real     from_ns = -1.0;
  real     to_ns = -1.0;
  string   dump_file = "";
  string   delay_file = "";
  int      streak = 0;
  realtime streak_start = 0.0;
  int      window_cycles = 0;
  int      window_pairs = 0;

  // Runs of accepted pairs
  always @(posedge clk_core) begin
    if (fft_valid === 1'b1 && fft_ready === 1'b1) begin
      if (streak == 0) begin
        streak_start = $realtime;
      end
      streak++;
    end else begin
      if (streak >= STREAK_REPORTED) begin
        $display("POWER STREAK %0d pairs from %0.3f to %0.3f ns", streak, streak_start, $realtime);
      end
      streak = 0;
    end
    if (from_ns >= 0.0 && $realtime > from_ns && $realtime <= to_ns) begin
      window_cycles++;
      if (fft_valid === 1'b1 && fft_ready === 1'b1) begin
        window_pairs++;
      end
    end
  end

  // Delays, then the dump of the top's nets over the window. Both name the bench's instance
  // rxdm_tb.dut, since a bound module has no name for its own parent.
  initial begin
    if ($value$plusargs("power_sdf=%s", delay_file)) begin
      $sdf_annotate(delay_file, rxdm_tb.dut);
      $display("POWER DELAYS %s", delay_file);
    end
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $fatal(1, "POWER WINDOW needs +power_from_ns and a later +power_to_ns");
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(1, rxdm_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW %0.3f to %0.3f ns, %0d pairs accepted in %0d core cycles", from_ns, to_ns,
               window_pairs, window_cycles);
      $finish;
    end
  end

endmodule
