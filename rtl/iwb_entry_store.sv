// Entry store. It holds the 128 line entries: data, byte mask and line address
// in ten two-port macros, and the chain and ordering state of each entry in
// flops. The write stage of the lookup allocates or merges into an entry, the
// registered grant of the scheduler reads an entry out to the AXI master, and
// a response frees it. The next free entry is found one cycle ahead, so the
// lookup and the write stage never wait on a priority encoder.
module iwb_entry_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // write stage of the lookup
  input  logic         ws_valid,
  input  logic         ws_alloc,
  input  logic [6:0]   ws_merge_entry,
  input  logic         ws_pred_valid,
  input  logic [6:0]   ws_pred,
  input  logic [5:0]   ws_set,
  input  logic [1:0]   ws_way,
  input  logic         ws_strict,
  input  logic [3:0]   ws_epoch,
  input  logic [41:0]  ws_la,
  input  logic [15:0]  ws_rid,
  input  logic [63:0]  ws_mask,
  input  logic [511:0] ws_data,

  // state to the lookup
  output logic [6:0]   alloc_entry,
  output logic [7:0]   free_count,
  output logic [127:0] open_vec,
  output logic [127:0] strict_vec,
  output logic [6:0]   last_alloc,
  output logic         clear_valid,
  output logic [5:0]   clear_set,
  output logic [1:0]   clear_way,
  output logic         free_stage_valid,

  // scheduler
  input  logic         grant_valid,
  input  logic [6:0]   grant_entry,
  input  logic [127:0] pickable,
  input  logic         pick_allowed,
  output logic [127:0] valid_vec,
  output logic [127:0] granted_vec,
  output logic [127:0] head_vec,
  output logic [511:0] epoch_vec,

  // read to the AXI master
  output logic         rd_valid,
  output logic [6:0]   rd_entry,
  output logic [511:0] rd_data,
  output logic [63:0]  rd_mask,
  output logic [41:0]  rd_la,
  output logic [15:0]  rd_rid,
  output logic         rd_ro,

  // free on response
  input  logic         free_valid,
  input  logic [6:0]   free_entry,

  // status
  output logic         store_empty,
  output logic [7:0]   entries_used,

  // memory BIST
  input  logic         bist_active,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_ren,
  input  logic [6:0]   bist_waddr,
  input  logic         bist_wen,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_compare,
  input  logic [63:0]  bist_expect,
  output logic [9:0]   bist_fail
);

  localparam int ENTRIES = 128;
  localparam int GROUPS  = 16;

  // per-entry state
  logic [127:0] valid_q;
  logic [127:0] granted_q;
  logic [127:0] head_q;
  logic [127:0] closed_q;
  logic [127:0] strict_q;
  logic [127:0] has_next_q;
  logic [3:0]   entry_epoch [ENTRIES];
  logic [6:0]   entry_next [ENTRIES];
  logic [5:0]   entry_back_set [ENTRIES];
  logic [1:0]   entry_back_way [ENTRIES];

  // gated clocks of the per-entry banks
  logic         valid_clk;
  logic         grant_clk;
  logic         close_clk;
  logic         alloc_clk;
  logic         free_clk;

  // allocation, free and read state
  logic [6:0]   alloc_next_q;
  logic [7:0]   free_count_q;
  logic [6:0]   last_alloc_q;
  logic         free_valid_q;
  logic [6:0]   free_entry_q;
  logic [127:0] free_select_q;
  logic         read_valid_q;
  logic [6:0]   read_entry_q;

  logic         allocating;
  logic         appending;
  logic         pred_live;
  logic         new_head;
  logic [127:0] alloc_select;
  logic [127:0] grant_select;
  logic [127:0] link_select;
  logic [127:0] promote_select;
  logic [127:0] valid_next;
  logic [6:0]   alloc_lowest;
  logic         free_appended;

  // macro ports
  logic [6:0]   write_entry;
  logic [7:0]   data_wen;
  logic [63:0]  data_wmask [8];
  logic [63:0]  data_rdata [8];
  logic [63:0]  mask_wmask;
  logic [63:0]  address_wdata;
  logic [63:0]  address_rdata;

  // lowest clear bit of a 128-bit vector, searched in groups of eight
  function automatic logic [6:0] lowest_zero(input logic [127:0] used);
    logic [15:0] group_free;
    logic [15:0] group_first;
    logic [2:0]  local_index [16];
    for (int group = 0; group < 16; group++) begin
      group_free[group] = used[8*group +: 8] != 8'hff;
      local_index[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (!used[8*group + bit_index]) begin
          local_index[group] = 3'(bit_index);
        end
      end
    end
    for (int group = 0; group < 16; group++) begin
      group_first[group] = group_free[group] && ((group_free & ((16'd1 << group) - 16'd1)) == 16'd0);
    end
    lowest_zero = 7'd0;
    for (int group = 0; group < 16; group++) begin
      lowest_zero = lowest_zero | (group_first[group] ? {4'(group), local_index[group]} : 7'd0);
    end
  endfunction

  // write stage decode
  assign allocating   = ws_valid && ws_alloc;
  assign appending    = allocating && ws_pred_valid;
  assign pred_live    = valid_q[ws_pred];
  assign alloc_select = allocating ? (128'd1 << alloc_next_q) : 128'd0;
  assign link_select  = (appending && pred_live) ? (128'd1 << ws_pred) : 128'd0;

  // A new entry behind a predecessor that is gone, granted, or granted at
  // the last edge starts as its chain's head. The promotion from the grant
  // at the last edge reads next_q before this link lands, so that grant is
  // tested here directly.
  assign new_head = !ws_pred_valid || !pred_live || granted_q[ws_pred] || (grant_valid && grant_entry == ws_pred);

  // grant and promotion decode, next free entry
  assign grant_select   = grant_valid ? (128'd1 << grant_entry) : 128'd0;
  assign promote_select = (grant_valid && has_next_q[grant_entry]) ? (128'd1 << entry_next[grant_entry]) : 128'd0;
  assign valid_next     = (valid_q & ~free_select_q) | alloc_select;
  assign alloc_lowest   = lowest_zero(valid_next);

  // Per-entry flags, one bank and gate for each set of events that changes
  // them, every one with the core reset. Allocation touches every flag.
  iwb_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (allocating || free_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= 128'd0;
    end else begin
      valid_q <= valid_next;
    end
  end

  iwb_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (allocating || grant_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      granted_q <= 128'd0;
      head_q <= 128'd0;
    end else begin
      granted_q <= (granted_q | grant_select) & ~alloc_select;
      head_q <= (head_q & ~alloc_select) | promote_select | (new_head ? alloc_select : 128'd0);
    end
  end

  // An entry can close only while the scheduler may pick, which needs
  // output-queue credit, no hold and an ungranted entry in some epoch.
  iwb_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (allocating || pick_allowed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (!rst_n) begin
      closed_q <= 128'd0;
    end else begin
      closed_q <= (closed_q | pickable) & ~alloc_select;
    end
  end

  // a link is made only with an allocation
  iwb_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (allocating || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    if (!rst_n) begin
      strict_q <= 128'd0;
      has_next_q <= 128'd0;
    end else begin
      strict_q <= (strict_q & ~alloc_select) | (ws_strict ? alloc_select : 128'd0);
      has_next_q <= (has_next_q | link_select) & ~alloc_select;
    end
  end

  // Per-entry fields in groups of eight entries. A group's field gate opens
  // for an allocation in the group and its link gate for an append behind
  // one of its entries. The entry select stays inside the group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic       field_clk;
    logic       link_clk;
    logic [3:0] epoch_q [8];
    logic [5:0] back_set_q [8];
    logic [1:0] back_way_q [8];
    logic [6:0] next_q [8];

    iwb_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (allocating && alloc_next_q[6:3] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (alloc_next_q[2:0] == 3'(entry)) begin
          epoch_q[entry] <= ws_epoch;
          back_set_q[entry] <= ws_set;
          back_way_q[entry] <= ws_way;
        end
      end
    end

    iwb_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (appending && ws_pred[6:3] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (pred_live && ws_pred[2:0] == 3'(entry)) begin
          next_q[entry] <= alloc_next_q;
        end
      end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      assign entry_epoch[8*group + entry]    = epoch_q[entry];
      assign entry_back_set[8*group + entry] = back_set_q[entry];
      assign entry_back_way[8*group + entry] = back_way_q[entry];
      assign entry_next[8*group + entry]     = next_q[entry];
    end
  end

  // The freed entry is registered both as a number, for the way-valid clear,
  // and decoded to one flop per entry. The next-free search then starts from
  // the decoded flops instead of a 128-way decode with about a hundred loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_next_q <= 7'd0;
      free_count_q <= 8'(ENTRIES);
      last_alloc_q <= 7'd0;
      free_valid_q <= 1'b0;
      free_entry_q <= 7'd0;
    end else begin
      alloc_next_q <= alloc_lowest;
      free_count_q <= free_count_q - {7'd0, allocating} + {7'd0, free_valid_q};
      if (allocating) begin
        last_alloc_q <= alloc_next_q;
      end
      free_valid_q <= free_valid;
      free_entry_q <= free_entry;
    end
  end

  // The decoded flops are clocked to take a free and to clear it again.
  iwb_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (free_valid || free_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      free_select_q <= 128'd0;
    end else begin
      free_select_q <= free_valid ? (128'd1 << free_entry) : 128'd0;
    end
  end

  // The way-valid bit of a freed entry is cleared through its back-pointer
  // only while it is still its chain's tail after this cycle's write stage.
  assign free_appended = appending && ws_pred == free_entry_q;
  assign clear_valid   = free_valid_q && !has_next_q[free_entry_q] && !free_appended;
  assign clear_set     = entry_back_set[free_entry_q];
  assign clear_way     = entry_back_way[free_entry_q];

  // state outputs
  assign alloc_entry = alloc_next_q;
  assign free_count  = free_count_q;
  assign last_alloc  = last_alloc_q;
  assign free_stage_valid = free_valid_q;
  assign open_vec    = valid_q & ~closed_q & ~pickable;
  assign strict_vec  = strict_q;
  assign valid_vec   = valid_q;
  assign granted_vec = granted_q;
  assign head_vec    = head_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      epoch_vec[4*entry +: 4] = entry_epoch[entry];
    end
  end

  assign store_empty  = free_count_q == 8'(ENTRIES);
  assign entries_used = 8'(ENTRIES) - free_count_q;

  // macro write data
  assign write_entry = ws_alloc ? alloc_next_q : ws_merge_entry;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      data_wen[slice] = ws_valid && (ws_mask[8*slice +: 8] != 8'd0);
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        data_wmask[slice][8*byte_index +: 8] = {8{ws_mask[8*slice + byte_index]}};
      end
    end
  end

  // Allocation writes the whole mask word, a merge sets only its own bits.
  assign mask_wmask    = ws_alloc ? 64'hffff_ffff_ffff_ffff : ws_mask;
  assign address_wdata = {5'd0, !ws_strict, ws_rid, ws_la};

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_entry_q <= 7'd0;
    end else begin
      read_valid_q <= grant_valid;
      read_entry_q <= grant_entry;
    end
  end

  assign rd_valid = read_valid_q;
  assign rd_entry = read_entry_q;
  assign rd_data  = {data_rdata[7], data_rdata[6], data_rdata[5], data_rdata[4], data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};
  assign rd_la    = address_rdata[41:0];
  assign rd_rid   = address_rdata[57:42];
  assign rd_ro    = address_rdata[58];

  logic [4:0] unused_address_bits;
  assign unused_address_bits = address_rdata[63:59];

  // data macros, bytes 8k to 8k+7 in u_datak
  iwb_rf_128x64 u_data0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[0]),
    .waddr        (write_entry),
    .wen          (data_wen[0]),
    .wdata        (ws_data[63:0]),
    .wmask        (data_wmask[0]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  iwb_rf_128x64 u_data1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[1]),
    .waddr        (write_entry),
    .wen          (data_wen[1]),
    .wdata        (ws_data[127:64]),
    .wmask        (data_wmask[1]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  iwb_rf_128x64 u_data2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[2]),
    .waddr        (write_entry),
    .wen          (data_wen[2]),
    .wdata        (ws_data[191:128]),
    .wmask        (data_wmask[2]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  iwb_rf_128x64 u_data3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[3]),
    .waddr        (write_entry),
    .wen          (data_wen[3]),
    .wdata        (ws_data[255:192]),
    .wmask        (data_wmask[3]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  iwb_rf_128x64 u_data4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[4]),
    .waddr        (write_entry),
    .wen          (data_wen[4]),
    .wdata        (ws_data[319:256]),
    .wmask        (data_wmask[4]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[4])
  );

  iwb_rf_128x64 u_data5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[5]),
    .waddr        (write_entry),
    .wen          (data_wen[5]),
    .wdata        (ws_data[383:320]),
    .wmask        (data_wmask[5]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[5])
  );

  iwb_rf_128x64 u_data6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[6]),
    .waddr        (write_entry),
    .wen          (data_wen[6]),
    .wdata        (ws_data[447:384]),
    .wmask        (data_wmask[6]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[6])
  );

  iwb_rf_128x64 u_data7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (data_rdata[7]),
    .waddr        (write_entry),
    .wen          (data_wen[7]),
    .wdata        (ws_data[511:448]),
    .wmask        (data_wmask[7]),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[7])
  );

  // byte mask macro
  iwb_rf_128x64 u_mask (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (rd_mask),
    .waddr        (write_entry),
    .wen          (ws_valid),
    .wdata        (ws_mask),
    .wmask        (mask_wmask),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[8])
  );

  // line address macro, written on allocation only
  iwb_rf_128x64 u_addr (
    .clk          (clk),
    .scan_en      (scan_en),
    .raddr        (grant_entry),
    .ren          (grant_valid),
    .rdata        (address_rdata),
    .waddr        (alloc_next_q),
    .wen          (allocating),
    .wdata        (address_wdata),
    .wmask        (64'hffff_ffff_ffff_ffff),
    .bist_active  (bist_active),
    .bist_raddr   (bist_raddr),
    .bist_ren     (bist_ren),
    .bist_waddr   (bist_waddr),
    .bist_wen     (bist_wen),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[9])
  );

  // checks
  logic [7:0] clear_entries;

  always_comb begin
    clear_entries = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      clear_entries = clear_entries + {7'd0, !valid_q[entry]};
    end
  end

  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n) !(grant_valid && ws_valid && write_entry == grant_entry));
  grant_of_valid_entry: assert property (@(posedge clk) disable iff (!rst_n) !grant_valid || (valid_q[grant_entry] && !granted_q[grant_entry]));
  alloc_of_free_entry: assert property (@(posedge clk) disable iff (!rst_n) !allocating || (!valid_q[alloc_next_q] && free_count_q != 8'd0));
  merge_into_open_entry: assert property (@(posedge clk) disable iff (!rst_n) !(ws_valid && !ws_alloc) || (valid_q[ws_merge_entry] && !granted_q[ws_merge_entry] && !closed_q[ws_merge_entry]));
  free_of_granted_entry: assert property (@(posedge clk) disable iff (!rst_n) !free_valid_q || (valid_q[free_entry_q] && granted_q[free_entry_q]));
  free_count_matches: assert property (@(posedge clk) disable iff (!rst_n) free_count_q == clear_entries);

endmodule
