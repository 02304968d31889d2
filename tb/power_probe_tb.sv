`timescale 1ns/1ps
// Register bank rates and quiet windows of one run of the locked bench, seen from outside it.
//
// The bench runs unchanged as `bench`. Every bank is sampled at the falling
// edge of its clock, half a cycle after the edge that loads it, so that no
// sample races the design's own flops. A load is the bank's enable from the
// RTL (or its synchronous reset) at the sample before the edge, and a change
// is any of its bits differing from the sample before. Edges whose sample
// falls in (+probe_from_ns, +probe_to_ns] are counted.

module power_probe_bank #(
  parameter string NAME     = "",
  parameter int    ELEMENTS = 1,
  parameter int    WIDTH    = 1
) (
  input logic                      clk,
  input logic [ELEMENTS-1:0]       load,
  input logic [ELEMENTS*WIDTH-1:0] value
);

  real                       from_ns;
  real                       to_ns;
  logic [ELEMENTS-1:0]       load_before;
  logic [ELEMENTS*WIDTH-1:0] value_before;
  bit                        primed = 0;
  longint unsigned           cycles = 0;
  longint unsigned           load_any = 0;
  longint unsigned           load_elements = 0;
  longint unsigned           change_any = 0;
  longint unsigned           change_elements = 0;

  initial begin
    if (!$value$plusargs("probe_from_ns=%f", from_ns)) from_ns = -1.0;
    if (!$value$plusargs("probe_to_ns=%f", to_ns)) to_ns = 1.0e12;
  end

  always @(negedge clk) begin
    if (primed && $realtime > from_ns && $realtime <= to_ns) begin
      int unsigned changed;
      changed = 0;
      for (int element = 0; element < ELEMENTS; element++) begin
        if (value[element*WIDTH +: WIDTH] != value_before[element*WIDTH +: WIDTH]) changed++;
      end
      cycles++;
      load_any += longint'(|load_before);
      load_elements += longint'($countones(load_before));
      change_any += longint'(changed != 0);
      change_elements += longint'(changed);
    end
    load_before <= load;
    value_before <= value;
    primed <= 1;
  end

  // Element rates are averages over the elements, so over the flops.
  final begin
    $display("BANK %s elements %0d width %0d cycles %0d load_any %0d load_elements %0d change_any %0d change_elements %0d",
             NAME, ELEMENTS, WIDTH, cycles, load_any, load_elements, change_any, change_elements);
  end

endmodule

module power_probe_tb;

  punakha_iwb_tb bench ();

  real from_ns;
  real to_ns;
  int unsigned quiet_cycles;

  initial begin
    if (!$value$plusargs("probe_from_ns=%f", from_ns)) from_ns = -1.0;
    if (!$value$plusargs("probe_to_ns=%f", to_ns)) to_ns = 1.0e12;
    if (!$value$plusargs("probe_quiet_cycles=%d", quiet_cycles)) quiet_cycles = 850;
  end

  // ---------------------------------------------------------------------------
  // Quiet windows

  // A quiet cycle has every reset released, tck running, no PCIe beat
  // offered, no AXI valid, no AHB transfer or handshake, BIST idle and an
  // empty block. The TAP may shift (test=tap scans IDCODE and BYPASS with
  // nothing else running), so its steps out of Run-Test/Idle and
  // Test-Logic-Reset are counted and reported with the window.
  localparam logic [3:0] TAP_RESET = 4'hF;
  localparam logic [3:0] TAP_IDLE  = 4'hC;

  logic            quiet;
  logic            tck_running;
  bit              in_quiet = 0;
  realtime         quiet_start;
  realtime         quiet_last;
  realtime         tck_last = -1.0e9;
  longint unsigned quiet_length;
  longint unsigned hclk_edges = 0;
  longint unsigned tck_edges = 0;
  longint unsigned tap_steps = 0;
  longint unsigned ahb_writes = 0;
  longint unsigned hclk_at_start;
  longint unsigned tck_at_start;
  longint unsigned tap_at_start;
  longint unsigned ahb_at_start;

  always @(posedge bench.hclk) begin
    hclk_edges++;
    if (bench.dut.ahb_hsel && bench.dut.ahb_hready && bench.dut.ahb_htrans[1] && bench.dut.ahb_hwrite) ahb_writes++;
  end

  always @(posedge bench.tck) begin
    tck_edges++;
    tck_last = $realtime;
    if (bench.dut.u_tap.state_q != TAP_IDLE && bench.dut.u_tap.state_q != TAP_RESET) tap_steps++;
  end

  assign tck_running = $realtime - tck_last <= 21.0;

  assign quiet = bench.dut.rst_n && bench.dut.ahb_hresetn && bench.dut.trst_n && bench.dut.u_rst_sync.stage_q == 3'b111 &&
                 tck_running && !bench.dut.test_mode && !bench.dut.scan_en &&
                 !bench.dut.pcie_wr_valid && !bench.dut.axi_awvalid && !bench.dut.axi_wvalid && !bench.dut.axi_bvalid &&
                 !(bench.dut.ahb_hsel && bench.dut.ahb_htrans[1]) && bench.dut.ahb_hreadyout &&
                 !bench.dut.u_regs.req_q && !bench.dut.u_regs.ack_q &&
                 bench.dut.u_mbist.state_q == 2'd0 && !bench.dut.u_tap.bist_req_q &&
                 bench.dut.u_store.free_count_q == 8'd128 && bench.dut.u_lookup.held_q == 3'd0 &&
                 !bench.dut.u_ingress.beat_valid_q && !bench.dut.u_ingress.residue_pending_q && !bench.dut.u_axi.outstanding_q;

  // The window ends at the last quiet sample, so no edge after it is counted.
  task automatic quiet_report();
    if (quiet_length >= quiet_cycles) begin
      $display("QUIET from %0.3f to %0.3f ns, %0d clk, %0d hclk and %0d tck edges, %0d TAP steps, %0d AHB writes before, CFG %03h",
               quiet_start, quiet_last, quiet_length, hclk_edges - hclk_at_start, tck_edges - tck_at_start,
               tap_steps - tap_at_start, ahb_at_start, bench.dut.u_regs.cfg_q);
    end
  endtask

  always @(negedge bench.clk) begin
    if (quiet && !in_quiet) begin
      in_quiet <= 1;
      quiet_start <= $realtime;
      quiet_last <= $realtime;
      quiet_length <= 0;
      hclk_at_start <= hclk_edges;
      tck_at_start <= tck_edges;
      tap_at_start <= tap_steps;
      ahb_at_start <= ahb_writes;
    end else if (quiet) begin
      quiet_last <= $realtime;
      quiet_length <= quiet_length + 1;
    end else if (in_quiet) begin
      in_quiet <= 0;
      quiet_report();
    end
  end

  final begin
    if (in_quiet) quiet_report();
    $display("PROBE window %0.3f to %0.3f ns, run ended at %0.3f ns", from_ns, to_ns, $realtime);
  end

  // ---------------------------------------------------------------------------
  // Banks

  // ingress, behind the beat and residue gates
  power_probe_bank #(.NAME("u_ingress.beat_data_q"), .WIDTH(512)) beat_data (
    .clk(bench.clk), .load(bench.dut.u_ingress.accept), .value(bench.dut.u_ingress.beat_data_q));
  power_probe_bank #(.NAME("u_ingress.beat_enables_q"), .WIDTH(64)) beat_enables (
    .clk(bench.clk), .load(bench.dut.u_ingress.accept), .value(bench.dut.u_ingress.beat_enables_q));
  power_probe_bank #(.NAME("u_ingress.beat_line_q"), .WIDTH(42)) beat_line (
    .clk(bench.clk), .load(bench.dut.u_ingress.accept), .value(bench.dut.u_ingress.beat_line_q));
  power_probe_bank #(.NAME("u_ingress.residue_data_q"), .WIDTH(512)) residue_data (
    .clk(bench.clk), .load(bench.dut.u_ingress.beat_valid_q), .value(bench.dut.u_ingress.residue_data_q));
  power_probe_bank #(.NAME("u_ingress.residue_mask_q"), .WIDTH(64)) residue_mask (
    .clk(bench.clk), .load(bench.dut.u_ingress.beat_valid_q), .value(bench.dut.u_ingress.residue_mask_q));

  // lookup: line queue slots, way-valid bits, last way write
  logic [4:0]    slot_load;
  logic [209:0]  slot_addr;
  logic [2559:0] slot_data;
  logic [319:0]  slot_mask;
  logic [79:0]   slot_rid;

  for (genvar slot = 0; slot < 5; slot++) begin : g_slot
    assign slot_load[slot] = bench.dut.u_lookup.slot_load_q[slot];
    assign slot_addr[42*slot +: 42] = bench.dut.u_lookup.slot_addr_q[slot];
    assign slot_data[512*slot +: 512] = bench.dut.u_lookup.slot_data_q[slot];
    assign slot_mask[64*slot +: 64] = bench.dut.u_lookup.slot_mask_q[slot];
    assign slot_rid[16*slot +: 16] = bench.dut.u_lookup.slot_rid_q[slot];
  end

  power_probe_bank #(.NAME("u_lookup.slot_addr_q"), .ELEMENTS(5), .WIDTH(42)) slot_addr_bank (
    .clk(bench.clk), .load(slot_load), .value(slot_addr));
  power_probe_bank #(.NAME("u_lookup.slot_data_q"), .ELEMENTS(5), .WIDTH(512)) slot_data_bank (
    .clk(bench.clk), .load(slot_load), .value(slot_data));
  power_probe_bank #(.NAME("u_lookup.slot_mask_q"), .ELEMENTS(5), .WIDTH(64)) slot_mask_bank (
    .clk(bench.clk), .load(slot_load), .value(slot_mask));
  power_probe_bank #(.NAME("u_lookup.slot_rid_q"), .ELEMENTS(5), .WIDTH(16)) slot_rid_bank (
    .clk(bench.clk), .load(slot_load), .value(slot_rid));

  // Each way-valid bit has its own enable: set from the write stage, cleared by a free.
  logic [255:0] way_valid_load;
  logic [255:0] way_valid;

  for (genvar set = 0; set < 64; set++) begin : g_set
    for (genvar way = 0; way < 4; way++) begin : g_way
      assign way_valid_load[4*set + way] = !bench.dut.u_lookup.rst_n ||
          (bench.dut.u_lookup.way_wen[way] && bench.dut.u_lookup.ws_set_q == 6'(set)) ||
          (bench.dut.u_lookup.clear_valid && bench.dut.u_lookup.clear_set == 6'(set) && bench.dut.u_lookup.clear_way == 2'(way));
      assign way_valid[4*set + way] = bench.dut.u_lookup.way_valid_q[set][way];
    end
  end

  power_probe_bank #(.NAME("u_lookup.way_valid_q"), .ELEMENTS(256), .WIDTH(1)) way_valid_bank (
    .clk(bench.clk), .load(way_valid_load), .value(way_valid));
  power_probe_bank #(.NAME("u_lookup.last_write_tag_q"), .WIDTH(36)) last_write_tag (
    .clk(bench.clk), .load(1'b1), .value(bench.dut.u_lookup.last_write_tag_q));

  // store: per-entry flags on every edge, per-entry fields on allocation and link
  power_probe_bank #(.NAME("u_store.valid_q"), .ELEMENTS(128)) store_valid (
    .clk(bench.clk), .load('1), .value(bench.dut.u_store.valid_q));
  power_probe_bank #(.NAME("u_store.granted_q"), .ELEMENTS(128)) store_granted (
    .clk(bench.clk), .load('1), .value(bench.dut.u_store.granted_q));
  power_probe_bank #(.NAME("u_store.head_q"), .ELEMENTS(128)) store_head (
    .clk(bench.clk), .load('1), .value(bench.dut.u_store.head_q));
  power_probe_bank #(.NAME("u_store.closed_q"), .ELEMENTS(128)) store_closed (
    .clk(bench.clk), .load('1), .value(bench.dut.u_store.closed_q));
  power_probe_bank #(.NAME("u_store.strict_q"), .ELEMENTS(128)) store_strict (
    .clk(bench.clk), .load('1), .value(bench.dut.u_store.strict_q));
  power_probe_bank #(.NAME("u_store.has_next_q"), .ELEMENTS(128)) store_has_next (
    .clk(bench.clk), .load('1), .value(bench.dut.u_store.has_next_q));
  power_probe_bank #(.NAME("u_store.free_select_q"), .ELEMENTS(128)) store_free_select (
    .clk(bench.clk), .load('1), .value(bench.dut.u_store.free_select_q));

  logic [511:0] entry_epoch;
  logic [767:0] entry_back_set;
  logic [255:0] entry_back_way;
  logic [895:0] entry_next;

  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    assign entry_epoch[4*entry +: 4] = bench.dut.u_store.epoch_q[entry];
    assign entry_back_set[6*entry +: 6] = bench.dut.u_store.back_set_q[entry];
    assign entry_back_way[2*entry +: 2] = bench.dut.u_store.back_way_q[entry];
    assign entry_next[7*entry +: 7] = bench.dut.u_store.next_q[entry];
  end

  power_probe_bank #(.NAME("u_store.epoch_q"), .ELEMENTS(128), .WIDTH(4)) entry_epoch_bank (
    .clk(bench.clk), .load(bench.dut.u_store.alloc_select), .value(entry_epoch));
  power_probe_bank #(.NAME("u_store.back_set_q"), .ELEMENTS(128), .WIDTH(6)) entry_back_set_bank (
    .clk(bench.clk), .load(bench.dut.u_store.alloc_select), .value(entry_back_set));
  power_probe_bank #(.NAME("u_store.back_way_q"), .ELEMENTS(128), .WIDTH(2)) entry_back_way_bank (
    .clk(bench.clk), .load(bench.dut.u_store.alloc_select), .value(entry_back_way));
  power_probe_bank #(.NAME("u_store.next_q"), .ELEMENTS(128), .WIDTH(7)) entry_next_bank (
    .clk(bench.clk), .load(bench.dut.u_store.link_select), .value(entry_next));

  // scheduler: epoch counters on every edge, round-robin masks on a grant of their group
  logic [127:0] epoch_count;
  logic [15:0]  local_mask_load;

  for (genvar epoch = 0; epoch < 16; epoch++) begin : g_epoch
    assign epoch_count[8*epoch +: 8] = bench.dut.u_sched.epoch_count_q[epoch];
    assign local_mask_load[epoch] = !bench.dut.u_sched.rst_n ||
                                    (bench.dut.u_sched.grant_valid_next && bench.dut.u_sched.group_pick[epoch]);
  end

  power_probe_bank #(.NAME("u_sched.epoch_count_q"), .ELEMENTS(16), .WIDTH(8)) epoch_count_bank (
    .clk(bench.clk), .load('1), .value(epoch_count));
  power_probe_bank #(.NAME("u_sched.local_mask_q"), .ELEMENTS(16), .WIDTH(8)) local_mask_bank (
    .clk(bench.clk), .load(local_mask_load), .value(bench.dut.u_sched.local_mask_q));

  // AXI master: output queue slots behind their gates, entry FIFO written on each store read
  logic [3:0]    out_load;
  logic [2047:0] out_data;
  logic [255:0]  out_strb;
  logic [167:0]  out_la;
  logic [127:0]  fifo_load;
  logic [895:0]  fifo_entries;

  assign out_load[0] = bench.dut.u_axi.slot_load[0];
  assign out_load[1] = bench.dut.u_axi.slot_load[1];
  assign out_load[2] = bench.dut.u_axi.slot_load[2];
  assign out_load[3] = bench.dut.u_axi.slot_load[3];
  assign out_data = {bench.dut.u_axi.g_slot[3].data_q, bench.dut.u_axi.g_slot[2].data_q,
                     bench.dut.u_axi.g_slot[1].data_q, bench.dut.u_axi.g_slot[0].data_q};
  assign out_strb = {bench.dut.u_axi.g_slot[3].strb_q, bench.dut.u_axi.g_slot[2].strb_q,
                     bench.dut.u_axi.g_slot[1].strb_q, bench.dut.u_axi.g_slot[0].strb_q};
  assign out_la = {bench.dut.u_axi.g_slot[3].la_q, bench.dut.u_axi.g_slot[2].la_q,
                   bench.dut.u_axi.g_slot[1].la_q, bench.dut.u_axi.g_slot[0].la_q};

  for (genvar entry = 0; entry < 128; entry++) begin : g_fifo
    assign fifo_load[entry] = bench.dut.u_axi.rd_valid && bench.dut.u_axi.fifo_write_q == 7'(entry);
    assign fifo_entries[7*entry +: 7] = bench.dut.u_axi.entry_fifo_q[entry];
  end

  power_probe_bank #(.NAME("u_axi.g_slot.data_q"), .ELEMENTS(4), .WIDTH(512)) out_data_bank (
    .clk(bench.clk), .load(out_load), .value(out_data));
  power_probe_bank #(.NAME("u_axi.g_slot.strb_q"), .ELEMENTS(4), .WIDTH(64)) out_strb_bank (
    .clk(bench.clk), .load(out_load), .value(out_strb));
  power_probe_bank #(.NAME("u_axi.g_slot.la_q"), .ELEMENTS(4), .WIDTH(42)) out_la_bank (
    .clk(bench.clk), .load(out_load), .value(out_la));
  power_probe_bank #(.NAME("u_axi.entry_fifo_q"), .ELEMENTS(128), .WIDTH(7)) fifo_bank (
    .clk(bench.clk), .load(fifo_load), .value(fifo_entries));

  // BIST controller
  logic bist_cycles_load;
  logic lfsr_load;

  assign bist_cycles_load = !bench.dut.u_mbist.rst_n || bench.dut.u_mbist.run_start ||
                            bench.dut.u_mbist.state_q == 2'd2;
  assign lfsr_load = bench.dut.u_mbist.take_macros || bench.dut.u_mbist.element_end ||
                     (bench.dut.u_mbist.random_pass && (bench.dut.u_mbist.read_issue || bench.dut.u_mbist.write_issue));

  power_probe_bank #(.NAME("u_mbist.cycles_q"), .WIDTH(32)) bist_cycles (
    .clk(bench.clk), .load(bist_cycles_load), .value(bench.dut.u_mbist.cycles_q));
  power_probe_bank #(.NAME("u_mbist.expect_q"), .WIDTH(64)) bist_expect (
    .clk(bench.clk), .load(1'b1), .value(bench.dut.u_mbist.expect_q));
  power_probe_bank #(.NAME("u_mbist.wdata_q"), .WIDTH(64)) bist_wdata (
    .clk(bench.clk), .load(1'b1), .value(bench.dut.u_mbist.wdata_q));
  power_probe_bank #(.NAME("u_mbist.lfsr_q"), .WIDTH(64)) bist_lfsr (
    .clk(bench.clk), .load(lfsr_load), .value(bench.dut.u_mbist.lfsr_q));
  power_probe_bank #(.NAME("u_mbist.read_expect_q"), .WIDTH(64)) bist_read_expect (
    .clk(bench.clk), .load(1'b1), .value(bench.dut.u_mbist.read_expect_q));

  // registers: read data on hclk, counters and read register on clk
  logic counter_reset;

  assign counter_reset = !bench.dut.u_regs.rst_n || bench.dut.u_regs.counter_clear;

  power_probe_bank #(.NAME("u_regs.hrdata_q"), .WIDTH(32)) hrdata (
    .clk(bench.hclk),
    .load(!bench.dut.u_regs.ahb_hresetn || (bench.dut.u_regs.ahb_state_q == 2'd2 && bench.dut.u_regs.ack_hclk)),
    .value(bench.dut.u_regs.hrdata_q));
  power_probe_bank #(.NAME("u_regs.rdata_q"), .WIDTH(32)) rdata (
    .clk(bench.clk), .load(bench.dut.u_regs.access_now), .value(bench.dut.u_regs.rdata_q));
  power_probe_bank #(.NAME("u_regs.count_writes_q"), .WIDTH(32)) count_writes (
    .clk(bench.clk), .load(counter_reset || bench.dut.u_regs.ev_write), .value(bench.dut.u_regs.count_writes_q));
  power_probe_bank #(.NAME("u_regs.count_lines_q"), .WIDTH(32)) count_lines (
    .clk(bench.clk), .load(counter_reset || bench.dut.u_regs.ev_line), .value(bench.dut.u_regs.count_lines_q));
  power_probe_bank #(.NAME("u_regs.count_merges_q"), .WIDTH(32)) count_merges (
    .clk(bench.clk), .load(counter_reset || bench.dut.u_regs.ev_merge), .value(bench.dut.u_regs.count_merges_q));
  power_probe_bank #(.NAME("u_regs.count_issued_q"), .WIDTH(32)) count_issued (
    .clk(bench.clk), .load(counter_reset || bench.dut.u_regs.ev_issued), .value(bench.dut.u_regs.count_issued_q));
  power_probe_bank #(.NAME("u_regs.count_errors_q"), .WIDTH(32)) count_errors (
    .clk(bench.clk), .load(counter_reset || bench.dut.u_regs.ev_error), .value(bench.dut.u_regs.count_errors_q));
  power_probe_bank #(.NAME("u_regs.count_replays_q"), .WIDTH(32)) count_replays (
    .clk(bench.clk), .load(counter_reset || bench.dut.u_regs.ev_replay), .value(bench.dut.u_regs.count_replays_q));

  // TAP data register, on tck
  power_probe_bank #(.NAME("u_tap.dr_shift_q"), .WIDTH(32)) dr_shift (
    .clk(bench.tck),
    .load(bench.dut.u_tap.state_q == 4'h6 || bench.dut.u_tap.state_q == 4'h2), .value(bench.dut.u_tap.dr_shift_q));

endmodule
