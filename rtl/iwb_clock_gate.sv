// Clock gate; synthesis replaces this module with the kit's integrated clock gate
module iwb_clock_gate #(
  // cell drive in the synthesis view: 1 for a register bank, 8 for a register-file clock pin
  /* verilator lint_off UNUSEDPARAM */
  parameter int DRIVE = 1
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
