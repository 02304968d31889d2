// PCIe write ingress. Each accepted beat is held for one cycle in the input
// register, rotated left by the write's start offset in dwords and joined with
// the residue that the previous beat of the write left for this line. The
// line goes to the lookup's line queue in that cycle, and a write whose last
// beat spills into the next line sends that spill as one more line in the
// following cycle, with pcie_wr_ready low. Ready is granted against credits
// for the line queue, so every line that leaves here has a slot waiting.
module iwb_ingress #(
  parameter int LINE_QUEUE_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PCIe write stream
  input  logic         pcie_wr_valid,
  output logic         pcie_wr_ready,
  input  logic         pcie_wr_sop,
  input  logic         pcie_wr_eop,
  // address bits 1:0 are zero for a dword-aligned write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  pcie_wr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] pcie_wr_data,
  input  logic [63:0]  pcie_wr_be,
  input  logic [15:0]  pcie_wr_rid,
  input  logic         pcie_wr_ro,

  // every line strict while CFG.STRICT is set
  input  logic         cfg_strict,

  // control
  input  logic         ready_allow,
  input  logic         drain,
  output logic         ingress_idle,
  output logic         ev_write,

  // line record to the lookup
  output logic         line_valid,
  output logic [41:0]  line_addr,
  output logic [511:0] line_data,
  output logic [63:0]  line_mask,
  output logic [15:0]  line_rid,
  output logic         line_ro,
  input  logic         lq_release
);

  localparam int CREDIT_WIDTH = $clog2(LINE_QUEUE_DEPTH + 1);

  logic                     ready_q;
  logic                     discard_q;
  logic [CREDIT_WIDTH-1:0]  credit_q;
  logic                     take;
  logic                     accept;
  logic [3:0]               take_offset;
  logic [15:0]              take_dword_enables;
  logic [15:0]              take_spill_dwords;
  logic                     take_spill;
  logic                     beat_clk;

  // input register
  logic                     beat_valid_q;
  logic                     beat_sop_q;
  logic                     beat_eop_q;
  logic [3:0]               beat_offset_q;
  logic [41:0]              beat_line_q;
  logic [511:0]             beat_data_q;
  logic [63:0]              beat_enables_q;
  logic [15:0]              beat_rid_q;
  logic                     beat_ro_q;
  logic [41:0]              next_line;

  // rotation
  logic [511:0]             data_rotate1;
  logic [511:0]             data_rotate2;
  logic [511:0]             data_rotate4;
  logic [511:0]             data_rotated;
  logic [63:0]              mask_rotate1;
  logic [63:0]              mask_rotate2;
  logic [63:0]              mask_rotate4;
  logic [63:0]              mask_rotated;
  logic [15:0]              low_dwords;
  logic [63:0]              low_bytes;
  logic [63:0]              join_bytes;
  logic [511:0]             joined_data;
  logic [63:0]              joined_mask;
  logic [15:0]              beat_dword_enables;
  logic                     joined_has_bytes;
  logic [63:0]              spill_mask;

  // residue
  logic [511:0]             residue_data_q;
  logic [63:0]              residue_mask_q;
  logic                     residue_pending_q;
  logic                     residue_emit;
  logic                     residue_coming;
  logic                     beat_drop;

  logic [CREDIT_WIDTH-1:0]  credit_next;
  logic                     ready_next;

  assign take = pcie_wr_valid && ready_q;

  // Beats after a core reset are taken and thrown away until a sop, because
  // the reset may have cut a write in half.
  assign accept = take && (pcie_wr_sop || !discard_q);

  // spill test on the incoming beat
  assign take_offset = pcie_wr_sop ? pcie_wr_addr[5:2] : beat_offset_q;
  assign take_spill_dwords = ~(16'hffff >> take_offset);

  always_comb begin
    for (int dword = 0; dword < 16; dword++) begin
      take_dword_enables[dword] = |pcie_wr_be[4*dword +: 4];
    end
  end

  assign take_spill = pcie_wr_eop && |(take_dword_enables & take_spill_dwords);

  // input register control fields, loaded on accepted beats only
  iwb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sop_q     <= pcie_wr_sop;
    beat_eop_q     <= pcie_wr_eop;
    if (pcie_wr_sop) begin
      beat_offset_q <= pcie_wr_addr[5:2];
      beat_line_q   <= pcie_wr_addr[47:6];
      beat_rid_q    <= pcie_wr_rid;
      beat_ro_q     <= pcie_wr_ro;
    end else begin
      beat_line_q   <= next_line;
    end
  end

  assign next_line = beat_line_q + 42'd1;

  // dword rotation
  assign data_rotate1 = beat_offset_q[0] ? {beat_data_q[479:0], beat_data_q[511:480]} : beat_data_q;
  assign data_rotate2 = beat_offset_q[1] ? {data_rotate1[447:0], data_rotate1[511:448]} : data_rotate1;
  assign data_rotate4 = beat_offset_q[2] ? {data_rotate2[383:0], data_rotate2[511:384]} : data_rotate2;
  assign data_rotated = beat_offset_q[3] ? {data_rotate4[255:0], data_rotate4[511:256]} : data_rotate4;

  assign mask_rotate1 = beat_offset_q[0] ? {beat_enables_q[59:0], beat_enables_q[63:60]} : beat_enables_q;
  assign mask_rotate2 = beat_offset_q[1] ? {mask_rotate1[55:0], mask_rotate1[63:56]} : mask_rotate1;
  assign mask_rotate4 = beat_offset_q[2] ? {mask_rotate2[47:0], mask_rotate2[63:48]} : mask_rotate2;
  assign mask_rotated = beat_offset_q[3] ? {mask_rotate4[31:0], mask_rotate4[63:32]} : mask_rotate4;

  // Line positions below the offset hold bytes that wrapped around from the
  // top of the beat. They belong to the next line, and on a beat after the
  // first they are filled from the previous beat's residue.
  assign low_dwords = ~(16'hffff << beat_offset_q);

  always_comb begin
    for (int dword = 0; dword < 16; dword++) begin
      low_bytes[4*dword +: 4] = {4{low_dwords[dword]}};
    end
  end

  assign join_bytes = beat_sop_q ? 64'd0 : low_bytes;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      joined_data[8*byte_index +: 8] = join_bytes[byte_index] ? residue_data_q[8*byte_index +: 8] : data_rotated[8*byte_index +: 8];
    end
  end

  assign joined_mask = (mask_rotated & ~low_bytes) | (residue_mask_q & join_bytes);
  assign spill_mask = mask_rotated & low_bytes;

  // The beat's bytes that stay in this line are its dwords below 16 minus the
  // offset. Testing them before the rotation keeps line_valid, which opens
  // the line queue's gates, a few gates away from the flops.
  always_comb begin
    for (int dword = 0; dword < 16; dword++) begin
      beat_dword_enables[dword] = |beat_enables_q[4*dword +: 4];
    end
  end

  assign joined_has_bytes = |(beat_dword_enables & (16'hffff >> beat_offset_q)) || (!beat_sop_q && |(residue_mask_q & low_bytes));

  // Beat data and residue by byte lane, so that each gate's flops sit
  // together under their pins.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        beat_lane_clk;
    logic        residue_lane_clk;
    logic [63:0] beat_data_lane_q;
    logic [7:0]  beat_enables_lane_q;
    logic [63:0] residue_data_lane_q;
    logic [7:0]  residue_mask_lane_q;

    iwb_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (beat_lane_clk)
    );

    always_ff @(posedge beat_lane_clk) begin
      beat_data_lane_q    <= pcie_wr_data[64*lane +: 64];
      beat_enables_lane_q <= pcie_wr_be[8*lane +: 8];
    end

    iwb_clock_gate u_residue_gate (
      .clk         (clk),
      .enable      (beat_valid_q),
      .test_enable (scan_en),
      .gated_clk   (residue_lane_clk)
    );

    always_ff @(posedge residue_lane_clk) begin
      residue_data_lane_q <= data_rotated[64*lane +: 64];
      residue_mask_lane_q <= spill_mask[8*lane +: 8];
    end

    assign beat_data_q[64*lane +: 64]    = beat_data_lane_q;
    assign beat_enables_q[8*lane +: 8]   = beat_enables_lane_q;
    assign residue_data_q[64*lane +: 64] = residue_data_lane_q;
    assign residue_mask_q[8*lane +: 8]   = residue_mask_lane_q;
  end

  // The final residue line waits for a credit like any other line.
  assign residue_emit = residue_pending_q && (credit_q != '0);
  assign beat_drop = beat_valid_q && !joined_has_bytes;

  // line record
  assign line_valid = (beat_valid_q && joined_has_bytes) || residue_emit;
  assign line_addr  = residue_pending_q ? next_line : beat_line_q;
  assign line_data  = residue_pending_q ? residue_data_q : joined_data;
  assign line_mask  = residue_pending_q ? residue_mask_q : joined_mask;
  assign line_rid   = beat_rid_q;
  assign line_ro    = beat_ro_q && !cfg_strict;

  // Credits count free line queue slots. An accepted beat takes one at once,
  // a dropped line gives it back, and the residue line takes one when sent.
  assign credit_next = credit_q - CREDIT_WIDTH'(accept) + CREDIT_WIDTH'(lq_release) + CREDIT_WIDTH'(beat_drop) - CREDIT_WIDTH'(residue_emit);

  // The residue line of the beat now in the register is sent next cycle, in
  // the same cycle in which the next beat may be taken, so ready also keeps
  // a credit back for it.
  assign residue_coming = beat_valid_q && beat_eop_q && |spill_mask;

  assign ready_next = ready_allow && !drain && !(accept && take_spill) && !(residue_pending_q && !residue_emit) && (credit_next > CREDIT_WIDTH'(residue_coming));

  // control flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q           <= 1'b0;
      discard_q         <= 1'b1;
      credit_q          <= CREDIT_WIDTH'(LINE_QUEUE_DEPTH);
      beat_valid_q      <= 1'b0;
      residue_pending_q <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      credit_q     <= credit_next;
      beat_valid_q <= accept;
      if (take && pcie_wr_sop) begin
        discard_q <= 1'b0;
      end
      if (beat_valid_q && beat_eop_q) begin
        residue_pending_q <= residue_coming;
      end else if (residue_emit) begin
        residue_pending_q <= 1'b0;
      end
    end
  end

  // Idle also needs ready low, so that no beat can be taken at the edge at
  // which BIST takes the macros.
  assign pcie_wr_ready = ready_q;
  assign ingress_idle  = !ready_q && !beat_valid_q && !residue_pending_q;
  assign ev_write      = beat_valid_q && beat_eop_q;

endmodule
