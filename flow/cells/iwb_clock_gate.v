// Synthesis view of iwb_clock_gate: the kit's integrated clock gate
module iwb_clock_gate #(
  parameter integer DRIVE = 1
) (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // A 25 fF register-file clock pin behind an ICGx1 sees a 357 ps edge at SS,
  // past the pin's 227 ps table, so the gates at the macros are ICGx8DC.
  generate
    if (DRIVE == 8) begin : g_cell
      ICGx8DC_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
      );
    end else begin : g_cell
      ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
      );
    end
  endgenerate

endmodule
