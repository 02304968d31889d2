// Core reset synchronizer. Both the assertion and the release of rst_n are
// synchronized, because the core flops take reset through their data inputs;
// an asynchronous assertion could land inside a setup window. ready_allow
// falls one cycle before core_rst_n and rises with it, so the PCIe
// port never takes a beat into logic that is in reset.
module iwb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic ready_allow
);

  logic [2:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], rst_n};
  end

  // scan bypass
  assign core_rst_n  = test_mode ? rst_n : stage_q[2];
  assign ready_allow = stage_q[1] && stage_q[2];

endmodule
