module rxdm_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      out <= 1'b0;
    end else begin
      first_stage <= in;
      out <= first_stage;
    end
  end

endmodule
