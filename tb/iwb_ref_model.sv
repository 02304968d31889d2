// Punakha-IWB reference model of line writes and their delivery at the AXI port
package iwb_ref_model_pkg;

  // AXI write channels as seen at one clock edge
  typedef struct {
    bit           awvalid;
    bit           awready;
    logic [3:0]   awid;
    logic [47:0]  awaddr;
    logic [7:0]   awlen;
    logic [2:0]   awsize;
    logic [1:0]   awburst;
    logic [3:0]   awcache;
    logic [2:0]   awprot;
    logic [16:0]  awuser;
    bit           wvalid;
    bit           wready;
    logic [511:0] wdata;
    logic [63:0]  wstrb;
    bit           wlast;
  } axi_sample_t;

  class line_write;
    longint unsigned seq;
    logic [41:0]     line;
    logic [511:0]    data;
    logic [63:0]     mask;
    logic [15:0]     rid;
    bit              ro;
    bit              requested_ro;
    bit              either;
    bit              must_merge;
    longint unsigned cycle;
  endclass

  class line_chain;
    line_write writes[$];
  endclass

  class address_beat;
    logic [47:0]     addr;
    logic [3:0]      id;
    logic [16:0]     user;
    longint unsigned cycle;
  endclass

  class data_beat;
    logic [511:0]    data;
    logic [63:0]     strb;
    longint unsigned cycle;
  endclass

  class iwb_ref_model;
    int unsigned     errors;
    int unsigned     message_limit;
    longint unsigned cycle;

    // ingress state
    bit              in_write;
    bit              discard;
    bit              in_reset;
    logic [47:0]     write_addr;
    longint unsigned write_pos;
    logic [15:0]     write_rid;
    bit              write_ro;
    logic [41:0]     current_line;
    logic [511:0]    current_data;
    logic [63:0]     current_mask;
    bit              current_covered;

    // CFG.STRICT as the lines leaving the ingress see it
    bit              strict_setting;
    bit              strict_changing;
    longint unsigned beat_cycle;
    longint unsigned beat_first_seq;
    longint unsigned beat_residue_seq;
    logic [41:0]     beat_line;
    bit              outcome[longint unsigned];

    // undelivered writes, by line and by acceptance number
    longint unsigned next_seq;
    line_chain       chains[logic [41:0]];
    line_write       pending[longint unsigned];

    // lines whose next writes must merge into the open entry ahead of them
    bit              merge_lines[logic [41:0]];
    longint unsigned required_merges;

    // lines lost by rst_n, which must never reach the AXI port afterwards
    bit              lost[logic [41:0]];

    // AXI channels
    address_beat     address_queue[$];
    data_beat        data_queue[$];
    axi_sample_t     previous;
    bit              previous_valid;

    // statistics
    longint unsigned lines_accepted;
    longint unsigned lines_delivered;
    longint unsigned strict_lines;
    longint unsigned transfers;
    longint unsigned merges;
    longint unsigned empty_lines;
    longint unsigned lost_lines;
    longint unsigned discarded_beats;
    longint unsigned ambiguous;
    longint unsigned either_lines;
    longint unsigned either_strict;
    longint unsigned either_relaxed;
    int unsigned     longest_run;
    int unsigned     most_pending;

    function new();
      errors = 0;
      required_merges = 0;
      message_limit = 30;
      cycle = 0;
      in_write = 0;
      discard = 0;
      in_reset = 0;
      write_addr = '0;
      write_pos = 0;
      write_rid = '0;
      write_ro = 0;
      current_line = '0;
      current_data = '0;
      current_mask = '0;
      strict_setting = 0;
      strict_changing = 0;
      beat_cycle = 0;
      beat_first_seq = 1;
      beat_residue_seq = 0;
      next_seq = 1;
      previous_valid = 0;
      lines_accepted = 0;
      lines_delivered = 0;
      strict_lines = 0;
      transfers = 0;
      merges = 0;
      empty_lines = 0;
      lost_lines = 0;
      discarded_beats = 0;
      ambiguous = 0;
      either_lines = 0;
      either_strict = 0;
      either_relaxed = 0;
      longest_run = 0;
      most_pending = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= message_limit) $display("ERROR cycle %0d model: %s", cycle, text);
    endfunction

    // PCIe side

    // One beat taken at the PCIe port. Payload byte j of a write goes to addr + j,
    // and a line leaves the ingress once the payload reaches its last byte or at eop.
    function void pcie_beat(bit sop, bit eop, logic [47:0] addr, logic [511:0] data,
                            logic [63:0] be, logic [15:0] rid, bit ro);
      logic [47:0] byte_addr;
      if (in_reset) begin
        discarded_beats++;
        return;
      end
      if (discard && !sop) begin
        discarded_beats++;
        return;
      end
      discard = 0;
      beat_cycle = cycle;
      beat_first_seq = next_seq;
      beat_residue_seq = 0;
      beat_line = sop ? addr[47:6] : 42'((write_addr + 48'(write_pos)) >> 6);
      if (sop) begin
        if (in_write) fail($sformatf("bench sent sop inside a write at %h", addr));
        in_write = 1;
        write_addr = addr;
        write_pos = 0;
        write_rid = rid;
        write_ro = ro;
        current_line = addr[47:6];
        current_data = '0;
        current_mask = '0;
      end else if (!in_write) begin
        fail("bench sent a beat outside a write");
        return;
      end
      for (int i = 0; i < 64; i++) begin
        byte_addr = write_addr + 48'(write_pos) + 48'(i);
        if (byte_addr[47:6] != current_line) begin
          emit_line();
          current_line = byte_addr[47:6];
          current_data = '0;
          current_mask = '0;
        end
        current_covered = 1;
        if (be[i]) begin
          current_mask[byte_addr[5:0]] = 1'b1;
          current_data[8*byte_addr[5:0] +: 8] = data[8*i +: 8];
        end
        if (byte_addr[5:0] == 6'd63) begin
          emit_line();
          current_line = byte_addr[47:6] + 42'd1;
          current_data = '0;
          current_mask = '0;
        end
      end
      write_pos += 64;
      if (eop) begin
        // the spill of a last beat into the next line leaves the ingress a
        // cycle later at the earliest, and waits there for line queue credit
        if (current_mask != '0 && current_line != beat_line) beat_residue_seq = next_seq;
        emit_line();
        in_write = 0;
      end
    endfunction

    function void emit_line();
      line_write write;
      if (current_mask == '0) begin
        if (current_covered) empty_lines++;
        current_covered = 0;
        return;
      end
      current_covered = 0;
      write = new();
      write.seq = next_seq++;
      write.line = current_line;
      write.data = current_data;
      write.mask = current_mask;
      write.rid = write_rid;
      write.requested_ro = write_ro;
      write.ro = write_ro && !strict_setting;
      write.either = write_ro && strict_changing;
      if (write.either) begin
        write.ro = 1;
        either_lines++;
      end
      write.cycle = cycle;
      write.must_merge = merge_lines.exists(current_line) && chains.exists(current_line) &&
                         chains[current_line].writes.size() != 0;
      if (write.must_merge) required_merges++;
      if (!chains.exists(current_line)) chains[current_line] = new();
      chains[current_line].writes.push_back(write);
      pending[write.seq] = write;
      lines_accepted++;
      if (!write.ro) strict_lines++;
      if (pending.num() > most_pending) most_pending = pending.num();
    endfunction

    // CFG.STRICT

    // A line takes the setting in force when it leaves the ingress. From the
    // start of a CFG write that changes STRICT until its acknowledge, every
    // relaxed line may take either attribute, and so may the lines of the
    // last beat that can still be in the ingress.
    function void strict_change_begin();
      strict_changing = 1;
      for (longint unsigned seq = beat_first_seq; seq < next_seq; seq++) begin
        if (!pending.exists(seq) || !pending[seq].requested_ro || pending[seq].either) continue;
        if (cycle > beat_cycle + 1 && seq != beat_residue_seq) continue;
        pending[seq].either = 1;
        pending[seq].ro = 1;
        either_lines++;
      end
    endfunction

    function void strict_change_end(bit value);
      strict_setting = value;
      strict_changing = 0;
    endfunction

    // AXI side

    // Called at every clock edge out of core reset with the values seen at that edge.
    function void axi_edge(axi_sample_t s);
      address_beat address;
      data_beat    beat;

      if (previous_valid && previous.awvalid && !previous.awready) begin
        if (!s.awvalid)
          fail("axi_awvalid fell before its handshake");
        else if (s.awaddr !== previous.awaddr || s.awid !== previous.awid || s.awuser !== previous.awuser ||
                 s.awlen !== previous.awlen || s.awsize !== previous.awsize || s.awburst !== previous.awburst ||
                 s.awcache !== previous.awcache || s.awprot !== previous.awprot)
          fail($sformatf("AW fields changed while waiting: addr %h->%h id %h->%h user %h->%h",
                         previous.awaddr, s.awaddr, previous.awid, s.awid, previous.awuser, s.awuser));
      end
      if (previous_valid && previous.wvalid && !previous.wready) begin
        if (!s.wvalid)
          fail("axi_wvalid fell before its handshake");
        else if (s.wdata !== previous.wdata || s.wstrb !== previous.wstrb || s.wlast !== previous.wlast)
          fail("W fields changed while waiting");
      end

      if (s.awvalid) begin
        if (s.awlen !== 8'd0 || s.awsize !== 3'b110 || s.awburst !== 2'b01 || s.awaddr[5:0] !== 6'd0)
          fail($sformatf("AW beat not a single 64-byte line: addr %h len %h size %h burst %h",
                         s.awaddr, s.awlen, s.awsize, s.awburst));
      end
      if (s.wvalid && s.wlast !== 1'b1) fail("axi_wlast low on a write beat");

      if (s.awvalid && s.awready) begin
        address = new();
        address.addr = s.awaddr;
        address.id = s.awid;
        address.user = s.awuser;
        address.cycle = cycle;
        address_queue.push_back(address);
      end
      if (s.wvalid && s.wready) begin
        beat = new();
        beat.data = s.wdata;
        beat.strb = s.wstrb;
        beat.cycle = cycle;
        data_queue.push_back(beat);
      end
      while (address_queue.size() != 0 && data_queue.size() != 0) begin
        address = address_queue.pop_front();
        beat = data_queue.pop_front();
        deliver(address, beat);
      end
      if (address_queue.size() > 4) fail($sformatf("AW ran %0d lines ahead of W", address_queue.size()));
      if (data_queue.size() > 4) fail($sformatf("W ran %0d lines ahead of AW", data_queue.size()));

      previous = s;
      previous_valid = 1;
    endfunction

    // One AXI write: a run of the oldest undelivered writes of its line.
    function void deliver(address_beat address, data_beat beat);
      logic [41:0]  line;
      line_chain    chain;
      logic [63:0]  union_mask;
      logic [511:0] expected;
      logic [511:0] byte_mask;
      int           count;
      int           match_count;
      longint unsigned newest_strict;
      longint unsigned oldest;
      line_write    first;
      bit           first_ro;
      bit           strict;

      line = address.addr[47:6];
      if (!chains.exists(line) || chains[line].writes.size() == 0) begin
        if (lost.exists(line))
          fail($sformatf("AXI write to line %h (strobe %h), which rst_n cut off, after the reset", line, beat.strb));
        else
          fail($sformatf("AXI write to line %h (strobe %h) with no undelivered write", line, beat.strb));
        return;
      end
      chain = chains[line];

      for (int b = 0; b < 64; b++) byte_mask[8*b +: 8] = {8{beat.strb[b]}};
      union_mask = '0;
      expected = '0;
      count = 0;
      match_count = 0;
      for (int k = 0; k < chain.writes.size(); k++) begin
        union_mask |= chain.writes[k].mask;
        for (int b = 0; b < 64; b++)
          if (chain.writes[k].mask[b]) expected[8*b +: 8] = chain.writes[k].data[8*b +: 8];
        if ((union_mask & ~beat.strb) != '0) break;
        if (union_mask == beat.strb && ((expected ^ beat.data) & byte_mask) == '0) begin
          match_count++;
          if (count == 0) count = k + 1;
        end
      end
      if (match_count > 1) ambiguous++;
      if (count == 0) begin
        explain_mismatch(line, chain, beat);
        drop_run(chain, 1);
        return;
      end

      first = chain.writes[0];
      if (first.must_merge)
        fail($sformatf("line %h: write seq %0d had to merge into the open entry ahead of it but opened transfer of its own",
                       line, first.seq));

      // a line that opens its transfer shows the attribute it took on awuser
      first_ro = first.ro;
      if (first.either) begin
        first_ro = address.user[16];
        outcome[first.seq] = first_ro;
        if (first_ro) either_relaxed++;
        else either_strict++;
      end
      if (address.user !== {first_ro, first.rid})
        fail($sformatf("line %h: awuser %h, expected %h of the write that opened it (seq %0d)",
                       line, address.user, {first.ro, first.rid}, first.seq));
      newest_strict = 0;
      for (int k = 0; k < count; k++) begin
        strict = (k == 0) ? !first_ro : !chain.writes[k].ro && !chain.writes[k].either;
        if (strict) newest_strict = chain.writes[k].seq;
        if (k > 0 && strict && first_ro)
          fail($sformatf("line %h: strict write seq %0d merged into an entry opened by relaxed write seq %0d",
                         line, chain.writes[k].seq, first.seq));
      end

      drop_run(chain, count);
      transfers++;
      merges += longint'(count) - 1;
      if (count > longest_run) longest_run = count;

      if (newest_strict != 0 && pending.first(oldest) == 1 && oldest < newest_strict)
        fail($sformatf("strict write seq %0d (line %h) issued before older write seq %0d (line %h) was delivered",
                       newest_strict, line, oldest, pending[oldest].line));
    endfunction

    function void drop_run(line_chain chain, int count);
      line_write write;
      for (int k = 0; k < count; k++) begin
        write = chain.writes.pop_front();
        pending.delete(write.seq);
        lines_delivered++;
      end
    endfunction

    function void explain_mismatch(logic [41:0] line, line_chain chain, data_beat beat);
      line_write    oldest;
      logic [63:0]  union_mask;
      logic [511:0] expected;
      string        text;
      oldest = chain.writes[0];
      union_mask = '0;
      foreach (chain.writes[k]) union_mask |= chain.writes[k].mask;
      if ((oldest.mask & ~beat.strb) != '0) begin
        fail($sformatf("line %h: strobe %h leaves out bytes %h of the oldest undelivered write seq %0d (mask %h, ro %0d)",
                       line, beat.strb, oldest.mask & ~beat.strb, oldest.seq, oldest.mask, oldest.ro));
      end else if ((beat.strb & ~union_mask) != '0) begin
        fail($sformatf("line %h: strobe %h carries bytes %h of no undelivered write (oldest seq %0d)",
                       line, beat.strb, beat.strb & ~union_mask, oldest.seq));
      end else begin
        // strobe fits some run: name the first wrong byte of the run it fits
        union_mask = '0;
        expected = '0;
        foreach (chain.writes[k]) begin
          union_mask |= chain.writes[k].mask;
          for (int b = 0; b < 64; b++)
            if (chain.writes[k].mask[b]) expected[8*b +: 8] = chain.writes[k].data[8*b +: 8];
          if (union_mask == beat.strb) begin
            for (int b = 0; b < 64; b++)
              if (beat.strb[b] && expected[8*b +: 8] !== beat.data[8*b +: 8]) begin
                text = $sformatf("line %h: byte %0d is %h, expected %h after merging seq %0d to %0d",
                                 line, b, beat.data[8*b +: 8], expected[8*b +: 8], oldest.seq, chain.writes[k].seq);
                break;
              end
            break;
          end
        end
        if (text == "") text = $sformatf("line %h: strobe %h match_count no run of the undelivered writes from seq %0d",
                                         line, beat.strb, oldest.seq);
        fail(text);
      end
      for (int k = 0; k < chain.writes.size() && k < 4; k++)
        $display("  pending seq %0d line %h mask %h ro %0d accepted at cycle %0d", chain.writes[k].seq,
                 chain.writes[k].line, chain.writes[k].mask, chain.writes[k].ro, chain.writes[k].cycle);
    endfunction

    // Resets

    // rst_n falling: everything held or in flight may be lost, and the fabric's
    // port is reset with it, so nothing of it can reach the AXI port any more.
    function void core_reset_asserted();
      lost_lines += longint'(pending.num());
      foreach (chains[line]) if (chains[line].writes.size() != 0) lost[line] = 1;
      merge_lines.delete();
      pending.delete();
      chains.delete();
      address_queue.delete();
      data_queue.delete();
      previous_valid = 0;
      in_write = 0;
      in_reset = 1;
      strict_setting = 0;
      strict_changing = 0;
    endfunction

    function void core_reset_released();
      in_reset = 0;
      discard = 1;
      previous_valid = 0;
    endfunction

    // End of run

    function int unsigned undelivered();
      return pending.num();
    endfunction

    // acceptance cycle of the oldest undelivered line, or the largest value
    function longint unsigned oldest_pending_cycle();
      longint unsigned seq;
      if (pending.first(seq) == 0) return '1;
      return pending[seq].cycle;
    endfunction

    function void final_check();
      int unsigned shown;
      shown = 0;
      if (address_queue.size() != 0) fail($sformatf("%0d AXI addresses without data at the end", address_queue.size()));
      if (data_queue.size() != 0) fail($sformatf("%0d AXI data beats without address at the end", data_queue.size()));
      if (pending.num() != 0) begin
        fail($sformatf("%0d accepted lines never delivered", pending.num()));
        foreach (pending[seq]) begin
          if (shown < 8) $display("  undelivered seq %0d line %h mask %h ro %0d accepted at cycle %0d", seq,
                                  pending[seq].line, pending[seq].mask, pending[seq].ro, pending[seq].cycle);
          shown++;
        end
      end
    endfunction

    function void summary();
      $display("INFO model: %0d lines accepted (%0d strict), %0d delivered in %0d AXI writes, %0d merged, longest run %0d",
               lines_accepted, strict_lines, lines_delivered, transfers, merges, longest_run);
      $display("INFO model: %0d empty lines dropped, %0d lost by reset, %0d beats discarded, most pending %0d, ambiguous %0d",
               empty_lines, lost_lines, discarded_beats, most_pending, ambiguous);
      if (required_merges != 0) $display("INFO model: %0d writes had to merge", required_merges);
      if (either_lines != 0)
        $display("INFO model: %0d lines met a change of STRICT, %0d of them opened a transfer strict and %0d relaxed",
                 either_lines, either_strict, either_relaxed);
    endfunction

  endclass

endpackage
