// Estimate bank reads of payload pairs, bound into rxdm_2lane for the estimate check
module estimate_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic       pair_valid,
  input logic       pair_bank,
  input logic [7:0] pair_code,
  input logic [1:0] bank_enable,
  input logic [1:0] bank_read
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  int unsigned unused_pairs = 0;
  int unsigned two_unused_codes = 0;
  int unsigned reserved_pairs = 0;
  int unsigned reads = 0;
  int unsigned faults = 0;

  function automatic bit used(input logic [3:0] code);
    return code >= 4'd1 && code <= 4'd7;
  endfunction

  function automatic void fault(input string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $error("ESTIMATE CHECK FAIL: %s (%0.2f ns)", message, $realtime);
    end
  endfunction

  logic reading;

  // Only the pair's own bank is judged. The pair holds it against the host, so any read of it in
  // that cycle is a fault, while the other bank may serve the host.
  assign reading = bank_enable[pair_bank] & bank_read[pair_bank];

  // Stage A and the macro enables settle after the clock edge, so we sample on the falling edge.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && pair_valid === 1'b1) begin
      if ($isunknown({pair_bank, pair_code})) begin
        fault($sformatf("a payload pair has bank %b and codes %h", pair_bank, pair_code));
      end else if (!used(pair_code[3:0]) && !used(pair_code[7:4])) begin
        unused_pairs++;
        if (pair_code[3] || pair_code[7]) begin
          reserved_pairs++;
        end else begin
          two_unused_codes++;
        end
        if (reading !== 1'b0) begin
          fault($sformatf("estimate bank %0d is read in the cycle of a pair with codes %0d and %0d, neither used (read enable %b)",
                          pair_bank, pair_code[3:0], pair_code[7:4], reading));
        end
      end else begin
        reads++;
        if (reading !== 1'b1) begin
          fault($sformatf("estimate bank %0d is not read for a pair with codes %0d and %0d (read enable %b)",
                          pair_bank, pair_code[3:0], pair_code[7:4], reading));
        end
      end
    end
  end

  // verdict
  final begin
    $display("ESTIMATE CHECK: %0d pairs without a used carrier checked (%0d with a reserved code, %0d with two unused codes), %0d estimate reads of other pairs checked, %0d faults",
             unused_pairs, reserved_pairs, two_unused_codes, reads, faults);
    if (unused_pairs == 0) begin
      $error("ESTIMATE CHECK FAIL: no pair without a used carrier was checked");
    end
    if ($test$plusargs("estimate_reserved") && reserved_pairs == 0) begin
      $error("ESTIMATE CHECK FAIL: no pair with a reserved code and no used carrier was checked");
    end
  end

endmodule

// The synthesized netlist is flat and keeps the registers' names, escaped.
`ifdef ESTIMATE_CHECK_NETLIST
bind rxdm_2lane estimate_read_check estimate_check (
  .clk         (clk_core),
  .rst_n       (\u_core_reset.second_stage ),
  .pair_valid  (\u_input.a_valid ),
  .pair_bank   (\u_input.a_pair[0] ),
  .pair_code   ({\u_input.a_code[7] , \u_input.a_code[6] , \u_input.a_code[5] , \u_input.a_code[4] ,
                 \u_input.a_code[3] , \u_input.a_code[2] , \u_input.a_code[1] , \u_input.a_code[0] }),
  .bank_enable ({\u_chest_ram1.u_macro .A_MEN, \u_chest_ram0.u_macro .A_MEN}),
  .bank_read   ({\u_chest_ram1.u_macro .A_REN, \u_chest_ram0.u_macro .A_REN})
);
`else
bind rxdm_2lane estimate_read_check estimate_check (
  .clk         (clk_core),
  .rst_n       (core_rst_n),
  .pair_valid  (u_input.a_valid),
  .pair_bank   (u_input.a_pair[0]),
  .pair_code   (u_input.a_code),
  .bank_enable ({u_chest_ram1.u_macro.A_MEN, u_chest_ram0.u_macro.A_MEN}),
  .bank_read   ({u_chest_ram1.u_macro.A_REN, u_chest_ram0.u_macro.A_REN})
);
`endif
