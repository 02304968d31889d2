// Chain lookup. Lines from the ingress wait in a small line queue and are
// issued in order to the index stage, which hashes the set and reads the four
// way macros. In the lookup cycle each way word is compared with the line,
// with the two lines ahead forwarded by set, and the line either merges into
// its chain's open tail entry, takes a new entry, or is replayed from the
// queue. The registered outcome is the write stage, which writes the way
// macro and way-valid bit and hands the line to the entry store.
module iwb_chain_lookup #(
  parameter int LINE_QUEUE_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // line from the ingress
  input  logic         line_valid,
  input  logic [41:0]  line_addr,
  input  logic [511:0] line_data,
  input  logic [63:0]  line_mask,
  input  logic [15:0]  line_rid,
  input  logic         line_ro,
  output logic         lq_release,

  // write stage to the store
  output logic         ws_valid,
  output logic         ws_alloc,
  output logic [6:0]   ws_merge_entry,
  output logic         ws_pred_valid,
  output logic [6:0]   ws_pred,
  output logic [5:0]   ws_set,
  output logic [1:0]   ws_way,
  output logic         ws_strict,
  output logic [3:0]   ws_epoch,
  output logic [41:0]  ws_la,
  output logic [15:0]  ws_rid,
  output logic [63:0]  ws_mask,
  output logic [511:0] ws_data,

  // entry state from the store
  input  logic [6:0]   alloc_entry,
  input  logic [7:0]   free_count,
  input  logic [127:0] open_vec,
  input  logic [127:0] strict_vec,
  input  logic [127:0] valid_vec,
  input  logic [6:0]   last_alloc,
  input  logic         clear_valid,
  input  logic [5:0]   clear_set,
  input  logic [1:0]   clear_way,
  input  logic         free_stage_valid,

  // epoch state from the scheduler
  input  logic [15:0]  ep_busy,
  input  logic [15:0]  strict_busy,

  // status and events
  output logic         lookup_idle,
  output logic         ev_line,
  output logic         ev_merge,
  output logic         ev_replay,

  // memory BIST
  input  logic         bist_active,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_ren,
  input  logic [6:0]   bist_waddr,
  input  logic         bist_wen,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_compare,
  input  logic [63:0]  bist_expect,
  output logic [3:0]   bist_fail
);

  localparam int WAYS = 4;
  localparam int SETS = 64;

  // line queue
  logic [41:0]  slot_addr [LINE_QUEUE_DEPTH];
  logic [511:0] slot_data [LINE_QUEUE_DEPTH];
  logic [63:0]  slot_mask [LINE_QUEUE_DEPTH];
  logic [15:0]  slot_rid [LINE_QUEUE_DEPTH];
  logic         slot_ro [LINE_QUEUE_DEPTH];
  logic [LINE_QUEUE_DEPTH-1:0] slot_load_q;
  logic [2:0]   write_slot_q;
  logic [2:0]   issue_slot_q;
  logic [2:0]   release_slot_q;
  logic [2:0]   held_q;
  logic [2:0]   waiting_q;

  logic         queue_release;
  logic [2:0]   write_slot_next;
  logic [2:0]   held_next;

  // index stage
  logic         index_issue;
  logic [41:0]  index_addr;
  logic [5:0]   index_set;

  // lookup stage registers
  logic         lookup_valid_q;
  logic         stage_clk;
  logic [2:0]   lookup_slot_q;
  logic [5:0]   lookup_set_q;
  logic         near_same_set_q;
  logic         far_same_set_q;

  // write stage registers
  logic         ws_valid_q;
  logic         ws_alloc_q;
  logic [6:0]   ws_tail_q;
  logic         ws_pred_valid_q;
  logic [5:0]   ws_set_q;
  logic [1:0]   ws_way_q;
  logic         ws_strict_q;
  logic [3:0]   ws_epoch_q;
  logic [LINE_QUEUE_DEPTH-1:0] ws_slot_q;

  // last way write
  logic         way_write;
  logic         last_write_clk;
  logic         last_write_valid_q;
  logic [1:0]   last_write_way_q;
  logic [35:0]  last_write_tag_q;
  logic [6:0]   last_write_entry_q;

  logic [3:0]   epoch_q;
  logic         stall_q;
  logic         way_valid_clk;
  logic [SETS-1:0][3:0] way_valid_q;

  // lookup cycle
  logic [35:0]  lookup_tag;
  logic         lookup_ro;
  logic         lookup_strict;
  logic         lookup_active;
  logic [3:0]   set_valid;
  logic [6:0]   newest_entry;
  logic         near_forward;
  logic         near_hit;
  logic         far_forward;
  logic         far_hit;
  logic         far_open;
  logic         far_strict;
  logic         far_newest;
  logic [63:0]  way_rdata [WAYS];
  logic [3:0]   take_near;
  logic [3:0]   take_far;
  logic [3:0]   read_hit;
  logic [6:0]   read_tail [WAYS];
  logic [3:0]   read_open;
  logic [3:0]   read_strict;
  logic [3:0]   read_newest;
  logic [3:0]   way_valid;
  logic [3:0]   way_hit;
  logic [6:0]   way_tail [WAYS];
  logic [3:0]   way_merge;
  logic         hit;
  logic         merge;
  logic [1:0]   hit_way;
  logic [6:0]   hit_tail;
  logic [1:0]   free_way;
  logic         set_full;
  logic         entries_short;
  logic [3:0]   epoch_next;
  logic         epoch_blocked;
  logic         stall;
  logic         commit;

  // way macro ports
  logic [35:0]  ws_tag;
  logic [63:0]  way_wdata;
  logic [3:0]   way_wen;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == 3'(LINE_QUEUE_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // XOR fold of the line address in 6-bit pieces
  function automatic logic [5:0] set_hash(input logic [41:0] line_address);
    set_hash = 6'd0;
    for (int piece = 0; piece < 7; piece++) begin
      set_hash = set_hash ^ line_address[6*piece +: 6];
    end
  endfunction

  // line queue
  assign queue_release   = ws_valid_q;
  assign write_slot_next = line_valid ? next_slot(write_slot_q) : write_slot_q;
  assign held_next       = held_q + {2'd0, line_valid} - {2'd0, queue_release};

  // The slot that slot_load_q names is clocked only for a valid line. The
  // ingress credit keeps line_valid low while no slot is free. Data and mask
  // have a gate per byte lane, the rest of the record one of its own.
  for (genvar slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin : g_slot
    logic        slot_enable;
    logic        record_clk;
    logic [41:0] addr_q;
    logic [15:0] rid_q;
    logic        ro_q;

    assign slot_enable = slot_load_q[slot] && line_valid;

    iwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      addr_q <= line_addr;
      rid_q  <= line_rid;
      ro_q   <= line_ro;
    end

    assign slot_addr[slot] = addr_q;
    assign slot_rid[slot]  = rid_q;
    assign slot_ro[slot]   = ro_q;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_clk;
      logic [63:0] data_q;
      logic [7:0]  mask_q;

      iwb_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data_q <= line_data[64*lane +: 64];
        mask_q <= line_mask[8*lane +: 8];
      end

      assign slot_data[slot][64*lane +: 64] = data_q;
      assign slot_mask[slot][8*lane +: 8]   = mask_q;
    end
  end

  // On a replay the stalled line is the oldest one held, so the issue
  // pointer goes back to the release pointer and every held line waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_load_q <= LINE_QUEUE_DEPTH'(1);
      write_slot_q <= 3'd0;
      issue_slot_q <= 3'd0;
      release_slot_q <= 3'd0;
      held_q <= 3'd0;
      waiting_q <= 3'd0;
    end else begin
      for (int slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin
        slot_load_q[slot] <= write_slot_next == 3'(slot) && held_next < 3'(LINE_QUEUE_DEPTH);
      end
      write_slot_q <= write_slot_next;
      held_q <= held_next;
      if (queue_release) begin
        release_slot_q <= next_slot(release_slot_q);
      end
      if (stall_q) begin
        issue_slot_q <= release_slot_q;
        waiting_q <= held_next;
      end else begin
        if (index_issue) begin
          issue_slot_q <= next_slot(issue_slot_q);
        end
        waiting_q <= waiting_q + {2'd0, line_valid} - {2'd0, index_issue};
      end
    end
  end

  // The release is signalled in the cycle whose closing edge frees the slot.
  // It must go through the ingress credit register before a line uses it.
  assign lq_release  = queue_release;
  assign lookup_idle = held_q == 3'd0;

  // index stage
  assign index_issue = waiting_q != 3'd0 && !stall_q;
  assign index_addr  = slot_addr[issue_slot_q];
  assign index_set   = set_hash(index_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= index_issue;
    end
  end

  // The lookup and write stage registers are clocked while a line is issued
  // to the index stage or is in the lookup stage, and hold otherwise. Their
  // contents count only behind lookup_valid_q and ws_valid_q.
  iwb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (index_issue || lookup_active),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The line now in lookup is in the write stage next cycle, and the one now
  // in the write stage writes its way word at the edge of our macro read.
  always_ff @(posedge stage_clk) begin
    lookup_slot_q <= issue_slot_q;
    lookup_set_q <= index_set;
    near_same_set_q <= index_set == lookup_set_q;
    far_same_set_q <= index_set == ws_set_q;
  end

  // lookup stage
  assign lookup_tag    = slot_addr[lookup_slot_q][41:6];
  assign lookup_ro     = slot_ro[lookup_slot_q];
  assign lookup_strict = !lookup_ro;
  assign lookup_active = lookup_valid_q && !stall_q;
  assign set_valid     = way_valid_q[lookup_set_q];
  assign newest_entry  = (ws_valid_q && ws_alloc_q) ? alloc_entry : last_alloc;

  // The entry allocated by the line one ahead is written at the next edge, one
  // edge before a merge decided now would land, and can't be read before the
  // edge after that. It counts as open and as the newest entry.
  assign near_forward = near_same_set_q && ws_valid_q && ws_alloc_q;
  assign near_hit     = ws_tag == lookup_tag;

  assign far_forward = far_same_set_q && last_write_valid_q;
  assign far_hit     = last_write_tag_q == lookup_tag;
  assign far_open    = open_vec[last_write_entry_q];
  assign far_strict  = strict_vec[last_write_entry_q];
  assign far_newest  = last_write_entry_q == newest_entry;

  // Per way, the tag compare and the open, strict and newest lookups on the
  // macro word run in parallel; the forwarded cases are chosen at the end.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      take_near[way] = near_forward && ws_way_q == 2'(way);
      take_far[way] = far_forward && last_write_way_q == 2'(way) && !take_near[way];
      read_tail[way] = way_rdata[way][42:36];
      read_hit[way] = way_rdata[way][35:0] == lookup_tag;
      read_open[way] = open_vec[read_tail[way]];
      read_strict[way] = strict_vec[read_tail[way]];
      read_newest[way] = read_tail[way] == newest_entry;
      way_valid[way] = set_valid[way] || take_near[way];
      if (take_near[way]) begin
        way_hit[way] = near_hit;
        way_tail[way] = alloc_entry;
        way_merge[way] = near_hit && (lookup_ro || ws_strict_q);
      end else if (take_far[way]) begin
        way_hit[way] = set_valid[way] && far_hit;
        way_tail[way] = last_write_entry_q;
        way_merge[way] = set_valid[way] && far_hit && far_open && (lookup_ro || (far_strict && far_newest));
      end else begin
        way_hit[way] = set_valid[way] && read_hit[way];
        way_tail[way] = read_tail[way];
        way_merge[way] = set_valid[way] && read_hit[way] && read_open[way] && (lookup_ro || (read_strict[way] && read_newest[way]));
      end
    end
  end

  assign hit   = way_hit != 4'd0;
  assign merge = way_merge != 4'd0;

  always_comb begin
    hit_way = 2'd0;
    hit_tail = 7'd0;
    for (int way = 0; way < WAYS; way++) begin
      hit_way = hit_way | (way_hit[way] ? 2'(way) : 2'd0);
      hit_tail = hit_tail | (way_hit[way] ? way_tail[way] : 7'd0);
    end
  end

  // lowest free way
  always_comb begin
    free_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_valid[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign set_full = way_valid == 4'hf;

  // Allocation waits for a free entry after the write stage's own allocation,
  // and a strict line for its new epoch to be empty and for the strict entry
  // of the epoch after it to be granted, so epoch numbers never wrap onto a
  // strict entry that still waits.
  assign entries_short = free_count == 8'd0 || (free_count == 8'd1 && ws_valid_q && ws_alloc_q);
  assign epoch_next    = epoch_q + 4'd1;
  assign epoch_blocked = lookup_strict && (ep_busy[epoch_next] || strict_busy[epoch_next + 4'd1]);
  assign stall         = !merge && (entries_short || epoch_blocked || (!hit && set_full));
  assign commit        = lookup_active && !stall;

  // outcome register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws_valid_q <= 1'b0;
      stall_q <= 1'b0;
      epoch_q <= 4'd0;
    end else begin
      ws_valid_q <= commit;
      stall_q <= lookup_active && stall;
      if (commit && !merge && lookup_strict) begin
        epoch_q <= epoch_next;
      end
    end
  end

  // write stage registers, on the stage clock
  always_ff @(posedge stage_clk) begin
    ws_alloc_q <= !merge;
    ws_tail_q <= hit_tail;
    ws_pred_valid_q <= hit;
    ws_set_q <= lookup_set_q;
    ws_way_q <= hit ? hit_way : free_way;
    ws_strict_q <= lookup_strict;
    ws_epoch_q <= lookup_strict ? epoch_next : epoch_q;
    for (int slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin
      ws_slot_q[slot] <= lookup_slot_q == 3'(slot);
    end
  end

  // write stage
  always_comb begin
    ws_la = 42'd0;
    ws_rid = 16'd0;
    ws_mask = 64'd0;
    ws_data = 512'd0;
    for (int slot = 0; slot < LINE_QUEUE_DEPTH; slot++) begin
      ws_la = ws_la | (ws_slot_q[slot] ? slot_addr[slot] : 42'd0);
      ws_rid = ws_rid | (ws_slot_q[slot] ? slot_rid[slot] : 16'd0);
      ws_mask = ws_mask | (ws_slot_q[slot] ? slot_mask[slot] : 64'd0);
      ws_data = ws_data | (ws_slot_q[slot] ? slot_data[slot] : 512'd0);
    end
  end

  assign ws_valid       = ws_valid_q;
  assign ws_alloc       = ws_alloc_q;
  assign ws_merge_entry = ws_tail_q;
  assign ws_pred_valid  = ws_pred_valid_q;
  assign ws_pred        = ws_tail_q;
  assign ws_set         = ws_set_q;
  assign ws_way         = ws_way_q;
  assign ws_strict      = ws_strict_q;
  assign ws_epoch       = ws_epoch_q;
  assign ws_tag         = ws_la[41:6];

  assign way_wdata = {21'd0, alloc_entry, ws_tag};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_wen[way] = way_write && ws_way_q == 2'(way);
    end
  end

  assign way_write = ws_valid_q && ws_alloc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid_q <= 1'b0;
    end else begin
      last_write_valid_q <= way_write;
    end
  end

  // last way word, kept only from an allocation
  iwb_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (way_write),
    .test_enable (scan_en),
    .gated_clk   (last_write_clk)
  );

  always_ff @(posedge last_write_clk) begin
    last_write_way_q <= ws_way_q;
    last_write_tag_q <= ws_tag;
    last_write_entry_q <= alloc_entry;
  end

  // Way-valid bits. A set from the write stage wins over a clear from a free
  // on the same bit. The bank is clocked on an allocation, on any free in
  // the store's free stage, whether or not it clears a bit, and on reset.
  iwb_clock_gate u_way_valid_gate (
    .clk         (clk),
    .enable      (way_write || free_stage_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (way_valid_clk)
  );

  always_ff @(posedge way_valid_clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        way_valid_q[set] <= 4'd0;
      end
    end else begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (way_wen[way] && ws_set_q == 6'(set)) begin
            way_valid_q[set][way] <= 1'b1;
          end else if (clear_valid && clear_set == 6'(set) && clear_way == 2'(way)) begin
            way_valid_q[set][way] <= 1'b0;
          end
        end
      end
    end
  end

  // events
  assign ev_line   = ws_valid_q;
  assign ev_merge  = ws_valid_q && !ws_alloc_q;
  assign ev_replay = stall_q;

  // way macros
  logic         unused_bist_bits;
  logic [83:0]  unused_way_bits;

  assign unused_bist_bits = bist_raddr[6] ^ bist_waddr[6];
  assign unused_way_bits  = {way_rdata[0][63:43], way_rdata[1][63:43], way_rdata[2][63:43], way_rdata[3][63:43]};

  iwb_rf_64x64 u_way0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (index_set),
    .ren          (index_issue),
    .rdata        (way_rdata[0]),
    .waddr        (ws_set_q),
    .wen          (way_wen[0]),
    .wdata        (way_wdata),
    .wmask        (64'hffff_ffff_ffff_ffff),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr[5:0]),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr[5:0]),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  iwb_rf_64x64 u_way1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (index_set),
    .ren          (index_issue),
    .rdata        (way_rdata[1]),
    .waddr        (ws_set_q),
    .wen          (way_wen[1]),
    .wdata        (way_wdata),
    .wmask        (64'hffff_ffff_ffff_ffff),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr[5:0]),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr[5:0]),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  iwb_rf_64x64 u_way2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (index_set),
    .ren          (index_issue),
    .rdata        (way_rdata[2]),
    .waddr        (ws_set_q),
    .wen          (way_wen[2]),
    .wdata        (way_wdata),
    .wmask        (64'hffff_ffff_ffff_ffff),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr[5:0]),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr[5:0]),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  iwb_rf_64x64 u_way3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (index_set),
    .ren          (index_issue),
    .rdata        (way_rdata[3]),
    .waddr        (ws_set_q),
    .wen          (way_wen[3]),
    .wdata        (way_wdata),
    .wmask        (64'hffff_ffff_ffff_ffff),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr[5:0]),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr[5:0]),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  // checks
  logic [3:0] tail_live;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tail_live[way] = !way_valid[way] || take_near[way] || valid_vec[way_tail[way]];
    end
  end

  queue_not_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(line_valid && held_q == 3'(LINE_QUEUE_DEPTH)));
  write_stage_is_oldest: assert property (@(posedge clk) disable iff (!rst_n) !ws_valid_q || ws_slot_q[release_slot_q]);
  replay_after_write_stage: assert property (@(posedge clk) disable iff (!rst_n) !(stall_q && ws_valid_q));
  one_way_per_line: assert property (@(posedge clk) disable iff (!rst_n) !lookup_active || (way_hit & (way_hit - 4'd1)) == 4'd0);
  way_tail_is_valid: assert property (@(posedge clk) disable iff (!rst_n) !lookup_active || tail_live == 4'hf);
  clear_of_set_bit: assert property (@(posedge clk) disable iff (!rst_n) !clear_valid || way_valid_q[clear_set][clear_way]);

endmodule
