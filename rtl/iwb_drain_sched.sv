// Drain scheduler. Every cycle it grants one pickable entry by round robin and
// registers the grant, which the entry store turns into a read of the store
// macros. A strict entry of epoch k is eligible once the counter of ungranted
// entries of epoch k-1 is zero. The grant registered at the last edge counts
// as done in that test, so strict entries can be granted back to back although
// the counters and the granted flags are updated one edge later. To keep that
// loop short, the grant is also registered as one-hot group, slot and epoch
// vectors, and each entry's epoch test reads per-epoch flags from flops.
module iwb_drain_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // entry state from the store
  input  logic [127:0] valid_vec,
  input  logic [127:0] granted_vec,
  input  logic [127:0] head_vec,
  input  logic [127:0] strict_vec,
  input  logic [511:0] epoch_vec,

  // write stage of the lookup
  input  logic         ws_valid,
  input  logic         ws_alloc,
  input  logic         ws_strict,
  input  logic [3:0]   ws_epoch,

  // output queue release and configuration hold
  input  logic         oq_release,
  input  logic         cfg_hold,

  // grant to the store
  output logic [127:0] pickable,
  output logic         pick_allowed,
  output logic         grant_valid,
  output logic [6:0]   grant_entry,

  // epoch state to the lookup
  output logic [15:0]  ep_busy,
  output logic [15:0]  strict_busy,

  // to the register block
  output logic         grant_busy
);

  localparam int ENTRIES      = 128;
  localparam int GROUPS       = 16;
  localparam int GROUP_SIZE   = 8;
  localparam int EPOCHS       = 16;
  localparam int QUEUE_SLOTS  = 4;

  logic [7:0]   epoch_count_q [EPOCHS];
  logic [7:0]   epoch_count_next [EPOCHS];
  logic [15:0]  epoch_empty_q;
  logic [15:0]  epoch_single_q;
  logic [15:0]  strict_busy_q;
  logic [2:0]   credit_q;
  logic         grant_valid_q;
  logic [6:0]   grant_entry_q;
  logic [15:0]  grant_in_epoch_q;
  logic [15:0]  grant_group_q;
  logic [7:0]   grant_slot_q;
  logic         grant_strict_q;
  logic         issue_valid_q;
  logic         hold_q;
  logic [15:0]  group_mask_q;
  logic [127:0] local_mask_q;
  logic         grant_clk;
  logic         epoch_clk;

  logic [15:0]  alloc_in_epoch;
  logic [15:0]  epoch_clear;
  logic [15:0]  previous_clear;
  logic [127:0] grant_pending;
  logic [127:0] strict_ready;
  logic [127:0] eligible;
  logic         issue_allow;

  logic [15:0]  group_request;
  logic [15:0]  group_masked;
  logic [15:0]  group_first;
  logic [15:0]  group_pick;
  logic [127:0] local_pick;
  logic [127:0] grant_onehot;
  logic         grant_valid_next;
  logic [6:0]   grant_entry_next;
  logic [15:0]  grant_in_epoch_next;
  logic [7:0]   grant_slot_next;
  logic         grant_strict_next;
  logic [2:0]   local_index [GROUPS];
  logic [15:0]  local_epoch [GROUPS];
  logic         local_strict [GROUPS];

  // lowest set bit, as a one-hot vector
  function automatic logic [15:0] first_one16(input logic [15:0] request);
    for (int i = 0; i < 16; i++) begin
      first_one16[i] = request[i] && ((request & ((16'd1 << i) - 16'd1)) == 16'd0);
    end
  endfunction

  function automatic logic [7:0] first_one8(input logic [7:0] request);
    for (int i = 0; i < 8; i++) begin
      first_one8[i] = request[i] && ((request & ((8'd1 << i) - 8'd1)) == 8'd0);
    end
  endfunction

  // positions above a one-hot position
  function automatic logic [15:0] above16(input logic [15:0] position);
    for (int i = 0; i < 16; i++) begin
      above16[i] = (position & ((16'd1 << i) - 16'd1)) != 16'd0;
    end
  endfunction

  function automatic logic [7:0] above8(input logic [7:0] position);
    for (int i = 0; i < 8; i++) begin
      above8[i] = (position & ((8'd1 << i) - 8'd1)) != 8'd0;
    end
  endfunction

  // epoch events
  assign alloc_in_epoch = (ws_valid && ws_alloc) ? (16'd1 << ws_epoch) : 16'd0;

  // Epoch k counts as empty when its only ungranted entry is the one granted
  // at the last edge, whose decrement lands at the next edge.
  assign epoch_clear = epoch_empty_q | (epoch_single_q & grant_in_epoch_q);

  assign previous_clear = {epoch_clear[14:0], epoch_clear[15]};

  // eligibility
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant_pending[entry] = grant_group_q[entry / GROUP_SIZE] && grant_slot_q[entry % GROUP_SIZE];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      strict_ready[entry] = previous_clear[epoch_vec[4*entry +: 4]];
    end
  end

  // The hold comes from the register block at the west end of the row, so it
  // is registered again here, next to the pick. One more grant can follow the
  // rise of cfg_hold, and grant_busy covers it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= cfg_hold;
    end
  end

  assign eligible    = valid_vec & ~granted_vec & ~grant_pending & head_vec & (~strict_vec | strict_ready);
  assign issue_allow = (credit_q != 3'd0) && !hold_q;
  assign pickable    = issue_allow ? eligible : 128'd0;

  // Every eligible entry is valid and ungranted, and so counted in its
  // epoch, so no pick can happen while every epoch is empty. The grant and
  // close gates take this superset from flops instead of the pick itself,
  // which comes late in the cycle.
  assign pick_allowed = issue_allow && ep_busy != 16'd0;

  // Round robin, over groups of eight and inside each group. The pick runs on
  // the eligible set, and the credit and hold gate only the group pick, so they
  // stay off the start of the loop. Both priority picks of each round robin are
  // formed and then selected, to keep the select at the end.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_request[group] = eligible[GROUP_SIZE*group +: GROUP_SIZE] != 8'd0;
    end
  end

  assign group_masked = group_request & group_mask_q;
  assign group_first  = (group_masked != 16'd0) ? first_one16(group_masked) : first_one16(group_request);
  assign group_pick   = issue_allow ? group_first : 16'd0;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] local_request;
      logic [7:0] local_masked;
      local_request = eligible[GROUP_SIZE*group +: GROUP_SIZE];
      local_masked = local_request & local_mask_q[GROUP_SIZE*group +: GROUP_SIZE];
      local_pick[GROUP_SIZE*group +: GROUP_SIZE] = (local_masked != 8'd0) ? first_one8(local_masked) : first_one8(local_request);
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant_onehot[entry] = group_pick[entry / GROUP_SIZE] && local_pick[entry];
    end
  end

  assign grant_valid_next = issue_allow && group_request != 16'd0;

  // Grant encode, per group first and then across groups. The local fields
  // settle in parallel with the group pick, which then passes only one 16-way
  // AND-OR.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      local_index[group] = 3'd0;
      local_epoch[group] = 16'd0;
      local_strict[group] = 1'b0;
      for (int slot = 0; slot < GROUP_SIZE; slot++) begin
        local_index[group] = local_index[group] | ({3{local_pick[GROUP_SIZE*group + slot]}} & 3'(slot));
        local_epoch[group] = local_epoch[group] | ({16{local_pick[GROUP_SIZE*group + slot]}} & (16'd1 << epoch_vec[4*(GROUP_SIZE*group + slot) +: 4]));
        local_strict[group] = local_strict[group] | (local_pick[GROUP_SIZE*group + slot] & strict_vec[GROUP_SIZE*group + slot]);
      end
    end
  end

  always_comb begin
    grant_entry_next = 7'd0;
    grant_in_epoch_next = 16'd0;
    grant_slot_next = 8'd0;
    grant_strict_next = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      grant_entry_next = grant_entry_next | ({7{group_pick[group]}} & {4'(group), local_index[group]});
      grant_in_epoch_next = grant_in_epoch_next | ({16{group_pick[group]}} & local_epoch[group]);
      grant_slot_next = grant_slot_next | ({8{group_pick[group]}} & local_pick[GROUP_SIZE*group +: GROUP_SIZE]);
      grant_strict_next = grant_strict_next | (group_pick[group] & local_strict[group]);
    end
  end

  // Grant register and round robin state. The grant fields are all zero
  // while grant_valid_q is low, so the bank may hold then. The masks keep
  // their own load on the pick.
  iwb_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (pick_allowed || grant_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_entry_q <= 7'd0;
      grant_in_epoch_q <= 16'd0;
      grant_group_q <= 16'd0;
      grant_slot_q <= 8'd0;
      grant_strict_q <= 1'b0;
      group_mask_q <= 16'd0;
      local_mask_q <= 128'd0;
    end else begin
      grant_valid_q <= grant_valid_next;
      grant_entry_q <= grant_entry_next;
      grant_in_epoch_q <= grant_in_epoch_next;
      grant_group_q <= group_pick;
      grant_slot_q <= grant_slot_next;
      grant_strict_q <= grant_strict_next;
      if (grant_valid_next) begin
        group_mask_q <= above16(group_pick);
        for (int group = 0; group < GROUPS; group++) begin
          if (group_pick[group]) begin
            local_mask_q[GROUP_SIZE*group +: GROUP_SIZE] <= above8(local_pick[GROUP_SIZE*group +: GROUP_SIZE]);
          end
        end
      end
    end
  end

  // Epoch counters, their zero and one flags, and strict entries waiting per
  // epoch. They move only on an allocation or a registered grant.
  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      epoch_count_next[epoch] = epoch_count_q[epoch] + {7'd0, alloc_in_epoch[epoch]} - {7'd0, grant_in_epoch_q[epoch]};
    end
  end

  iwb_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      ((ws_valid && ws_alloc) || grant_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      for (int epoch = 0; epoch < EPOCHS; epoch++) begin
        epoch_count_q[epoch] <= 8'd0;
      end
      epoch_empty_q <= 16'hffff;
      epoch_single_q <= 16'd0;
      strict_busy_q <= 16'd0;
    end else begin
      for (int epoch = 0; epoch < EPOCHS; epoch++) begin
        epoch_count_q[epoch] <= epoch_count_next[epoch];
        epoch_empty_q[epoch] <= epoch_count_next[epoch] == 8'd0;
        epoch_single_q[epoch] <= epoch_count_next[epoch] == 8'd1;
      end
      strict_busy_q <= (strict_busy_q & ~(grant_strict_q ? grant_in_epoch_q : 16'd0)) | (ws_strict ? alloc_in_epoch : 16'd0);
    end
  end

  // output queue credit and the issue stage's valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 3'(QUEUE_SLOTS);
      issue_valid_q <= 1'b0;
    end else begin
      credit_q <= credit_q - {2'd0, grant_valid_next} + {2'd0, oq_release};
      issue_valid_q <= grant_valid_q;
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_entry = grant_entry_q;
  assign strict_busy = strict_busy_q;

  // Busy until the registered hold has stopped the pick and the last grant
  // has left the read stage, so a CFG write is never applied under a grant.
  assign grant_busy = !hold_q || grant_valid_q || issue_valid_q;

  assign ep_busy = ~epoch_empty_q;

  // checks
  logic [7:0]  ungranted_entries;
  logic [7:0]  counted_entries;
  logic [15:0] ep_count_nonzero;
  logic [15:0] ep_count_one;

  always_comb begin
    ungranted_entries = 8'd0;
    counted_entries = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ungranted_entries = ungranted_entries + {7'd0, valid_vec[entry] && !granted_vec[entry]};
    end
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      counted_entries = counted_entries + epoch_count_q[epoch];
      ep_count_nonzero[epoch] = epoch_count_q[epoch] != 8'd0;
      ep_count_one[epoch] = epoch_count_q[epoch] == 8'd1;
    end
  end

  credit_in_range: assert property (@(posedge clk) disable iff (!rst_n) credit_q <= 3'(QUEUE_SLOTS));
  release_in_range: assert property (@(posedge clk) disable iff (!rst_n) !(oq_release && credit_q == 3'(QUEUE_SLOTS) && !grant_valid_next));
  pick_only_when_allowed: assert property (@(posedge clk) disable iff (!rst_n) pickable == 128'd0 || pick_allowed);
  grant_one_hot: assert property (@(posedge clk) disable iff (!rst_n) (grant_onehot & (grant_onehot - 128'd1)) == 128'd0);
  grant_of_live_entry: assert property (@(posedge clk) disable iff (!rst_n) !grant_valid_q || (valid_vec[grant_entry_q] && !granted_vec[grant_entry_q] && head_vec[grant_entry_q]));
  count_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) (grant_in_epoch_q & ~ep_busy) == 16'd0);
  count_matches_entries: assert property (@(posedge clk) disable iff (!rst_n) counted_entries == ungranted_entries);
  flags_match_counts: assert property (@(posedge clk) disable iff (!rst_n) epoch_empty_q == ~ep_count_nonzero && epoch_single_q == ep_count_one);
  grant_vectors_match: assert property (@(posedge clk) disable iff (!rst_n) grant_pending == (grant_valid_q ? (128'd1 << grant_entry_q) : 128'd0) && grant_in_epoch_q == (grant_valid_q ? (16'd1 << epoch_vec[4*grant_entry_q +: 4]) : 16'd0));

endmodule
