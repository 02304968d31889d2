`timescale 1ns/1ps
// Idle-edge check of every clock gate against the loads of its port or bank, around a bench top
// It reaches inside the design, so sign-off cannot run it. scripts/gate_check.sh does.
module iwb_gate_check;
  import iwb_gate_edges_pkg::*;

  // the bench top and the design's path in it, from the runner
`ifndef BENCH_TOP
  `define BENCH_TOP punakha_iwb_tb
  `define BENCH_DUT bench.dut
`endif
  `BENCH_TOP bench ();
  `define DUT `BENCH_DUT

  bind iwb_clock_gate iwb_gate_edges u_edges (
    .clk       (clk),
    .gated_clk (gated_clk)
  );

  localparam int LINE_SLOTS   = 5;
  localparam int OUTPUT_SLOTS = 4;
  localparam int LANES        = 8;
  localparam int GROUPS       = 16;
  localparam int COUNTERS     = 6;

  // ---------------------------------------------------------------------------
  // Events, each for the rising edge of clk that closes the current cycle.
  // Port handshakes are taken at the ports. Pipeline events are taken from
  // the flops that the specification names for them, never from a macro pin
  // or a wrapper's ren or wen, so that an enable stuck inside the store or
  // the lookup does not count as a load.

  wire clk = `DUT.clk;

  wire core_reset = !`DUT.core_rst_n;
  wire bist_on    = `DUT.bist_active;

  // ports
  wire beat     = `DUT.pcie_wr_valid && `DUT.pcie_wr_ready;
  wire response = `DUT.axi_bvalid && `DUT.axi_bready;

  // the line queue issues a line to the index stage
  wire issue = `DUT.u_lookup.waiting_q != 3'd0 && !`DUT.u_lookup.stall_q;

  // the write stage's line, and an allocation for it
  wire       stage_line  = `DUT.u_lookup.ws_valid_q;
  wire       allocation  = stage_line && `DUT.u_lookup.ws_alloc_q;
  wire [1:0] alloc_way   = `DUT.u_lookup.ws_way_q;
  wire [6:0] alloc_entry = `DUT.u_store.alloc_next_q;

  // the scheduler's grant register
  wire grant = `DUT.u_sched.grant_valid_q;

  // an append: the write stage's line hit a chain, as the store sees it
  wire       append      = allocation && `DUT.u_store.ws_pred_valid;
  wire [6:0] append_pred = `DUT.u_store.ws_pred;

  // byte mask of the write stage's line, from its slot in the line queue
  logic [63:0] stage_mask;

  always @* begin
    stage_mask = '0;
    for (int slot = 0; slot < LINE_SLOTS; slot++)
      if (`DUT.u_lookup.ws_slot_q[slot]) stage_mask = stage_mask | `DUT.u_lookup.slot_mask[slot];
  end

  // a line leaving the ingress for the line queue
  wire line = `DUT.u_lookup.line_valid;

  // The scheduler may pick with output-queue credit, no configuration hold
  // and an entry that is valid and not yet granted in the store's flags.
  wire pick_cover = `DUT.u_sched.credit_q != 3'd0 && !`DUT.u_sched.hold_q &&
                    (`DUT.u_store.valid_q & ~`DUT.u_store.granted_q) != 128'd0;

  // a BIST start from AHB or the TAP, or a run requested, draining or running
  wire bist_work = `DUT.u_mbist.bist_start || `DUT.u_mbist.bist_busy;

  // Events of the edges before the coming one, from values taken at falling
  // edges, so that none is read at a rising edge. history[k] holds the
  // value for the edge k+1 edges before the coming one.
  logic [3:0] beat_history;
  logic [3:0] response_history;
  logic [3:0] grant_history;
  logic [3:0] reset_history;
  logic       beat_now;
  logic       response_now;
  logic       grant_now;
  logic       reset_now;
  logic       line_now;
  logic       issue_now;
  logic       issue_before;

  always @(negedge clk) begin
    issue_now    = issue;
    beat_now     = beat;
    response_now = response;
    grant_now    = grant;
    reset_now    = core_reset;
    line_now     = line;
  end

  always @(posedge clk) begin
    beat_history     <= {beat_history[2:0], beat_now};
    response_history <= {response_history[2:0], response_now};
    grant_history    <= {grant_history[2:0], grant_now};
    reset_history    <= {reset_history[2:0], reset_now};
    issue_before     <= issue_now;
  end

  // A response frees its entry at the third edge after the edge that takes
  // it. The decoded free flops take it at the second and clear at the third.
  wire free_stage = response_history[2];
  wire free_taken = response_history[1];

  // the read of a granted entry reaches the output queue at the next edge
  wire read = grant_history[0] && !reset_history[0];

  // the residue takes the beat in the input register
  wire residue = beat_history[0] && !reset_history[0];

  // Queue positions, from 0 at the core reset. The line queue's write slot
  // advances with each line, and the output queue's slot and the place in
  // the issue-order list with each read.
  logic [2:0] line_slot;
  logic [1:0] output_slot;
  logic [6:0] issue_place;

  always @(posedge clk) begin
    if (reset_now) begin
      line_slot   <= 3'd0;
      output_slot <= 2'd0;
      issue_place <= 7'd0;
    end else begin
      if (line_now) line_slot <= (line_slot == 3'(LINE_SLOTS - 1)) ? 3'd0 : line_slot + 3'd1;
      if (read) begin
        output_slot <= output_slot + 2'd1;
        issue_place <= issue_place + 7'd1;
      end
    end
  end

  initial begin
    beat_history = '0;
    response_history = '0;
    grant_history = '0;
    reset_history = '0;
    issue_before = 0;
    line_slot = '0;
    output_slot = '0;
    issue_place = '0;
  end

  // ---------------------------------------------------------------------------
  // Load conditions

  // Register files. A port loads in BIST, or when its access is due and its
  // enable reaches the macro pin. Both terms are needed. The pin term catches
  // a gate opened without the pin's enable, and the access term an enable held
  // high at the wrapper's input, which opens the gate and the pin together.
  `define MACRO_GATES(WRAPPER, READ, WRITE) \
    initial begin \
      WRAPPER.u_rclk_gate.u_edges.defined = 1; \
      WRAPPER.u_wclk_gate.u_edges.defined = 1; \
    end \
    always @* WRAPPER.u_rclk_gate.u_edges.need = bist_on || ((READ) && WRAPPER.u_macro.ren_in); \
    always @* WRAPPER.u_wclk_gate.u_edges.need = bist_on || ((WRITE) && WRAPPER.u_macro.wen_in);

  // ways: read for the issued line, written on an allocation into the way
  `MACRO_GATES(`DUT.u_lookup.u_way0, issue, allocation && alloc_way == 2'd0)
  `MACRO_GATES(`DUT.u_lookup.u_way1, issue, allocation && alloc_way == 2'd1)
  `MACRO_GATES(`DUT.u_lookup.u_way2, issue, allocation && alloc_way == 2'd2)
  `MACRO_GATES(`DUT.u_lookup.u_way3, issue, allocation && alloc_way == 2'd3)

  // data: read on the grant, written where the line has bytes in the lane
  `MACRO_GATES(`DUT.u_store.u_data0, grant, stage_line && stage_mask[7:0] != 8'd0)
  `MACRO_GATES(`DUT.u_store.u_data1, grant, stage_line && stage_mask[15:8] != 8'd0)
  `MACRO_GATES(`DUT.u_store.u_data2, grant, stage_line && stage_mask[23:16] != 8'd0)
  `MACRO_GATES(`DUT.u_store.u_data3, grant, stage_line && stage_mask[31:24] != 8'd0)
  `MACRO_GATES(`DUT.u_store.u_data4, grant, stage_line && stage_mask[39:32] != 8'd0)
  `MACRO_GATES(`DUT.u_store.u_data5, grant, stage_line && stage_mask[47:40] != 8'd0)
  `MACRO_GATES(`DUT.u_store.u_data6, grant, stage_line && stage_mask[55:48] != 8'd0)
  `MACRO_GATES(`DUT.u_store.u_data7, grant, stage_line && stage_mask[63:56] != 8'd0)

  // byte mask on every line, line address on an allocation
  `MACRO_GATES(`DUT.u_store.u_mask, grant, stage_line)
  `MACRO_GATES(`DUT.u_store.u_addr, grant, allocation)

  // a bank loaded on an event, with no change test
  `define BANK_GATE(GATE, LOAD) \
    initial GATE.u_edges.defined = 1; \
    always @* GATE.u_edges.need = LOAD;

  // ingress: the input register takes each beat at the port, and the
  // residue the beat in the input register
  `BANK_GATE(`DUT.u_ingress.u_beat_gate, beat)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ingress
    `BANK_GATE(`DUT.u_ingress.g_lane[lane].u_beat_gate, beat)
    `BANK_GATE(`DUT.u_ingress.g_lane[lane].u_residue_gate, residue)
  end

  // line queue: a slot takes a line written into it
  for (genvar slot = 0; slot < LINE_SLOTS; slot++) begin : g_line_slot
    `BANK_GATE(`DUT.u_lookup.g_slot[slot].u_gate, line && line_slot == 3'(slot))
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      `BANK_GATE(`DUT.u_lookup.g_slot[slot].g_lane[lane].u_gate, line && line_slot == 3'(slot))
    end
  end

  // Lookup. The stages take a line issued to the index stage, and its
  // outcome in the next cycle. The last way write and the way-valid bits
  // change on an allocation, and the way-valid bits also on a free and reset.
  `BANK_GATE(`DUT.u_lookup.u_stage_gate, issue || (issue_before && !reset_history[0]))
  `BANK_GATE(`DUT.u_lookup.u_last_write_gate, allocation)
  `BANK_GATE(`DUT.u_lookup.u_way_valid_gate, allocation || free_stage || core_reset)

  // entry store: each flag bank on the events that change it
  `BANK_GATE(`DUT.u_store.u_valid_gate, allocation || free_stage || core_reset)
  `BANK_GATE(`DUT.u_store.u_grant_gate, allocation || grant || core_reset)
  `BANK_GATE(`DUT.u_store.u_close_gate, allocation || pick_cover || core_reset)
  `BANK_GATE(`DUT.u_store.u_alloc_gate, allocation || core_reset)
  `BANK_GATE(`DUT.u_store.u_free_gate, free_taken || free_stage || core_reset)
  for (genvar group = 0; group < GROUPS; group++) begin : g_store_group
    `BANK_GATE(`DUT.u_store.g_group[group].u_field_gate, allocation && alloc_entry[6:3] == 4'(group))
    `BANK_GATE(`DUT.u_store.g_group[group].u_link_gate, append && append_pred[6:3] == 4'(group))
  end

  // scheduler: the grant register on a possible pick and on the grant, the
  // epoch counters on an allocation and the grant
  `BANK_GATE(`DUT.u_sched.u_grant_gate, pick_cover || grant || core_reset)
  `BANK_GATE(`DUT.u_sched.u_epoch_gate, allocation || grant || core_reset)

  // output queue and issue-order list: the read of a granted entry
  for (genvar slot = 0; slot < OUTPUT_SLOTS; slot++) begin : g_output_slot
    `BANK_GATE(`DUT.u_axi.g_slot[slot].u_gate, read && output_slot == 2'(slot))
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      `BANK_GATE(`DUT.u_axi.g_slot[slot].g_lane[lane].u_gate, read && output_slot == 2'(slot))
    end
  end
  for (genvar group = 0; group < GROUPS; group++) begin : g_issue_group
    `BANK_GATE(`DUT.u_axi.g_group[group].u_gate, read && issue_place[6:3] == 4'(group))
  end

  // Registers. The read data is judged by the acknowledge, which rises at
  // the edge that takes it. A counter is judged by its value, beside its
  // clear and the core reset.
  initial begin
    `DUT.u_regs.u_rdata_gate.u_edges.defined = 1;
    `DUT.u_regs.u_rdata_gate.u_edges.by_change = 1;
  end
  always @* begin
    `DUT.u_regs.u_rdata_gate.u_edges.need = 1'b0;
    `DUT.u_regs.u_rdata_gate.u_edges.watch = {511'd0, `DUT.u_regs.ack_q};
  end
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    initial begin
      `DUT.u_regs.g_counter[counter].u_gate.u_edges.defined = 1;
      `DUT.u_regs.g_counter[counter].u_gate.u_edges.by_change = 1;
    end
    always @* begin
      `DUT.u_regs.g_counter[counter].u_gate.u_edges.need = `DUT.u_regs.counter_clear || core_reset;
      `DUT.u_regs.g_counter[counter].u_gate.u_edges.watch = {480'd0, `DUT.u_regs.g_counter[counter].count_q};
    end
  end

  // BIST controller
  `BANK_GATE(`DUT.u_mbist.u_bist_gate, bist_work || core_reset)

  // ---------------------------------------------------------------------------
  // Verdict

  final begin
    if (gates == 0 || undefined_gates != 0 || idle_gates != 0)
      $display("GATE CHECK FAIL: %0d gates, %0d without a load condition, %0d passed %0d idle edges",
               gates, undefined_gates, idle_gates, idle_edges);
    else
      $display("GATE CHECK PASS: %0d gates, no idle edge passed", gates);
  end

endmodule
