// AXI4 write master. Lines read from the store land in a four-slot output
// queue, and the AW and W channels each walk the queue with their own read
// pointer and pending flags, so either channel can run ahead and the raw
// ready inputs touch only the flags and pointers. A slot goes back to the
// scheduler once both its address and its data have been taken. Entry
// numbers are kept in issue order, and each write response frees the oldest.
module iwb_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,

  // line read from the store
  input  logic         rd_valid,
  input  logic [6:0]   rd_entry,
  input  logic [511:0] rd_data,
  input  logic [63:0]  rd_mask,
  input  logic [41:0]  rd_la,
  input  logic [15:0]  rd_rid,
  input  logic         rd_ro,

  // configuration
  input  logic [3:0]   cfg_axi_id,
  input  logic [3:0]   cfg_awcache,
  input  logic [2:0]   cfg_awprot,

  // AXI write address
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

  // AXI write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  // responses come back in issue order, so the ID is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,

  // to the scheduler and the store
  output logic         oq_release,
  output logic         free_valid,
  output logic [6:0]   free_entry,

  // status and events
  output logic         outstanding,
  output logic         ev_issued,
  output logic         ev_error,
  output logic [1:0]   error_resp
);

  localparam int SLOTS = 4;
  localparam int FIFO_DEPTH = 128;
  localparam int FIFO_GROUPS = FIFO_DEPTH / 8;

  // output queue slices
  logic [511:0] slot_data [SLOTS];
  logic [63:0]  slot_strb [SLOTS];
  logic [41:0]  slot_la   [SLOTS];
  logic [15:0]  slot_rid  [SLOTS];
  logic         slot_ro   [SLOTS];
  logic [SLOTS-1:0] slot_load;

  logic [1:0]       write_pointer_q;
  logic [1:0]       aw_pointer_q;
  logic [1:0]       w_pointer_q;
  logic [SLOTS-1:0] aw_pending_q;
  logic [SLOTS-1:0] w_pending_q;
  logic             aw_handshake;
  logic             w_handshake;

  // response tracking
  logic [6:0]   entry_fifo [FIFO_DEPTH];
  logic [6:0]   fifo_write_q;
  logic [6:0]   fifo_read_q;
  logic [7:0]   fifo_count_q;
  logic [7:0]   fifo_count_next;
  logic [7:0]   awaiting_q;
  logic         response_expected;
  logic         response_q;
  logic [1:0]   response_code_q;

  logic         issued_q;
  logic         error_q;
  logic [1:0]   error_resp_q;
  logic         free_valid_q;
  logic [6:0]   free_entry_q;
  logic         outstanding_q;
  logic [SLOTS-1:0] aw_pending_next;
  logic [SLOTS-1:0] w_pending_next;

  // slot load
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_load[slot] = rd_valid && (write_pointer_q == 2'(slot));
    end
  end

  // Each slot has a gate for its address fields and one per byte lane for
  // data and strobes, so that a lane's flops stay over their pins.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        record_clk;
    logic [41:0] la_q;
    logic [15:0] rid_q;
    logic        ro_q;

    iwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      la_q  <= rd_la;
      rid_q <= rd_rid;
      ro_q  <= rd_ro;
    end

    assign slot_la[slot]  = la_q;
    assign slot_rid[slot] = rid_q;
    assign slot_ro[slot]  = ro_q;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_clk;
      logic [63:0] data_q;
      logic [7:0]  strb_q;

      iwb_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data_q <= rd_data[64*lane +: 64];
        strb_q <= rd_mask[8*lane +: 8];
      end

      assign slot_data[slot][64*lane +: 64] = data_q;
      assign slot_strb[slot][8*lane +: 8]   = strb_q;
    end
  end

  // Valid outputs drop as soon as the reset synchronizer starts a core
  // reset, one cycle before the flags themselves are cleared.
  assign aw_handshake = axi_awvalid && axi_awready;
  assign w_handshake  = axi_wvalid && axi_wready;

  // address channel
  assign axi_awvalid = aw_pending_q[aw_pointer_q] && link_up;
  assign axi_awid    = cfg_axi_id;
  assign axi_awaddr  = {slot_la[aw_pointer_q], 6'd0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'b110;
  assign axi_awburst = 2'b01;
  assign axi_awcache = cfg_awcache;
  assign axi_awprot  = cfg_awprot;
  assign axi_awuser  = {slot_ro[aw_pointer_q], slot_rid[aw_pointer_q]};

  // data channel
  assign axi_wvalid = w_pending_q[w_pointer_q] && link_up;
  assign axi_wdata  = slot_data[w_pointer_q];
  assign axi_wstrb  = slot_strb[w_pointer_q];
  assign axi_wlast  = 1'b1;

  // A slot is released when the second of its two handshakes happens. Both
  // can complete only for the same slot in one cycle, so at most one slot
  // is released a cycle.
  assign oq_release = (aw_handshake && (!w_pending_q[aw_pointer_q] || (w_handshake && (w_pointer_q == aw_pointer_q)))) || (w_handshake && !aw_pending_q[w_pointer_q]);

  always_comb begin
    aw_pending_next = aw_pending_q;
    w_pending_next  = w_pending_q;
    if (aw_handshake) begin
      aw_pending_next[aw_pointer_q] = 1'b0;
    end
    if (w_handshake) begin
      w_pending_next[w_pointer_q] = 1'b0;
    end
    if (rd_valid) begin
      aw_pending_next[write_pointer_q] = 1'b1;
      w_pending_next[write_pointer_q]  = 1'b1;
    end
  end

  // queue flags and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      aw_pointer_q    <= 2'd0;
      w_pointer_q     <= 2'd0;
      aw_pending_q    <= '0;
      w_pending_q     <= '0;
    end else begin
      aw_pending_q <= aw_pending_next;
      w_pending_q  <= w_pending_next;
      if (rd_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (aw_handshake) begin
        aw_pointer_q <= aw_pointer_q + 2'd1;
      end
      if (w_handshake) begin
        w_pointer_q <= w_pointer_q + 2'd1;
      end
    end
  end

  // The response is registered at the port and counted a cycle later, so
  // axi_bvalid meets one flop after its 590 ps input budget. A response
  // counts only against an address already taken, so a stray one cannot free
  // an entry that has not been issued. awaiting_q still counts the response
  // held in response_q, so that one is left out of the test.
  assign response_expected = awaiting_q != {7'd0, response_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
    end else begin
      response_q <= axi_bvalid && axi_bready && response_expected;
    end
  end

  always_ff @(posedge clk) begin
    response_code_q <= axi_bresp;
  end

  // Entry numbers in issue order, in groups of eight with a gate each. The
  // group's gate opens for a line read into it, and the entry select stays
  // inside the group.
  for (genvar group = 0; group < FIFO_GROUPS; group++) begin : g_group
    logic       group_clk;
    logic [6:0] entry_q [8];

    iwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_valid && fifo_write_q[6:3] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (fifo_write_q[2:0] == 3'(entry)) begin
          entry_q[entry] <= rd_entry;
        end
      end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      assign entry_fifo[8*group + entry] = entry_q[entry];
    end
  end

  assign fifo_count_next = fifo_count_q + 8'(rd_valid) - 8'(response_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q  <= 7'd0;
      fifo_read_q   <= 7'd0;
      fifo_count_q  <= 8'd0;
      awaiting_q    <= 8'd0;
      free_valid_q  <= 1'b0;
      issued_q      <= 1'b0;
      error_q       <= 1'b0;
      outstanding_q <= 1'b0;
    end else begin
      fifo_count_q  <= fifo_count_next;
      awaiting_q    <= awaiting_q + 8'(aw_handshake) - 8'(response_q);
      free_valid_q  <= response_q;
      issued_q      <= aw_handshake;
      error_q       <= response_q && response_code_q[1];
      outstanding_q <= (fifo_count_next != 8'd0) || (|aw_pending_next) || (|w_pending_next);
      if (rd_valid) begin
        fifo_write_q <= fifo_write_q + 7'd1;
      end
      if (response_q) begin
        fifo_read_q <= fifo_read_q + 7'd1;
      end
    end
  end

  // freed entry and error code
  always_ff @(posedge clk) begin
    if (response_q) begin
      free_entry_q <= entry_fifo[fifo_read_q];
      error_resp_q <= response_code_q;
    end
  end

  assign axi_bready  = link_up;
  assign free_valid  = free_valid_q;
  assign free_entry  = free_entry_q;
  assign outstanding = outstanding_q;
  assign ev_issued   = issued_q;
  assign ev_error    = error_q;
  assign error_resp  = error_resp_q;

endmodule
