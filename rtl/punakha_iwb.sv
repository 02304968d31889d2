// Punakha-IWB inbound posted-write buffer, top level
module punakha_iwb (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         tck,
  input  logic         trst_n,

  // PCIe write stream
  input  logic         pcie_wr_valid,
  output logic         pcie_wr_ready,
  input  logic         pcie_wr_sop,
  input  logic         pcie_wr_eop,
  input  logic [47:0]  pcie_wr_addr,
  input  logic [511:0] pcie_wr_data,
  input  logic [63:0]  pcie_wr_be,
  input  logic [15:0]  pcie_wr_rid,
  input  logic         pcie_wr_ro,

  // AXI4 write master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [16:0]  axi_awuser,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TAP
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // scan, stitched after synthesis
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Five slots cover the ingress credit loop when the release comes from
  // the write stage's registered outcome in cycle 3.
  localparam int LINE_QUEUE_DEPTH = 5;

  // reset
  logic         core_rst_n;
  logic         ready_allow;

  // ingress to lookup
  logic         line_valid;
  logic [41:0]  line_addr;
  logic [511:0] line_data;
  logic [63:0]  line_mask;
  logic [15:0]  line_rid;
  logic         line_ro;
  logic         lq_release;
  logic         ingress_idle;

  // write stage
  logic         ws_valid;
  logic         ws_alloc;
  logic [6:0]   ws_merge_entry;
  logic         ws_pred_valid;
  logic [6:0]   ws_pred;
  logic [5:0]   ws_set;
  logic [1:0]   ws_way;
  logic         ws_strict;
  logic [3:0]   ws_epoch;
  logic [41:0]  ws_la;
  logic [15:0]  ws_rid;
  logic [63:0]  ws_mask;
  logic [511:0] ws_data;

  // entry state
  logic [6:0]   alloc_entry;
  logic [7:0]   free_count;
  logic [127:0] open_vec;
  logic [127:0] strict_vec;
  logic [127:0] valid_vec;
  logic [127:0] granted_vec;
  logic [127:0] head_vec;
  logic [511:0] epoch_vec;
  logic [6:0]   last_alloc;
  logic         clear_valid;
  logic [5:0]   clear_set;
  logic [1:0]   clear_way;
  logic         free_stage_valid;
  logic         lookup_idle;
  logic         store_empty;
  logic [7:0]   entries_used;

  // scheduler
  logic [15:0]  ep_busy;
  logic [15:0]  strict_busy;
  logic [127:0] pickable;
  logic         pick_allowed;
  logic         grant_valid;
  logic [6:0]   grant_entry;
  logic         grant_busy;

  // store read and output queue
  logic         rd_valid;
  logic [6:0]   rd_entry;
  logic [511:0] rd_data;
  logic [63:0]  rd_mask;
  logic [41:0]  rd_la;
  logic [15:0]  rd_rid;
  logic         rd_ro;
  logic         oq_release;
  logic         free_valid;
  logic [6:0]   free_entry;
  logic         outstanding;

  // configuration
  logic [3:0]   cfg_axi_id;
  logic [3:0]   cfg_awcache;
  logic [2:0]   cfg_awprot;
  logic         cfg_hold;
  logic         cfg_strict;

  // events
  logic         ev_write;
  logic         ev_line;
  logic         ev_merge;
  logic         ev_replay;
  logic         ev_issued;
  logic         ev_error;
  logic [1:0]   error_resp;

  // memory BIST
  logic         drain;
  logic         bist_start;
  logic         bist_active;
  logic [6:0]   bist_raddr;
  logic         bist_ren;
  logic         bist_ren_ways;
  logic [6:0]   bist_waddr;
  logic         bist_wen;
  logic         bist_wen_ways;
  logic [63:0]  bist_wdata;
  logic         bist_compare;
  logic         bist_compare_ways;
  logic [63:0]  bist_expect;
  logic [3:0]   way_bist_fail;
  logic [9:0]   store_bist_fail;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail_any;
  logic [13:0]  bist_fail_map;
  logic [31:0]  bist_cycles;
  logic         tap_bist_req;
  logic         tap_bist_ack;

  iwb_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .ready_allow (ready_allow)
  );

  iwb_ingress #(
    .LINE_QUEUE_DEPTH (LINE_QUEUE_DEPTH)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pcie_wr_valid (pcie_wr_valid),
    .pcie_wr_ready (pcie_wr_ready),
    .pcie_wr_sop   (pcie_wr_sop),
    .pcie_wr_eop   (pcie_wr_eop),
    .pcie_wr_addr  (pcie_wr_addr),
    .pcie_wr_data  (pcie_wr_data),
    .pcie_wr_be    (pcie_wr_be),
    .pcie_wr_rid   (pcie_wr_rid),
    .pcie_wr_ro    (pcie_wr_ro),
    .cfg_strict    (cfg_strict),
    .ready_allow   (ready_allow),
    .drain         (drain),
    .ingress_idle  (ingress_idle),
    .ev_write      (ev_write),
    .line_valid    (line_valid),
    .line_addr     (line_addr),
    .line_data     (line_data),
    .line_mask     (line_mask),
    .line_rid      (line_rid),
    .line_ro       (line_ro),
    .lq_release    (lq_release)
  );

  iwb_chain_lookup #(
    .LINE_QUEUE_DEPTH (LINE_QUEUE_DEPTH)
  ) u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .line_valid       (line_valid),
    .line_addr        (line_addr),
    .line_data        (line_data),
    .line_mask        (line_mask),
    .line_rid         (line_rid),
    .line_ro          (line_ro),
    .lq_release       (lq_release),
    .ws_valid         (ws_valid),
    .ws_alloc         (ws_alloc),
    .ws_merge_entry   (ws_merge_entry),
    .ws_pred_valid    (ws_pred_valid),
    .ws_pred          (ws_pred),
    .ws_set           (ws_set),
    .ws_way           (ws_way),
    .ws_strict        (ws_strict),
    .ws_epoch         (ws_epoch),
    .ws_la            (ws_la),
    .ws_rid           (ws_rid),
    .ws_mask          (ws_mask),
    .ws_data          (ws_data),
    .alloc_entry      (alloc_entry),
    .free_count       (free_count),
    .open_vec         (open_vec),
    .strict_vec       (strict_vec),
    .valid_vec        (valid_vec),
    .last_alloc       (last_alloc),
    .clear_valid      (clear_valid),
    .clear_set        (clear_set),
    .clear_way        (clear_way),
    .free_stage_valid (free_stage_valid),
    .ep_busy          (ep_busy),
    .strict_busy      (strict_busy),
    .lookup_idle      (lookup_idle),
    .ev_line          (ev_line),
    .ev_merge         (ev_merge),
    .ev_replay        (ev_replay),
    .bist_active      (bist_active),
    .bist_raddr       (bist_raddr),
    .bist_ren         (bist_ren_ways),
    .bist_waddr       (bist_waddr),
    .bist_wen         (bist_wen_ways),
    .bist_wdata       (bist_wdata),
    .bist_compare     (bist_compare_ways),
    .bist_expect      (bist_expect),
    .bist_fail        (way_bist_fail)
  );

  iwb_entry_store u_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ws_valid         (ws_valid),
    .ws_alloc         (ws_alloc),
    .ws_merge_entry   (ws_merge_entry),
    .ws_pred_valid    (ws_pred_valid),
    .ws_pred          (ws_pred),
    .ws_set           (ws_set),
    .ws_way           (ws_way),
    .ws_strict        (ws_strict),
    .ws_epoch         (ws_epoch),
    .ws_la            (ws_la),
    .ws_rid           (ws_rid),
    .ws_mask          (ws_mask),
    .ws_data          (ws_data),
    .alloc_entry      (alloc_entry),
    .free_count       (free_count),
    .open_vec         (open_vec),
    .strict_vec       (strict_vec),
    .last_alloc       (last_alloc),
    .clear_valid      (clear_valid),
    .clear_set        (clear_set),
    .clear_way        (clear_way),
    .free_stage_valid (free_stage_valid),
    .grant_valid      (grant_valid),
    .grant_entry      (grant_entry),
    .pickable         (pickable),
    .pick_allowed     (pick_allowed),
    .valid_vec        (valid_vec),
    .granted_vec      (granted_vec),
    .head_vec         (head_vec),
    .epoch_vec        (epoch_vec),
    .rd_valid         (rd_valid),
    .rd_entry         (rd_entry),
    .rd_data          (rd_data),
    .rd_mask          (rd_mask),
    .rd_la            (rd_la),
    .rd_rid           (rd_rid),
    .rd_ro            (rd_ro),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .store_empty      (store_empty),
    .entries_used     (entries_used),
    .bist_active      (bist_active),
    .bist_raddr       (bist_raddr),
    .bist_ren         (bist_ren),
    .bist_waddr       (bist_waddr),
    .bist_wen         (bist_wen),
    .bist_wdata       (bist_wdata),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_fail        (store_bist_fail)
  );

  iwb_drain_sched u_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .valid_vec    (valid_vec),
    .granted_vec  (granted_vec),
    .head_vec     (head_vec),
    .strict_vec   (strict_vec),
    .epoch_vec    (epoch_vec),
    .ws_valid     (ws_valid),
    .ws_alloc     (ws_alloc),
    .ws_strict    (ws_strict),
    .ws_epoch     (ws_epoch),
    .oq_release   (oq_release),
    .cfg_hold     (cfg_hold),
    .pickable     (pickable),
    .pick_allowed (pick_allowed),
    .grant_valid  (grant_valid),
    .grant_entry  (grant_entry),
    .ep_busy      (ep_busy),
    .strict_busy  (strict_busy),
    .grant_busy   (grant_busy)
  );

  // AXI valids and bready follow ready_allow, so they drop one cycle
  // ahead of the core reset and rise only after its release.
  iwb_axi_master u_axi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .link_up     (ready_allow),
    .rd_valid    (rd_valid),
    .rd_entry    (rd_entry),
    .rd_data     (rd_data),
    .rd_mask     (rd_mask),
    .rd_la       (rd_la),
    .rd_rid      (rd_rid),
    .rd_ro       (rd_ro),
    .cfg_axi_id  (cfg_axi_id),
    .cfg_awcache (cfg_awcache),
    .cfg_awprot  (cfg_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awuser  (axi_awuser),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .oq_release  (oq_release),
    .free_valid  (free_valid),
    .free_entry  (free_entry),
    .outstanding (outstanding),
    .ev_issued   (ev_issued),
    .ev_error    (ev_error),
    .error_resp  (error_resp)
  );

  iwb_ahb_regs u_regs (
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .grant_busy      (grant_busy),
    .outstanding     (outstanding),
    .cfg_axi_id      (cfg_axi_id),
    .cfg_awcache     (cfg_awcache),
    .cfg_awprot      (cfg_awprot),
    .cfg_hold        (cfg_hold),
    .cfg_strict      (cfg_strict),
    .entries_used    (entries_used),
    .ingress_stopped (drain),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail_any   (bist_fail_any),
    .bist_fail_map   (bist_fail_map),
    .bist_cycles     (bist_cycles),
    .ev_write        (ev_write),
    .ev_line         (ev_line),
    .ev_merge        (ev_merge),
    .ev_issued       (ev_issued),
    .ev_error        (ev_error),
    .error_resp      (error_resp),
    .ev_replay       (ev_replay)
  );

  // fail map order: ways 0 to 3, data 0 to 7, byte mask, line address
  iwb_mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_start        (bist_start),
    .tap_bist_req      (tap_bist_req),
    .tap_bist_ack      (tap_bist_ack),
    .drain             (drain),
    .ingress_idle      (ingress_idle),
    .lookup_idle       (lookup_idle),
    .store_empty       (store_empty),
    .outstanding       (outstanding),
    .bist_active       (bist_active),
    .bist_raddr        (bist_raddr),
    .bist_ren          (bist_ren),
    .bist_ren_ways     (bist_ren_ways),
    .bist_waddr        (bist_waddr),
    .bist_wen          (bist_wen),
    .bist_wen_ways     (bist_wen_ways),
    .bist_wdata        (bist_wdata),
    .bist_compare      (bist_compare),
    .bist_compare_ways (bist_compare_ways),
    .bist_expect       (bist_expect),
    .bist_fail         ({store_bist_fail, way_bist_fail}),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail_any     (bist_fail_any),
    .bist_fail_map     (bist_fail_map),
    .bist_cycles       (bist_cycles)
  );

  iwb_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .bist_req      (tap_bist_req),
    .bist_ack      (tap_bist_ack),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail_any),
    .bist_fail_map (bist_fail_map)
  );

  assign scan_out = 16'd0;

endmodule
