// Two-port 64x64 register file with the BIST port mux and the BIST read compare
module iwb_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [5:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,
  input  logic [5:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_active,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_ren,
  input  logic [5:0]  bist_waddr,
  input  logic        bist_wen,
  input  logic [63:0] bist_wdata,
  input  logic        bist_compare,
  input  logic [63:0] bist_expect,
  output logic        bist_fail
);

  logic [5:0]  macro_raddr;
  logic        macro_ren;
  logic [5:0]  macro_waddr;
  logic        macro_wen;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        rclk;
  logic        wclk;

  // port select
  assign macro_raddr = bist_active ? bist_raddr : raddr;
  assign macro_ren   = bist_active ? bist_ren   : ren;
  assign macro_waddr = bist_active ? bist_waddr : waddr;
  assign macro_wen   = bist_active ? bist_wen   : wen;
  assign macro_wdata = bist_active ? bist_wdata : wdata;
  assign macro_wmask = bist_active ? '1         : wmask;

  // Each port's clock runs only for that port's own access. BIST-active holds
  // both open through a run, so bist mode times a free clock at the pins.
  iwb_clock_gate #(
    .DRIVE (8)
  ) u_rclk_gate (
    .clk         (clk),
    .enable      (macro_ren || bist_active),
    .test_enable (scan_en),
    .gated_clk   (rclk)
  );

  iwb_clock_gate #(
    .DRIVE (8)
  ) u_wclk_gate (
    .clk         (clk),
    .enable      (macro_wen || bist_active),
    .test_enable (scan_en),
    .gated_clk   (wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rdata_out (rdata),
    .wclk      (wclk),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // BIST compare
  always_ff @(posedge clk) begin
    bist_fail <= bist_compare && (rdata != bist_expect);
  end

endmodule
