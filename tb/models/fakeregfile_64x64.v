// Simulation model of the kit's fakeregfile_64x64 with its LEF pin names.
// A read of the word that is written on the same edge returns the word
// inverted, so that any reliance on that case fails. +stuck_inst=TEXT,
// +stuck_bit=N and +stuck_value=V hold bit N of every read at V in the
// instances whose path contains TEXT.
//
// In four-state simulation an unknown pin is never taken as low. An unknown
// write enable or address writes X into every bit that the write could have
// changed, in every word it could have reached, and an unknown read enable or
// address, or a write of unknown reach on the read word, reads X. Two-state
// simulators see none of this and get the plain behaviour above.
module fakeregfile_64x64 (
  input             rclk,
  input      [5:0]  raddr_in,
  input             ren_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input      [5:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  reg        stuck;
  integer    stuck_bit;
  integer    stuck_value;
  reg [8*256-1:0] stuck_inst;
  reg [8*256-1:0] path;

  // edges that took an unknown enable, or an unknown address while enabled
  integer unknown_writes;
  integer unknown_reads;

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
    unknown_writes = 0;
    unknown_reads = 0;
    $sformat(path, "%m");
    if ($value$plusargs("stuck_inst=%s", stuck_inst)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
      stuck = contains(path, stuck_inst);
      if (stuck) $display("fakeregfile_64x64 %m: bit %0d stuck at %0d", stuck_bit, stuck_value);
    end
  end

  // A word that an unknown write may reach keeps the bits that the write
  // would leave as they are and takes X in the rest.
  function automatic [63:0] blur(input [63:0] word, input [63:0] written);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        blur[bit_index] = (word[bit_index] === written[bit_index]) ? word[bit_index] : 1'bx;
      end
    end
  endfunction

  // address equal to index for some value of its unknown bits
  function automatic may_match(input [5:0] address, input [5:0] index);
    integer bit_index;
    begin
      may_match = 1;
      for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
        if ((address[bit_index] ^ index[bit_index]) === 1'b1) may_match = 0;
      end
    end
  endfunction

  integer word;

  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      unknown_writes <= unknown_writes + 1;
      for (word = 0; word < 64; word = word + 1) begin
        if (may_match(waddr_in, 6'(word))) begin
          mem[word] <= blur(mem[word], (mem[word] & ~wmask_in) | (wdata_in & wmask_in));
        end
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      unknown_reads <= unknown_reads + 1;
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      if (wen_in === 1'b1 && waddr_in === raddr_in) begin
        rdata_out <= ~mem[raddr_in];
      end else if (wen_in !== 1'b0 && may_match(waddr_in, raddr_in)) begin
        rdata_out <= {64{1'bx}};
      end else if (stuck) begin
        rdata_out <= (mem[raddr_in] & ~(64'd1 << stuck_bit)) | ({63'd0, stuck_value[0]} << stuck_bit);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
