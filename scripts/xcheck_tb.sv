// Four-state check of rxdm: no unknown control output after both resets
module rxdm_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam real HOST_START_NS = 3.1;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int TAIL_CYCLES = 3000;
  localparam int WAIT_LIMIT = 20000;
  localparam int REPORT_LIMIT = 10;

  logic         clk_core = 1'b0;
  logic         clk_host = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_host_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         fft_valid = 1'b0;
  logic         fft_ready;
  logic [47:0]  fft_data = '0;
  logic [9:0]   fft_pair = '0;
  logic [1:0]   fft_sym = '0;
  logic         fc_valid = 1'b0;
  logic         fc_ready;
  logic [11:0]  fc_link_id = '0;
  logic [3:0]   fc_map_index = '0;
  logic [1:0]   fc_robust = '0;
  logic         sb_valid;
  logic         sb_ready = 1'b0;
  logic [143:0] sb_data;
  logic [4:0]   sb_count;
  logic         sb_last;
  logic         host_req = 1'b0;
  logic         host_we = 1'b0;
  logic [15:0]  host_addr = '0;
  logic [31:0]  host_wdata = '0;
  logic         host_ack;
  logic [31:0]  host_rdata;

  rxdm dut (.*);

  // clocks
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(HOST_START_NS);
    forever #(HOST_PERIOD_NS / 2) clk_host = ~clk_host;
  end

  // checks
  bit checking = 1'b0;
  bit stalled = 1'b0;
  int unknowns = 0;
  int core_cycles = 0;
  int beats = 0;

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("%t: %s is unknown", $realtime, what);
    end
  endfunction

  // Outputs are sampled on the falling edge, half a cycle after they change.
  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(fft_ready)) unknown("fft_ready");
      if ($isunknown(fc_ready)) unknown("fc_ready");
      if ($isunknown(sb_valid)) unknown("sb_valid");
      if ($isunknown(sb_last)) unknown("sb_last");
      if ($isunknown(sb_count)) unknown($sformatf("sb_count (%b)", sb_count));
      if (sb_valid === 1'b1 && $isunknown(sb_data)) unknown("sb_data while sb_valid is high");
      if (sb_valid === 1'b1 && sb_ready) beats++;
    end
  end

  always @(negedge clk_host) begin
    if (checking && $isunknown(host_ack)) unknown("host_ack");
  end

  // The decoder stalls one cycle in four, so beats are also held.
  always @(negedge clk_core) begin
    sb_ready = (core_cycles % 4) != 3;
  end

  // stimulus items, each started on a falling clk_core edge
  task automatic wait_accept(string what, bit frame_control);
    int cycles = 0;
    while ((frame_control ? fc_ready : fft_ready) !== 1'b1) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        $display("%s not accepted after %0d cycles", what, WAIT_LIMIT);
        stalled = 1'b1;
        verdict();
      end
    end
    @(negedge clk_core);
  endtask

  task automatic host_access(logic write, logic [15:0] address, logic [31:0] data);
    int cycles = 0;
    @(negedge clk_host);
    host_req = 1'b1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    while (host_ack !== 1'b1) begin
      @(negedge clk_host);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        $display("host access to %h not acknowledged after %0d host cycles", address, WAIT_LIMIT);
        stalled = 1'b1;
        verdict();
      end
    end
    host_req = 1'b0;
    while (host_ack !== 1'b0) begin
      @(negedge clk_host);
    end
    @(negedge clk_core);
  endtask

  task automatic run_stimulus(string path);
    int file;
    string line;
    string tag;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", tag) != 1 || tag[0] == "#") continue;
      void'($sscanf(line, "%s %h %h %h", tag, first, second, third));
      case (tag)
        "W": host_access(1'b1, first[15:0], second[31:0]);
        "R": host_access(1'b0, first[15:0], '0);
        "F": begin
          fft_valid = 1'b1;
          fft_sym = first[1:0];
          fft_pair = second[9:0];
          fft_data = third[47:0];
          wait_accept("FFT pair", 1'b0);
          fft_valid = 1'b0;
        end
        "C": begin
          fc_valid = 1'b1;
          fc_link_id = first[11:0];
          fc_map_index = second[3:0];
          fc_robust = third[1:0];
          wait_accept("frame-control word", 1'b1);
          fc_valid = 1'b0;
        end
        "D": repeat (first) @(negedge clk_core);
        "M": ;
        default: begin
          $error("unknown stimulus item '%s'", tag);
          $finish;
        end
      endcase
    end
    $fclose(file);
  endtask

  function automatic void verdict();
    $display("%0d clk_core cycles checked, %0d beats taken, %0d unknown values", core_cycles, beats, unknowns);
    if (unknowns != 0 || stalled) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endfunction

  // reset, traffic and verdict
  initial begin
    string path;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("stim=%s", path)) begin
      $error("no +stim=FILE given");
      $finish;
    end

    repeat (RESET_CYCLES) @(negedge clk_core);
    @(negedge clk_host);
    rst_host_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    run_stimulus(path);
    repeat (TAIL_CYCLES) @(negedge clk_core);
    verdict();
  end

endmodule
