// Simulation model of the kit's fakeregfile_64x64 with its LEF pin names.
// A read of the word that is written on the same edge returns the word
// inverted, so that any reliance on that case fails. +stuck_inst=TEXT,
// +stuck_bit=N and +stuck_value=V hold bit N of every read at V in the
// instances whose path contains TEXT. A BIST run is followed at the pins
// and any edge off its sequence is an error. A pause of rclk ends the run
// being followed.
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

  // BIST run monitor. A run is known by its first element, zeros written to
  // every word in ascending order on consecutive edges. From there on each
  // edge must show the next step of the memory BIST: 14 elements of 129
  // steps, where step s reads address s and writes address s-1 (counted from
  // the top in the two down elements), and this macro takes only the steps
  // whose address it holds. The LFSR's bit order is not given, so its words
  // may step in either direction, but every word must follow from the one
  // before and the first must be the seed. BIST-active holds the macro's
  // clock gates open for the whole run, so rclk runs without a pause until
  // the run ends. A core reset stops a run and clears BIST-active, and the
  // gate then closes. So an rclk edge that comes more than one and a half
  // periods after the edge before it (the period of the edges before that)
  // ends the run being followed, and the monitor looks for the first
  // element of a new run. A run that leaves its sequence with rclk running
  // is an error.
  localparam integer MONITOR_WORDS = 64;
  localparam [63:0]  LFSR_SEED = 64'h0123_4567_89AB_CDEF;

  integer run_element;
  integer run_step;
  integer run_lfsr_direction;
  integer runs_followed;
  integer runs_dropped;
  reg [63:0] run_last_word;
  realtime   rclk_last_edge;
  realtime   rclk_period;

  function automatic [63:0] lfsr_up(input [63:0] state);
    lfsr_up = {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
  endfunction

  function automatic [63:0] lfsr_down(input [63:0] state);
    lfsr_down = {state[0] ^ state[1] ^ state[3] ^ state[4], state[63:1]};
  endfunction

  function automatic [63:0] march_word(input integer element, input integer address);
    reg [63:0] background;
    begin
      background = (element >= 6) ? (address % 2 == 1 ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555) : 64'd0;
      march_word = (element % 6 == 1 || element % 6 == 3) ? ~background : background;
    end
  endfunction

  // one edge of element 0, the zeros written up
  function automatic first_element_step(input integer step);
    begin
      if (step < 1 || step > MONITOR_WORDS)
        first_element_step = (ren_in === 1'b0) && (wen_in === 1'b0);
      else
        first_element_step = (ren_in === 1'b0) && (wen_in === 1'b1) && (waddr_in === step - 1) &&
                             (wdata_in === 64'd0) && (wmask_in === {64{1'b1}});
    end
  endfunction

  task automatic run_mismatch(input [8*48-1:0] what);
    begin
      $display("ERROR %m: BIST element %0d step %0d: %0s (ren %b raddr %0d wen %b waddr %0d wdata %h)",
               run_element, run_step, what, ren_in, raddr_in, wen_in, waddr_in, wdata_in);
      $error("BIST sequence at the register-file pins");
      run_element = -1;
      run_step = 0;
    end
  endtask

  initial begin
    run_element = -1;
    run_step = 0;
    run_lfsr_direction = 0;
    runs_followed = 0;
    runs_dropped = 0;
    run_last_word = 64'd0;
    rclk_last_edge = -1.0;
    rclk_period = 0.0;
  end

  always @(posedge rclk) begin : bist_monitor
    integer march;
    integer reads;
    integer writes;
    integer down;
    integer read_address;
    integer write_address;
    integer read_due;
    integer write_due;
    reg [63:0] word;
    reg [63:0] expected;

    // rclk pause
    if (rclk_last_edge >= 0.0 && rclk_period > 0.0 && $realtime - rclk_last_edge > 1.5 * rclk_period) begin
      if (run_element >= 0) runs_dropped = runs_dropped + 1;
      run_element = -1;
      run_step = 0;
    end
    if (rclk_last_edge >= 0.0) rclk_period = $realtime - rclk_last_edge;
    rclk_last_edge = $realtime;

    if (run_element < 0) begin
      // searching: run_step counts the steps of element 0 seen so far
      if (first_element_step(run_step + 1)) begin
        run_step = run_step + 1;
      end else begin
        run_step = first_element_step(1) ? 1 : 0;
      end
      if (run_step == 128) begin
        run_element = 1;
        run_step = 0;
      end
    end else begin
      march = run_element < 12;
      reads = march ? (run_element % 6 != 0) : (run_element == 13);
      writes = march ? (run_element % 6 != 5) : (run_element == 12);
      down = march && (run_element % 6 == 3 || run_element % 6 == 4);
      read_address = down ? 127 - run_step : run_step;
      write_address = down ? 128 - run_step : run_step - 1;
      read_due = reads && run_step < 128 && read_address < MONITOR_WORDS;
      write_due = writes && run_step >= 1 && write_address < MONITOR_WORDS;

      if (ren_in !== read_due[0] || (read_due && raddr_in !== read_address))
        run_mismatch(read_due ? "read expected" : "read where none is due");
      else if (wen_in !== write_due[0] || (write_due && (waddr_in !== write_address || wmask_in !== {64{1'b1}})))
        run_mismatch(write_due ? "write expected" : "write where none is due");
      else if (write_due && march) begin
        if (wdata_in !== march_word(run_element, write_address)) run_mismatch("March data");
      end else if (write_due) begin
        word = wdata_in;
        if (write_address == 0) begin
          if (word !== LFSR_SEED) run_mismatch("first LFSR word is not the seed");
          run_lfsr_direction = 0;
        end else if (run_lfsr_direction == 0) begin
          if (word === lfsr_up(run_last_word)) run_lfsr_direction = 1;
          else if (word === lfsr_down(run_last_word)) run_lfsr_direction = 2;
          else run_mismatch("LFSR word");
        end else begin
          expected = (run_lfsr_direction == 1) ? lfsr_up(run_last_word) : lfsr_down(run_last_word);
          if (word !== expected) run_mismatch("LFSR word");
        end
        run_last_word = word;
      end

      if (run_element >= 0) begin
        run_step = run_step + 1;
        if (run_step == 129) begin
          run_step = 0;
          run_element = run_element + 1;
        end
        if (run_element == 14) begin
          if (runs_followed == 0) $display("INFO %m: BIST run followed at the pins");
          runs_followed = runs_followed + 1;
          run_element = -1;
        end
      end
    end
  end

endmodule
