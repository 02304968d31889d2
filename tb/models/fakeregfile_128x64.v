// Simulation model of the kit's fakeregfile_128x64 with its LEF pin names.
// A read of the word that is written on the same edge returns the word
// inverted, so that any reliance on that case fails. +stuck_inst=TEXT,
// +stuck_bit=N and +stuck_value=V hold bit N of every read at V in the
// instances whose path contains TEXT.
module fakeregfile_128x64 (
  input             rclk,
  input      [6:0]  raddr_in,
  input             ren_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg        stuck;
  integer    stuck_bit;
  integer    stuck_value;
  reg [8*256-1:0] stuck_inst;
  reg [8*256-1:0] path;

  // substring test on packed strings
  function automatic contains(input [8*256-1:0] text, input [8*256-1:0] part);
    integer text_len;
    integer part_len;
    integer start;
    integer index;
    reg     same;
    begin
      text_len = 0;
      part_len = 0;
      for (index = 0; index < 256; index = index + 1) begin
        if (text[8*index +: 8] != 0) text_len = index + 1;
        if (part[8*index +: 8] != 0) part_len = index + 1;
      end
      contains = 0;
      for (start = 0; start + part_len <= text_len && part_len > 0; start = start + 1) begin
        same = 1;
        for (index = 0; index < part_len; index = index + 1) begin
          if (text[8*(start+index) +: 8] != part[8*index +: 8]) same = 0;
        end
        if (same) contains = 1;
      end
    end
  endfunction

  initial begin
    stuck = 0;
    stuck_bit = 0;
    stuck_value = 0;
    stuck_inst = 0;
    $sformat(path, "%m");
    if ($value$plusargs("stuck_inst=%s", stuck_inst)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
      stuck = contains(path, stuck_inst);
      if (stuck) $display("fakeregfile_128x64 %m: bit %0d stuck at %0d", stuck_bit, stuck_value);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~mem[raddr_in];
      end else if (stuck) begin
        rdata_out <= (mem[raddr_in] & ~(64'd1 << stuck_bit)) | ({63'd0, stuck_value[0]} << stuck_bit);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
