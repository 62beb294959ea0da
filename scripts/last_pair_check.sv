// LAST_PAIR rule of ECO 1, bound into the patched RTL for the rule check
module last_pair_check (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [9:0]  in_pair,
  input logic [1:0]  in_sym,
  input logic [9:0]  expected,
  input logic        frame_open,
  input logic        frame_begin,
  input logic        issue_payload,
  input logic        head_frame_last,
  input logic        access_start,
  input logic        register_write,
  input logic        select_last_pair,
  input logic        select_status,
  input logic [31:0] write_data,
  input logic [31:0] read_data,
  input logic [9:0]  last_pair,
  input logic        held_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  // our own copy of the rule
  logic [9:0]  rule_last_pair = 10'd1023;
  logic [9:0]  rule_held_value = '0;
  bit          rule_held = 1'b0;
  bit          undrained = 1'b0;
  bit          armed = 1'b0;

  int unsigned cycle = 0;
  int unsigned faults = 0;
  int unsigned writes = 0;
  int unsigned applied_at_once = 0;
  int unsigned applied_from_hold = 0;
  int unsigned dropped_by_reset = 0;

  // colliding cases
  int unsigned write_while_held = 0;
  int unsigned write_in_apply_cycle = 0;
  int unsigned reset_while_held = 0;
  int unsigned write_first_after_reset = 0;
  int unsigned write_at_frame_start = 0;
  bit          first_access = 1'b0;

  // waits
  bit          held_over_close = 1'b0;
  int unsigned close_cycle = 0;
  int unsigned longest_wait_after_close = 0;
  int unsigned longest_drain = 0;

  function automatic void fault(input string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $error("LAST PAIR CHECK FAIL: %s (%0.2f ns)", message, $realtime);
    end
  endfunction

  logic take;
  logic at_last;
  logic close;
  logic boundary;
  logic write;

  assign take = in_valid & (in_sym == 2'd0 | (in_sym == 2'd1 | in_sym == 2'd2) & frame_open) & (in_pair == expected);
  assign at_last = (in_pair == last_pair);
  assign close = take & (in_sym == 2'd2) & at_last;
  assign boundary = ~frame_open & ~frame_begin & ~undrained & (take ? at_last : (expected == 10'd0));
  assign write = register_write & select_last_pair;

  // A host request raised in the first clk_host cycle after a core reset starts its access within
  // eight clk_core cycles of the synchronized release.
  localparam int FIRST_ACCESS_CYCLES = 8;

  int unsigned release_cycle = 0;

  always @(posedge rst_n) begin
    first_access = 1'b1;
    release_cycle = cycle;
  end

  // The check starts with the first reset, because the reset synchronizer may start low
  // without a falling edge.
  always @(negedge rst_n) begin
    armed = 1'b1;
    if (rule_held) begin
      reset_while_held++;
      dropped_by_reset++;
    end
  end

  // LAST_PAIR sits on a gated clock, so we sample on the falling edge, after it has settled.
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      rule_last_pair = 10'd1023;
      rule_held = 1'b0;
      undrained = 1'b0;
      held_over_close = 1'b0;
    end else if (armed && rst_n === 1'b1) begin
      // state left by the previous cycle
      if (last_pair !== rule_last_pair) begin
        fault($sformatf("LAST_PAIR is %0d, the rule gives %0d", last_pair, rule_last_pair));
        rule_last_pair = last_pair;
      end
      if (held_valid !== rule_held) begin
        fault($sformatf("the held flag is %0d, the rule gives %0d", held_valid, rule_held));
      end
      if (select_status && read_data[10] !== rule_held) begin
        fault($sformatf("STATUS bit 10 reads %0d with the held flag %0d", read_data[10], rule_held));
      end

      if (access_start && first_access) begin
        first_access = 1'b0;
        if (cycle - release_cycle <= FIRST_ACCESS_CYCLES) begin
          write_first_after_reset += write;
        end
      end
      if (write && frame_begin) begin
        write_at_frame_start++;
      end
      if (write && rule_held) begin
        if (boundary) begin
          write_in_apply_cycle++;
        end else begin
          write_while_held++;
        end
      end

      // next state
      if (write) begin
        writes++;
        if (boundary) begin
          rule_last_pair = write_data[9:0];
          rule_held = 1'b0;
          applied_at_once++;
        end else begin
          rule_held_value = write_data[9:0];
          rule_held = 1'b1;
        end
      end else if (rule_held && boundary) begin
        rule_last_pair = rule_held_value;
        rule_held = 1'b0;
        applied_from_hold++;
        if (held_over_close && cycle - close_cycle > longest_wait_after_close) begin
          longest_wait_after_close = cycle - close_cycle;
        end
      end
      if (!rule_held) begin
        held_over_close = 1'b0;
      end

      // The closed frame's last pair waits in the input queue until it issues.
      if (close) begin
        undrained = 1'b1;
        close_cycle = cycle;
        held_over_close = rule_held;
      end else if (issue_payload && head_frame_last) begin
        undrained = 1'b0;
        if (cycle - close_cycle > longest_drain) begin
          longest_drain = cycle - close_cycle;
        end
      end
    end
  end

  // verdict
  final begin
    $display("LAST PAIR CHECK: %0d writes, %0d took effect at once, %0d later from the hold, %0d dropped by a core reset; write while held %0d, write in the apply cycle %0d, core reset while held %0d, write first after a core reset %0d, write as a frame starts %0d; longest wait after a frame closed %0d cycles, longest drain %0d cycles; %0d faults",
             writes, applied_at_once, applied_from_hold, dropped_by_reset, write_while_held, write_in_apply_cycle,
             reset_while_held, write_first_after_reset, write_at_frame_start, longest_wait_after_close, longest_drain, faults);
    if ($test$plusargs("last_pair_cases")
        && (write_while_held == 0 || write_in_apply_cycle == 0 || reset_while_held == 0 || write_first_after_reset == 0)) begin
      $error("LAST PAIR CHECK FAIL: a colliding case was never hit");
    end
  end

endmodule

bind rxdm last_pair_check rule_check (
  .clk              (clk_core),
  .rst_n            (core_rst_n),
  .in_valid         (u_input.in_valid),
  .in_pair          (u_input.in_pair),
  .in_sym           (u_input.in_sym),
  .expected         (u_input.expected),
  .frame_open       (frame_open),
  .frame_begin      (frame_begin),
  .issue_payload    (u_input.issue_payload),
  .head_frame_last  (u_input.head_frame_last),
  .access_start     (u_regs.start),
  .register_write   (u_regs.register_write),
  .select_last_pair (u_regs.select_last_pair),
  .select_status    (u_regs.select_status),
  .write_data       (u_regs.acc_wdata),
  .read_data        (u_regs.acc_rdata),
  .last_pair        (last_pair),
  .held_valid       (u_regs.held_valid)
);
