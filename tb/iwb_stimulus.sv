// PCIe write stimulus for the Punakha-IWB testbench
package iwb_stimulus_pkg;

  typedef struct {
    bit           sop;
    bit           eop;
    logic [47:0]  addr;
    logic [511:0] data;
    logic [63:0]  be;
    logic [15:0]  rid;
    bit           ro;
    int unsigned  gap;
  } pcie_beat_t;

  class iwb_stimulus;
    pcie_beat_t      queue[$];
    longint unsigned state;
    int unsigned     errors;
    bit              track_data;
    logic [511:0]    last_data[logic [41:0]];

    // traffic profile of random_write
    logic [41:0]     pool[$];
    int unsigned     pool_pct;
    int unsigned     strict_pct;
    int unsigned     max_beats;
    int unsigned     unaligned_pct;
    int unsigned     partial_pct;
    int unsigned     hole_pct;
    int unsigned     empty_line_pct;
    int unsigned     gap_max;
    int unsigned     gap_pct;
    int unsigned     beat_gap_pct;

    function new(longint unsigned seed);
      state = seed | 64'd1;
      errors = 0;
      track_data = 1;
      default_profile();
    endfunction

    // xorshift64
    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function logic [511:0] random_data();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next();
      return value;
    endfunction

    function logic [41:0] random_line();
      return 42'(next());
    endfunction

    // set index: XOR fold of the line address in 6-bit chunks
    static function logic [5:0] set_of(logic [41:0] line);
      logic [5:0] index;
      index = '0;
      for (int c = 0; c < 7; c++) index ^= line[6*c +: 6];
      return index;
    endfunction

    static function logic [41:0] line_in_set(logic [5:0] index, logic [41:0] line);
      line[5:0] = '0;
      line[5:0] = index ^ set_of(line);
      return line;
    endfunction

    // Queue one PCIe write. Payload position p goes to addr + p; positions
    // past the payload and the unused bytes of the first and last dwords are
    // disabled. A data byte never repeats the previous value written to its
    // address, so a merged and an unmerged outcome never look alike.
    function void queue_write(logic [47:0] addr, int unsigned dwords, logic [3:0] first_be, logic [3:0] last_be,
                              bit ro, logic [15:0] rid, int unsigned gap, int unsigned holes = 0,
                              bit empty_first_line = 0);
      pcie_beat_t  beat;
      int unsigned beats;
      int unsigned position;
      int unsigned dword;
      logic [47:0] byte_addr;
      logic [41:0] line;
      logic [7:0]  value;
      bit          enable;

      beats = (dwords * 4 + 63) / 64;
      // keep every payload position inside the write's 4 KB page
      while (int'(addr[11:0]) + 64 * beats > 4096) addr = addr - 48'd64;
      if (addr[1:0] != 2'b00 || dwords == 0 || beats > 64) begin
        errors++;
        $display("ERROR stimulus: bad write at %h, %0d dwords", addr, dwords);
      end
      for (int b = 0; b < beats; b++) begin
        beat.sop = (b == 0);
        beat.eop = (b == beats - 1);
        beat.addr = addr;
        beat.rid = rid;
        beat.ro = ro;
        beat.gap = (b == 0) ? gap : ((beat_gap_pct != 0 && below(100) < beat_gap_pct) ? 1 + below(3) : 0);
        beat.data = random_data();
        beat.be = '0;
        for (int i = 0; i < 64; i++) begin
          position = 64 * b + i;
          if (position >= 4 * dwords) continue;
          dword = position / 4;
          enable = 1;
          if (dword == 0) enable = first_be[position % 4];
          else if (dword == dwords - 1) enable = last_be[position % 4];
          if (holes != 0 && below(100) < holes) enable = 0;
          byte_addr = addr + 48'(position);
          if (empty_first_line && byte_addr[47:6] == addr[47:6]) enable = 0;
          beat.be[i] = enable;
          if (enable && track_data) begin
            line = byte_addr[47:6];
            value = beat.data[8*i +: 8];
            if (!last_data.exists(line)) last_data[line] = ~random_data();
            if (last_data[line][8*byte_addr[5:0] +: 8] == value) value = value + 8'd1;
            last_data[line][8*byte_addr[5:0] +: 8] = value;
            beat.data[8*i +: 8] = value;
          end
        end
        queue.push_back(beat);
      end
    endfunction

    // one aligned full-line write
    function void queue_line(logic [41:0] line, bit ro, logic [15:0] rid, int unsigned gap);
      queue_write({line, 6'd0}, 16, 4'hF, 4'hF, ro, rid, gap);
    endfunction

    // the rest of a write without its sop beat
    function void queue_tail(int unsigned beats);
      pcie_beat_t beat;
      for (int b = 0; b < beats; b++) begin
        beat.sop = 0;
        beat.eop = (b == beats - 1);
        beat.addr = {random_line(), 6'd0};
        beat.data = random_data();
        beat.be = '1;
        beat.rid = 16'h8000;
        beat.ro = 1;
        beat.gap = 0;
        queue.push_back(beat);
      end
    endfunction

    function void random_write();
      logic [41:0] line;
      logic [47:0] addr;
      int unsigned beats;
      int unsigned offset;
      int unsigned dwords;
      logic [3:0]  first_be;
      logic [3:0]  last_be;
      bit          ro;
      int unsigned gap;

      line = (pool.size() != 0 && below(100) < pool_pct) ? pool[below(pool.size())] : random_line();
      offset = (below(100) < unaligned_pct) ? below(16) : 0;
      beats = 1 + below(max_beats);
      dwords = (beats - 1) * 16 + 1 + below(16);
      if (below(100) >= partial_pct && offset == 0) dwords = beats * 16;
      addr = {line, 6'd0} + 48'(4 * offset);
      while (int'(addr[11:0]) + 64 * beats > 4096) addr = addr - 48'd64;
      first_be = (below(100) < partial_pct) ? 4'(1 + below(15)) : 4'hF;
      last_be = (below(100) < partial_pct) ? 4'(1 + below(15)) : 4'hF;
      ro = below(100) >= strict_pct;
      gap = (below(100) < gap_pct) ? below(gap_max + 1) : 0;
      queue_write(addr, dwords, first_be, last_be, ro, 16'(below(65536)), gap,
                  (below(100) < hole_pct) ? 20 : 0, beats > 1 && below(100) < empty_line_pct);
    endfunction

    function void default_profile();
      pool.delete();
      pool_pct = 0;
      strict_pct = 30;
      max_beats = 1;
      unaligned_pct = 0;
      partial_pct = 0;
      hole_pct = 0;
      empty_line_pct = 0;
      gap_max = 0;
      gap_pct = 0;
      beat_gap_pct = 0;
    endfunction

  endclass

endpackage
