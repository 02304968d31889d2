// Multi-stage synchronizer for single-bit or level signals
module iwb_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_q [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        sync_q[stage] <= '0;
      end
    end else begin
      sync_q[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        sync_q[stage] <= sync_q[stage-1];
      end
    end
  end

  assign q = sync_q[STAGES-1];

endmodule
