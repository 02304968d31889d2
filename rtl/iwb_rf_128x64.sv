// Two-port 128x64 register file with the BIST port mux and the BIST read compare
module iwb_rf_128x64 (
  input  logic        clk,
  input  logic [6:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,
  input  logic [6:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_active,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_ren,
  input  logic [6:0]  bist_waddr,
  input  logic        bist_wen,
  input  logic [63:0] bist_wdata,
  input  logic        bist_compare,
  input  logic [63:0] bist_expect,
  output logic        bist_fail
);

  logic [6:0]  macro_raddr;
  logic        macro_ren;
  logic [6:0]  macro_waddr;
  logic        macro_wen;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // port select
  assign macro_raddr = bist_active ? bist_raddr : raddr;
  assign macro_ren   = bist_active ? bist_ren   : ren;
  assign macro_waddr = bist_active ? bist_waddr : waddr;
  assign macro_wen   = bist_active ? bist_wen   : wen;
  assign macro_wdata = bist_active ? bist_wdata : wdata;
  assign macro_wmask = bist_active ? '1         : wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rdata_out (rdata),
    .wclk      (clk),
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
