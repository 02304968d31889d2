`timescale 1ns/1ps
// Punakha-IWB top-level testbench, one test per +test= run
// Clock periods and reset offsets are reals, so delays are only known at run time.
/* verilator lint_off ZERODLY */
module punakha_iwb_tb;
  import iwb_ref_model_pkg::*;
  import iwb_stimulus_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real INPUT_DELAY = 0.1;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CFG         = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h00C;
  localparam logic [11:0] REG_BIST_STATUS = 12'h010;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h014;
  localparam logic [11:0] REG_CNT_WRITES  = 12'h020;
  localparam logic [11:0] REG_CNT_LINES   = 12'h024;
  localparam logic [11:0] REG_CNT_MERGES  = 12'h028;
  localparam logic [11:0] REG_CNT_ISSUED  = 12'h02C;
  localparam logic [11:0] REG_ERR_COUNT   = 12'h030;
  localparam logic [11:0] REG_CNT_REPLAYS = 12'h034;
  localparam logic [11:0] REG_CNT_CLEAR   = 12'h038;
  localparam logic [11:0] REG_ERR_INFO    = 12'h03C;

  localparam logic [31:0] ID_VALUE     = 32'h0B0E0100;
  localparam logic [31:0] CFG_RESET    = 32'h00000030;
  localparam logic [31:0] CFG_STRICT   = 32'h00000800;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B0E0001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam int unsigned AHB_TIMEOUT = 6000;

  // interface specification, Memory BIST: 14 elements of 129 steps and a two-cycle flush
  localparam logic [31:0] BIST_RUN_CYCLES = 32'd1808;

  // clocks and resets
  real         clk_period;
  logic        clk;
  logic        hclk;
  logic        tck;
  bit          tck_running;
  logic        rst_n;
  logic        hresetn_drive;
  logic        trst_n;

  // PCIe write stream
  logic         pcie_valid_drive;
  logic         pcie_sop_drive;
  logic         pcie_eop_drive;
  logic [47:0]  pcie_addr_drive;
  logic [511:0] pcie_data_drive;
  logic [63:0]  pcie_be_drive;
  logic [15:0]  pcie_rid_drive;
  logic         pcie_ro_drive;
  wire          pcie_wr_valid;
  wire          pcie_wr_ready;
  wire          pcie_wr_sop;
  wire          pcie_wr_eop;
  wire [47:0]   pcie_wr_addr;
  wire [511:0]  pcie_wr_data;
  wire [63:0]   pcie_wr_be;
  wire [15:0]   pcie_wr_rid;
  wire          pcie_wr_ro;

  // AXI write port
  logic         awready_drive;
  logic         wready_drive;
  logic         bvalid_drive;
  logic [3:0]   bid_drive;
  logic [1:0]   bresp_drive;
  wire          awready_delayed;
  wire          wready_delayed;
  wire          bvalid_delayed;
  wire          axi_awvalid;
  wire          axi_awready;
  wire [3:0]    axi_awid;
  wire [47:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire [2:0]    axi_awsize;
  wire [1:0]    axi_awburst;
  wire [3:0]    axi_awcache;
  wire [2:0]    axi_awprot;
  wire [16:0]   axi_awuser;
  wire          axi_wvalid;
  wire          axi_wready;
  wire [511:0]  axi_wdata;
  wire [63:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bvalid;
  wire          axi_bready;
  wire [3:0]    axi_bid;
  wire [1:0]    axi_bresp;

  // AHB-Lite
  logic         ahb_hsel_drive;
  logic [11:0]  ahb_haddr_drive;
  logic [1:0]   ahb_htrans_drive;
  logic         ahb_hwrite_drive;
  logic [2:0]   ahb_hsize_drive;
  logic [31:0]  ahb_hwdata_drive;
  wire          ahb_hresetn;
  wire          ahb_hsel;
  wire [11:0]   ahb_haddr;
  wire [1:0]    ahb_htrans;
  wire          ahb_hwrite;
  wire [2:0]    ahb_hsize;
  wire [31:0]   ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;

  // TAP and scan
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // Inputs change a little after the edge that launches them, as from a flop
  // outside, so no input races the edge inside the design.
  assign #(INPUT_DELAY) pcie_wr_valid = pcie_valid_drive;
  assign #(INPUT_DELAY) pcie_wr_sop = pcie_sop_drive;
  assign #(INPUT_DELAY) pcie_wr_eop = pcie_eop_drive;
  assign #(INPUT_DELAY) pcie_wr_addr = pcie_addr_drive;
  assign #(INPUT_DELAY) pcie_wr_data = pcie_data_drive;
  assign #(INPUT_DELAY) pcie_wr_be = pcie_be_drive;
  assign #(INPUT_DELAY) pcie_wr_rid = pcie_rid_drive;
  assign #(INPUT_DELAY) pcie_wr_ro = pcie_ro_drive;
  assign #(INPUT_DELAY) awready_delayed = awready_drive;
  assign #(INPUT_DELAY) wready_delayed = wready_drive;
  assign #(INPUT_DELAY) bvalid_delayed = bvalid_drive;
  assign #(INPUT_DELAY) axi_bid = bid_drive;
  assign #(INPUT_DELAY) axi_bresp = bresp_drive;
  assign #(INPUT_DELAY) ahb_hresetn = hresetn_drive;
  assign #(INPUT_DELAY) ahb_hsel = ahb_hsel_drive;
  assign #(INPUT_DELAY) ahb_haddr = ahb_haddr_drive;
  assign #(INPUT_DELAY) ahb_htrans = ahb_htrans_drive;
  assign #(INPUT_DELAY) ahb_hwrite = ahb_hwrite_drive;
  assign #(INPUT_DELAY) ahb_hsize = ahb_hsize_drive;
  assign #(INPUT_DELAY) ahb_hwdata = ahb_hwdata_drive;

  // the fabric's port shares rst_n
  assign axi_awready = awready_delayed & rst_n;
  assign axi_wready = wready_delayed & rst_n;
  assign axi_bvalid = bvalid_delayed & rst_n;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  punakha_iwb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .pcie_wr_valid (pcie_wr_valid),
    .pcie_wr_ready (pcie_wr_ready),
    .pcie_wr_sop   (pcie_wr_sop),
    .pcie_wr_eop   (pcie_wr_eop),
    .pcie_wr_addr  (pcie_wr_addr),
    .pcie_wr_data  (pcie_wr_data),
    .pcie_wr_be    (pcie_wr_be),
    .pcie_wr_rid   (pcie_wr_rid),
    .pcie_wr_ro    (pcie_wr_ro),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awuser    (axi_awuser),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state

  iwb_ref_model    model;
  string           test_name;
  int unsigned     seed;
  int unsigned     rounds;
  int unsigned     bench_errors;
  longint unsigned watchdog_cycles;
  longint unsigned core_cycle;
  longint unsigned hclk_cycle;
  bit              finishing;

  // the fabric draws from its own generator, apart from the stimulus
  iwb_stimulus     stimulus;
  longint unsigned fabric_state;

  function automatic int unsigned fabric_below(int unsigned limit);
    fabric_state ^= fabric_state << 13;
    fabric_state ^= fabric_state >> 7;
    fabric_state ^= fabric_state << 17;
    if (limit == 0) return 0;
    return int'(fabric_state % longint'(limit));
  endfunction

  function automatic void start_generators(input int unsigned run_seed);
    longint unsigned mix;
    mix = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(run_seed) * 64'h1000_0000_01B3);
    for (int i = 0; i < test_name.len(); i++) mix = mix * 31 + longint'(test_name[i]);
    stimulus = new(mix);
    fabric_state = 64'hC2B2_AE3D_27D4_EB4F ^ (longint'(run_seed) * 64'h5851_F42D_4C95_7F2D);
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR cycle %0d bench: %s", core_cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // PCIe source

  pcie_beat_t      pcie_current;
  bit              pcie_presented;
  int unsigned     pcie_gap_left;
  bit              pcie_gap_loaded;

  longint unsigned beats_taken;
  longint unsigned writes_taken;
  longint unsigned beats_in_reset;
  longint unsigned last_eop_cycle;
  bit              measure_latency;
  longint unsigned latency_start;
  longint unsigned latency_result;
  bit              latency_seen;
  longint unsigned stop_check_from;
  bit              stop_check;
  longint unsigned stopped_beats[$];
  longint unsigned busy_read_start;

  // ---------------------------------------------------------------------------
  // AXI fabric

  typedef struct {
    longint unsigned due;
    logic [1:0]      resp;
    logic [3:0]      id;
    bit              stray;
  } response_t;

  int unsigned     aw_stall_pct;
  int unsigned     w_stall_pct;
  bit              aw_hold;
  bit              w_hold;
  int unsigned     b_delay_min;
  int unsigned     b_delay_max;
  int unsigned     b_error_pct;
  bit              stray_request;

  logic [3:0]      aw_waiting_ids[$];
  int unsigned     w_unpaired;
  response_t       responses[$];
  longint unsigned aw_handshakes;
  longint unsigned w_handshakes;
  longint unsigned b_handshakes;
  longint unsigned error_responses;
  logic [1:0]      first_error;
  bit              error_seen;
  longint unsigned stray_sent;

  // CFG fields expected on AW: {AWPROT, AWCACHE, AXI_ID}
  logic [10:0]     cfg_in_force;
  logic [10:0]     cfg_next;
  bit              cfg_pending;
  longint unsigned cfg_switch_cycle;

  // CFG.STRICT, which AW does not show
  bit              strict_in_force;

  // The request of a CFG write is raised no earlier than the hclk edge that
  // takes its data, passes two core flops and then sets the hold register,
  // so the hold rises no earlier than the third core edge after that hclk
  // edge. A grant registered up to the edge after the hold rises still goes
  // out under the old setting, and its AW is first seen three edges after
  // the grant. An AW seen up to seven core edges after the data edge must
  // therefore carry the old setting.
  localparam int unsigned CFG_OLD_EDGES = 7;
  bit              cfg_data_edge_due;
  longint unsigned cfg_old_until;

  // throughput window
  longint unsigned window_start;
  longint unsigned window_end;
  longint unsigned window_lines_in;
  longint unsigned window_lines_out;
  realtime         window_start_time;
  realtime         window_end_time;

  // a metered port lets one handshake through for each token
  bit              fabric_metered;
  int unsigned     aw_tokens;
  int unsigned     w_tokens;
  bit              record_aw;
  logic [41:0]     aw_lines[$];

  function automatic int unsigned outstanding();
    return aw_waiting_ids.size() + w_unpaired + responses.size();
  endfunction

  function automatic void fabric_reset();
    aw_waiting_ids.delete();
    w_unpaired = 0;
    responses.delete();
    awready_drive = 1'b0;
    wready_drive = 1'b0;
    bvalid_drive = 1'b0;
  endfunction

  function automatic void check_aw_fields();
    logic [10:0] seen;
    seen = {axi_awprot, axi_awcache, axi_awid};
    if (seen == cfg_in_force) return;
    if (cfg_pending && seen == cfg_next) begin
      if (cfg_data_edge_due || core_cycle <= cfg_old_until)
        bench_error($sformatf("new CFG %h on an AW seen at edge %0d, whose line was granted before the CFG write could hold the scheduler (old setting due up to edge %0d)",
                              cfg_next, core_cycle, cfg_old_until));
      if (outstanding() != 0)
        bench_error($sformatf("new CFG %h on AW while %0d issued writes wait for address, data or response",
                              cfg_next, outstanding()));
      cfg_in_force = cfg_next;
      cfg_pending = 0;
      cfg_switch_cycle = core_cycle;
      return;
    end
    bench_error($sformatf("AW carries prot/cache/id %h, expected %h", seen, cfg_in_force));
  endfunction

  function automatic void fabric_edge();
    axi_sample_t sample;
    response_t   response;
    int unsigned delay;

    sample.awvalid = axi_awvalid;
    sample.awready = axi_awready;
    sample.awid = axi_awid;
    sample.awaddr = axi_awaddr;
    sample.awlen = axi_awlen;
    sample.awsize = axi_awsize;
    sample.awburst = axi_awburst;
    sample.awcache = axi_awcache;
    sample.awprot = axi_awprot;
    sample.awuser = axi_awuser;
    sample.wvalid = axi_wvalid;
    sample.wready = axi_wready;
    sample.wdata = axi_wdata;
    sample.wstrb = axi_wstrb;
    sample.wlast = axi_wlast;
    model.axi_edge(sample);

    // responses
    if (bvalid_drive && axi_bready) begin
      response = responses.pop_front();
      bvalid_drive = 1'b0;
      if (response.stray) begin
        stray_sent++;
      end else begin
        b_handshakes++;
        if (response.resp[1]) begin
          error_responses++;
          if (!error_seen) first_error = response.resp;
          error_seen = 1;
        end
      end
    end

    if (axi_awvalid) check_aw_fields();
    if (axi_awvalid && axi_awready) begin
      aw_waiting_ids.push_back(axi_awid);
      aw_handshakes++;
      if (record_aw) aw_lines.push_back(axi_awaddr[47:6]);
      if (aw_tokens != 0) aw_tokens--;
    end
    if (axi_wvalid && axi_wready) begin
      if (w_tokens != 0) w_tokens--;
      w_unpaired++;
      w_handshakes++;
      if (core_cycle > window_start && core_cycle <= window_end) window_lines_out++;
    end
    while (aw_waiting_ids.size() != 0 && w_unpaired != 0) begin
      delay = b_delay_min + fabric_below(b_delay_max - b_delay_min + 1);
      response.due = core_cycle + longint'(delay);
      response.id = aw_waiting_ids.pop_front();
      response.resp = 2'b00;
      if (b_error_pct != 0 && fabric_below(100) < b_error_pct) response.resp = fabric_below(2) != 0 ? 2'b11 : 2'b10;
      else if (fabric_below(8) == 0) response.resp = 2'b01;
      response.stray = 0;
      w_unpaired--;
      responses.push_back(response);
    end
    if (stray_request && outstanding() == 0 && !axi_awvalid && !axi_wvalid) begin
      response.due = core_cycle;
      response.id = 4'(fabric_below(16));
      response.resp = 2'b10;
      response.stray = 1;
      responses.push_back(response);
      stray_request = 0;
    end
    if (!bvalid_drive && responses.size() != 0 && responses[0].due <= core_cycle) begin
      bvalid_drive = 1'b1;
      bresp_drive = responses[0].resp;
      bid_drive = responses[0].id;
    end

    awready_drive = !aw_hold && fabric_below(100) >= aw_stall_pct;
    wready_drive = !w_hold && fabric_below(100) >= w_stall_pct;
    if (fabric_metered) begin
      awready_drive = aw_tokens != 0;
      wready_drive = w_tokens != 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock edge: PCIe source, fabric and reset checks

  int unsigned     reset_edges;
  int unsigned     release_edges;
  bit              reset_timing;
  bit              valid_before_fall;
  bit              ready_before_fall;
  int unsigned     ready_low_edge;
  int unsigned     valid_low_edge;
  bit              core_running;

  // one-cycle rst_n pulses: edges counted from the fall
  bit              pulse_armed;
  bit              pulse_active;
  int unsigned     pulse_edge_count;

  function automatic void pcie_edge();
    bit taken;
    taken = pcie_presented && pcie_wr_ready;
    if (taken) begin
      if (!rst_n) beats_in_reset++;
      if (stop_check && core_cycle >= stop_check_from) stopped_beats.push_back(core_cycle);
      model.pcie_beat(pcie_current.sop, pcie_current.eop, pcie_current.addr, pcie_current.data,
                      pcie_current.be, pcie_current.rid, pcie_current.ro);
      beats_taken++;
      if (pcie_current.eop) begin
        writes_taken++;
        last_eop_cycle = core_cycle;
        if (measure_latency) begin
          latency_start = core_cycle;
          latency_seen = 0;
        end
      end
      if (core_cycle > window_start && core_cycle <= window_end) window_lines_in++;
      pcie_presented = 0;
    end
    if (measure_latency && !latency_seen && latency_start != 0 && axi_wvalid) begin
      latency_result = core_cycle - latency_start;
      latency_seen = 1;
    end
    if (!pcie_presented && stimulus.queue.size() != 0) begin
      if (!pcie_gap_loaded) begin
        pcie_gap_left = stimulus.queue[0].gap;
        pcie_gap_loaded = 1;
      end
      if (pcie_gap_left != 0) begin
        pcie_gap_left--;
      end else begin
        pcie_current = stimulus.queue.pop_front();
        pcie_gap_loaded = 0;
        pcie_presented = 1;
        pcie_sop_drive = pcie_current.sop;
        pcie_eop_drive = pcie_current.eop;
        pcie_addr_drive = pcie_current.addr;
        pcie_data_drive = pcie_current.data;
        pcie_be_drive = pcie_current.be;
        pcie_rid_drive = pcie_current.rid;
        pcie_ro_drive = pcie_current.ro;
      end
    end
    pcie_valid_drive = pcie_presented;
  endfunction

  // rst_n checks. The fall is asynchronous; edge n is the n-th rising edge
  // after it, and the value seen at edge n was launched at edge n-1.
  function automatic void reset_edge();
    // A pulse of one cycle resets the core at the fourth edge after the
    // fall, so ready is low in the cycle before that edge. The AXI valids
    // are low from two cycles after the fall until new lines can have
    // reached the port.
    if (pulse_active) begin
      pulse_edge_count++;
      if (pulse_edge_count == 4 && pcie_wr_ready !== 1'b0)
        bench_error($sformatf("pcie_wr_ready high at edge %0d after a one-cycle rst_n pulse", pulse_edge_count));
      if (pulse_edge_count >= 3 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
        bench_error($sformatf("AXI valid high at edge %0d after a one-cycle rst_n pulse", pulse_edge_count));
      if (pulse_edge_count == 16) pulse_active = 0;
    end
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      core_running = 0;
      if (reset_timing) begin
        if (ready_before_fall && pcie_wr_ready === 1'b0 && ready_low_edge == 0) ready_low_edge = reset_edges;
        if (valid_before_fall && axi_awvalid === 1'b0 && axi_wvalid === 1'b0 && valid_low_edge == 0)
          valid_low_edge = reset_edges;
        if (reset_edges >= 3 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
          bench_error($sformatf("AXI valids still high at edge %0d after rst_n fell (two cycles allowed)", reset_edges));
        if (reset_edges >= 8 && pcie_wr_ready !== 1'b0)
          bench_error($sformatf("pcie_wr_ready high at edge %0d after rst_n fell", reset_edges));
        if (reset_edges == 8) begin
          $display("INFO rst_n fell: pcie_wr_ready first seen low at edge %0d, AXI valids at edge %0d",
                   ready_low_edge, valid_low_edge);
          if (!ready_before_fall || !valid_before_fall)
            bench_error("stimulus: ready and an AXI valid were not both high when rst_n fell");
        end
      end else if (reset_edges >= 12 && (pcie_wr_ready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)) begin
        bench_error("pcie_wr_ready or an AXI valid high late in the core reset");
      end
    end else begin
      if (reset_edges != 0) begin
        // With rst_n low at three edges or more, the core reset has begun
        // by the time it rises.
        if (reset_edges >= 3 && pcie_wr_ready !== 1'b0) bench_error("pcie_wr_ready high at the first edge after rst_n rose");
        reset_edges = 0;
      end
      release_edges++;
      if (release_edges == 8) core_running = 1;
      if (core_running && axi_bready !== 1'b1) bench_error("axi_bready low outside core reset");
    end
  endfunction

  always @(negedge rst_n) begin
    if (model != null && $realtime > 0) begin
      model.core_reset_asserted();
      ready_before_fall = pcie_wr_ready;
      valid_before_fall = axi_awvalid | axi_wvalid;
      ready_low_edge = 0;
      valid_low_edge = 0;
      cfg_in_force = CFG_RESET[10:0];
      cfg_pending = 0;
      strict_in_force = 0;
      if (pulse_armed) begin
        pulse_armed = 0;
        pulse_active = 1;
        pulse_edge_count = 0;
      end
    end
    fabric_reset();
  end

  always @(posedge rst_n) begin
    if (model != null) model.core_reset_released();
  end

  always @(posedge clk) begin
    core_cycle++;
    model.cycle = core_cycle;
    reset_edge();
    pcie_edge();
    // The valids may still show a line from before a one-cycle pulse at the
    // second edge after the fall, so the fabric, in reset with the core,
    // looks at the port again from the third.
    if (rst_n && !(pulse_active && pulse_edge_count < 3)) fabric_edge();
    if (window_end != 0 && core_cycle == window_start) window_start_time = $realtime;
    if (window_end != 0 && core_cycle == window_end) window_end_time = $realtime;
    if (!finishing && (bench_errors + model.errors > 60)) begin
      finishing = 1;
      $display("BENCH FAIL: too many errors (%0d bench, %0d model)", bench_errors, model.errors);
      $finish;
    end
    if (core_cycle > watchdog_cycles && !finishing) begin
      finishing = 1;
      $display("ERROR cycle %0d bench: watchdog expired in test %s", core_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  bit          hresetn_checks;
  int unsigned hreset_edges;

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!ahb_hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2 && ahb_hreadyout !== 1'b1 && hresetn_checks)
        bench_error("ahb_hreadyout low during ahb_hresetn");
    end else begin
      hreset_edges = 0;
      if (hresetn_checks && ahb_hresp !== 1'b0) bench_error("ahb_hresp not OKAY");
    end
  end

  // Call right after a rising edge of hclk; returns right after the edge that
  // ends the data phase, or at once if ahb_hresetn cuts the transfer off.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [1:0] trans, output logic [31:0] rdata, output bit done);
    int unsigned waited;
    done = 0;
    rdata = '0;
    ahb_hsel_drive = 1'b1;
    ahb_haddr_drive = addr;
    ahb_htrans_drive = trans;
    ahb_hwrite_drive = write;
    ahb_hsize_drive = 3'b010;
    waited = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      waited++;
      if (waited > AHB_TIMEOUT) begin
        bench_error($sformatf("AHB address phase to %h never taken", addr));
        return;
      end
      @(posedge hclk);
    end
    ahb_hsel_drive = 1'b0;
    ahb_htrans_drive = 2'b00;
    ahb_hwrite_drive = 1'b0;
    ahb_hwdata_drive = write ? wdata : 32'(stimulus.next());
    waited = 0;
    @(posedge hclk);
    if (cfg_data_edge_due) begin
      cfg_old_until = core_cycle + CFG_OLD_EDGES;
      cfg_data_edge_due = 0;
    end
    while (ahb_hready !== 1'b1) begin
      if (!ahb_hresetn) return;
      waited++;
      if (waited > AHB_TIMEOUT) begin
        bench_error($sformatf("AHB %s of %h never completed", write ? "write" : "read", addr));
        return;
      end
      @(posedge hclk);
    end
    if (!ahb_hresetn) return;
    rdata = ahb_hrdata;
    done = 1;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    ahb_transfer(0, addr, '0, 2'b10, data, done);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    ahb_transfer(1, addr, data, 2'b10, unused, done);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) bench_error($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // A write that changes STRICT leaves the attribute of relaxed lines open
  // from its start until its acknowledge.
  function automatic void strict_change_begin(input logic [31:0] value);
    if (value[11] != strict_in_force) model.strict_change_begin();
  endfunction

  function automatic void strict_change_end(input logic [31:0] value);
    strict_in_force = value[11];
    model.strict_change_end(value[11]);
  endfunction

  function automatic logic [31:0] cfg_expected();
    return {20'd0, strict_in_force, cfg_in_force};
  endfunction

  // CFG write, tracked so that AW fields and line attributes are checked against it
  task automatic cfg_write(input logic [31:0] value);
    cfg_next = value[10:0];
    cfg_pending = (value[10:0] != cfg_in_force);
    cfg_data_edge_due = cfg_pending;
    strict_change_begin(value);
    ahb_write(REG_CFG, value);
    strict_change_end(value);
    cfg_data_edge_due = 0;
    if (cfg_pending) begin
      cfg_in_force = cfg_next;
      cfg_pending = 0;
      cfg_switch_cycle = core_cycle;
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP master

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  bit         tap_checks;
  realtime    last_tck_rise;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) tap_state <= TEST_LOGIC_RESET;
    else tap_state <= tap_next(tap_state, tap_tms);
  end

  always @(posedge tck) last_tck_rise = $realtime;

  // the rising edge on which the selected data register captures
  realtime last_capture_time;

  always @(posedge tck) begin
    if (tap_state == CAPTURE_DR) last_capture_time = $realtime;
  end

  // TDO is launched on the rising edge and is 0 outside the shift states
  always @(negedge tck) begin
    if (tap_checks && trst_n && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0)
      bench_error($sformatf("tap_tdo high outside Shift-DR and Shift-IR (state %s)", tap_state.name()));
  end

  always @(tap_tdo) begin
    if (tap_checks && trst_n && $realtime != last_tck_rise)
      bench_error("tap_tdo changed away from a rising edge of tck");
  end

  // one TCK cycle: TDO is sampled before the rising edge that takes TMS and TDI
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  task automatic tap_idle(input int unsigned count);
    bit unused;
    repeat (count) tap_step(0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (captured !== 4'b0001) bench_error($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic tap_scan_dr(input int unsigned length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] value;
    tap_scan_dr(32, 64'(stimulus.next()), value);
    if (value[31:0] !== IDCODE_VALUE) bench_error($sformatf("IDCODE %s reads %h, expected %h", when, value[31:0], IDCODE_VALUE));
  endtask

  // ---------------------------------------------------------------------------
  // Common sequences

  task automatic wait_clk(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int unsigned count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_sent();
    while (stimulus.queue.size() != 0 || pcie_presented) @(posedge clk);
  endtask

  // keep the PCIe queue short so that stimulus follows the run's timing
  task automatic wait_room(input int unsigned limit);
    while (stimulus.queue.size() > limit) @(posedge clk);
  endtask

  task automatic wait_idle(input int unsigned limit, input string phase);
    longint unsigned start;
    start = core_cycle;
    while ((stimulus.queue.size() != 0 || pcie_presented || model.undelivered() != 0 || outstanding() != 0 ||
            bvalid_drive) && core_cycle - start < longint'(limit))
      @(posedge clk);
    if (core_cycle - start >= longint'(limit))
      bench_error($sformatf("%s: not drained after %0d cycles (%0d lines undelivered, %0d beats queued, %0d outstanding)",
                            phase, limit, model.undelivered(), stimulus.queue.size(), outstanding()));
    wait_clk(4);
  endtask

  task automatic fabric_fast();
    aw_stall_pct = 0;
    w_stall_pct = 0;
    aw_hold = 0;
    w_hold = 0;
    b_delay_min = 0;
    b_delay_max = 3;
    b_error_pct = 0;
  endtask

  // A random AXI mood: none, AW only, W only or both channels stalled.
  task automatic fabric_random_mood();
    int unsigned mood;
    mood = fabric_below(6);
    aw_hold = 0;
    w_hold = 0;
    aw_stall_pct = 0;
    w_stall_pct = 0;
    case (mood)
      0: ;
      1: aw_stall_pct = 20 + fabric_below(60);
      2: w_stall_pct = 20 + fabric_below(60);
      3: begin aw_stall_pct = fabric_below(70); w_stall_pct = fabric_below(70); end
      4: aw_hold = 1;
      default: w_hold = 1;
    endcase
  endtask

  // AXI moods change with time, not with the stimulus, so a hold always ends
  bit          moods_on;
  int unsigned mood_kind;

  task automatic mood_loop();
    int unsigned step;
    step = 0;
    while (moods_on) begin
      if (mood_kind == 2) begin
        fabric_random_mood();
        b_delay_min = 0;
        b_delay_max = 3;
        wait_clk(5 + fabric_below(25));
        aw_hold = 0;
        w_hold = 0;
        aw_stall_pct = fabric_below(2) != 0 ? fabric_below(50) : 0;
        w_stall_pct = fabric_below(2) != 0 ? fabric_below(50) : 0;
        wait_clk(10 + fabric_below(40));
        continue;
      end
      if (mood_kind == 0) begin
        fabric_random_mood();
        b_delay_min = 0;
        b_delay_max = fabric_below(2) != 0 ? 3 : 40;
      end else begin
        aw_hold = 0;
        w_hold = 0;
        case (step % 5)
          0: begin aw_stall_pct = 50; w_stall_pct = 0; end
          1: begin aw_stall_pct = 0; w_stall_pct = 50; end
          2: begin aw_stall_pct = 0; w_stall_pct = 0; aw_hold = 1; end
          3: begin aw_stall_pct = 0; w_stall_pct = 0; w_hold = 1; end
          default: begin aw_stall_pct = 25; w_stall_pct = 25; end
        endcase
      end
      step++;
      wait_clk(20 + fabric_below(40));
      aw_hold = 0;
      w_hold = 0;
      wait_clk(60 + fabric_below(100));
    end
    aw_hold = 0;
    w_hold = 0;
  endtask

  // release rst_n between edges, as an outside reset would
  task automatic core_reset_pulse(input int unsigned low_cycles, input real fall_offset, input real rise_offset);
    @(posedge clk);
    #(fall_offset);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(rise_offset);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Sustained full-rate unmerged lines: every set takes four lines in a row,
  // so all four ways, eight data macros, mask and address macros are busy.
  task automatic full_rate_lines(input int unsigned window_cycles, output real ingress, output real egress);
    int unsigned total;
    logic [41:0] line;
    bit          ro;

    total = window_cycles + 700;
    window_lines_in = 0;
    window_lines_out = 0;
    window_start = core_cycle + 300;
    window_end = window_start + longint'(window_cycles);
    for (int n = 0; n < total; n++) begin
      wait_room(16);
      line = iwb_stimulus::line_in_set(6'((n / 4) % 64), stimulus.random_line());
      ro = stimulus.below(3) != 0;
      stimulus.queue_line(line, ro, ro ? 16'h0100 : 16'h0200, 0);
    end
    while (core_cycle <= window_end) @(posedge clk);
    ingress = real'(window_lines_in) * 64.0 / (real'(window_cycles) * clk_period);
    egress = real'(window_lines_out) * 64.0 / (real'(window_cycles) * clk_period);
    $display("INFO workload window: edges %0d to %0d, %0d lines in, %0d lines out", window_start, window_end,
             window_lines_in, window_lines_out);
  endtask

  task automatic test_workload();
    real ingress;
    real egress;

    stimulus.track_data = 0;
    fabric_fast();
    b_delay_min = 24;
    b_delay_max = 24;
    wait_clk(20);
    full_rate_lines(6000, ingress, egress);
    $display("FIGURE ingress_gbps %0.2f", ingress);
    $display("FIGURE egress_gbps %0.2f", egress);
    $display("FIGURE window_start_ns %0.1f", window_start_time);
    $display("FIGURE window_end_ns %0.1f", window_end_time);
    wait_idle(2000, "workload");
  endtask

  // Latency of lone writes, from the edge that takes the last beat to the
  // first edge at which axi_wvalid is seen high.
  task automatic latency_of(input logic [47:0] addr, input int unsigned dwords, input logic [3:0] first_be,
                            input bit ro, output longint unsigned cycles);
    wait_idle(500, "latency");
    wait_clk(30);
    latency_start = 0;
    latency_seen = 0;
    measure_latency = 1;
    stimulus.queue_write(addr, dwords, first_be, 4'hF, ro, 16'h0042, 0);
    while (!latency_seen) @(posedge clk);
    measure_latency = 0;
    cycles = latency_result;
  endtask

  // Lines written back to back into the idle block, each to a new entry, with
  // the responses held back so that no entry is reused. The time from the
  // last beat to the W handshake of the last line is returned.
  task automatic burst_latency(input int unsigned lines, output longint unsigned cycles);
    int unsigned target;
    wait_idle(1000, "latency");
    b_delay_min = 400;
    b_delay_max = 400;
    wait_clk(30);
    target = w_handshakes + lines;
    for (int n = 0; n < int'(lines); n++)
      stimulus.queue_line(iwb_stimulus::line_in_set(6'(n % 64), stimulus.random_line()), 1, 16'h0100, 0);
    while (w_handshakes < target) @(posedge clk);
    cycles = core_cycle - last_eop_cycle;
    wait_idle(1000, "latency");
    b_delay_min = 20;
    b_delay_max = 20;
  endtask

  task automatic test_latency();
    longint unsigned cycles;
    longint unsigned worst;
    longint unsigned single;
    fabric_fast();
    b_delay_min = 20;
    b_delay_max = 20;
    wait_clk(20);
    worst = 0;
    latency_of({stimulus.random_line(), 6'd0}, 16, 4'hF, 1, cycles);
    $display("INFO latency: aligned relaxed line %0d cycles", cycles);
    worst = cycles;
    latency_of({stimulus.random_line(), 6'd0}, 16, 4'hF, 0, cycles);
    $display("INFO latency: aligned strict line %0d cycles", cycles);
    if (cycles > worst) worst = cycles;
    latency_of({stimulus.random_line(), 6'd0}, 16, 4'h3, 1, cycles);
    $display("INFO latency: aligned line with partial enables %0d cycles", cycles);
    if (cycles > worst) worst = cycles;
    $display("FIGURE idle_latency_cycles %0d", worst);
    latency_of({stimulus.random_line(), 6'd0} + 48'h10, 12, 4'hF, 1, cycles);
    $display("INFO latency: unaligned write inside one line %0d cycles", cycles);
    latency_of({stimulus.random_line(), 6'd0} + 48'h24, 16, 4'hF, 1, cycles);
    $display("INFO latency: unaligned write over two lines %0d cycles", cycles);

    // A burst through all 128 entries leaves at one line a cycle, so its last
    // line sees the latency of a lone line.
    burst_latency(1, single);
    burst_latency(128, cycles);
    $display("INFO latency: last of 128 back-to-back lines %0d cycles after its last beat, lone line %0d", cycles, single);
    if (cycles != single)
      bench_error($sformatf("latency: 128 back-to-back lines took %0d extra cycles", longint'(cycles) - longint'(single)));
    wait_idle(500, "latency");
  endtask

  // R1: same-line writes d apart, relaxed and strict
  task automatic phase_same_line_distance();
    logic [41:0] target;
    for (int round = 0; round < 6; round++) begin
      fabric_random_mood();
      if (aw_hold || w_hold) begin
        aw_hold = 0;
        w_hold = 0;
        aw_stall_pct = 60;
        w_stall_pct = 60;
      end
      b_delay_max = 3 + fabric_below(20);
      for (int distance = 1; distance <= 4; distance++) begin
        for (int pair = 0; pair < 4; pair++) begin
          wait_room(8);
          target = iwb_stimulus::line_in_set(6'(stimulus.below(4)), stimulus.random_line());
          stimulus.queue_write({target, 6'd0} + 48'(4 * stimulus.below(4)), 1 + stimulus.below(12), 4'hF, 4'hF, pair[1],
                      16'h1000 + 16'(round), stimulus.below(3));
          for (int other = 1; other < distance; other++)
            stimulus.queue_write({stimulus.random_line(), 6'd0}, 16, 4'hF, 4'hF, stimulus.below(2) != 0, 16'h1100, 0);
          stimulus.queue_write({target, 6'd0} + 48'(4 * stimulus.below(8)), 1 + stimulus.below(8), 4'(1 + stimulus.below(15)),
                      4'hF, pair[0], 16'h1200 + 16'(round), 0);
        end
      end
    end
    wait_sent();
  endtask

  // R2: relaxed then strict to one line, back to back, with the output free
  task automatic phase_relaxed_then_strict();
    logic [41:0] target;
    fabric_fast();
    for (int pair = 0; pair < 40; pair++) begin
      wait_idle(400, "relaxed then strict");
      target = stimulus.random_line();
      stimulus.queue_write({target, 6'd0}, 16, 4'hF, 4'hF, 1, 16'h2000, 0);
      stimulus.queue_write({target, 6'd0} + 48'(4 * stimulus.below(16)), 1, 4'hF, 4'hF, 0, 16'h2001, pair % 4);
      if (pair % 5 == 0) stimulus.queue_write({target, 6'd0}, 4, 4'hF, 4'hF, 0, 16'h2002, 0);
    end
    wait_sent();
  endtask

  // R4: many lines per set, 4 KB strides, a full set and a full store
  task automatic phase_set_pressure();
    logic [41:0] lines[$];
    logic [5:0]  index;
    logic [47:0] base;

    // one set, twelve lines, output held so that ways stay taken
    index = 6'(stimulus.below(64));
    for (int i = 0; i < 12; i++) lines.push_back(iwb_stimulus::line_in_set(index, stimulus.random_line()));
    aw_hold = 1;
    w_hold = 1;
    for (int i = 0; i < 40; i++)
      stimulus.queue_write({lines[stimulus.below(i < 12 ? i + 1 : 12)], 6'd0}, 1 + stimulus.below(16), 4'hF, 4'hF,
                  stimulus.below(3) != 0, 16'h4000, stimulus.below(2));
    wait_clk(150);
    aw_hold = 0;
    wait_clk(60);
    w_hold = 0;
    b_delay_min = 0;
    b_delay_max = 10;
    wait_sent();

    // 4 KB strides, which the fold spreads over sets, and their same-set aliases
    base = {36'(stimulus.next()), 12'h0};
    aw_stall_pct = 40;
    w_stall_pct = 40;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 24; k++) begin
        wait_room(8);
        stimulus.queue_write(base + 48'(4096 * k) + 48'(64 * round), 16, 4'hF, 4'hF, stimulus.below(2) != 0, 16'h4100, 0);
        if (k % 6 == 0)
          stimulus.queue_write({iwb_stimulus::line_in_set(iwb_stimulus::set_of(base[47:6] + 42'(64 * k)), stimulus.random_line()), 6'd0}, 16, 4'hF, 4'hF, 1, 16'h4101, 0);
      end
    end
    wait_sent();

    // more than 128 distinct lines with the output held: the store fills
    aw_stall_pct = 0;
    w_stall_pct = 0;
    aw_hold = 1;
    w_hold = 1;
    for (int i = 0; i < 137; i++)
      stimulus.queue_line(iwb_stimulus::line_in_set(6'(i % 64), stimulus.random_line()), stimulus.below(4) != 0, 16'h4200, 0);
    wait_clk(200);
    w_hold = 0;
    wait_clk(20);
    aw_hold = 0;
    wait_sent();
  endtask

  // R5: responses at 0 to 3 cycles while the same lines are rewritten
  task automatic phase_fast_responses();
    logic [41:0] lines[3];
    fabric_fast();
    b_delay_min = 0;
    b_delay_max = 3;
    for (int i = 0; i < 3; i++) lines[i] = stimulus.random_line();
    for (int i = 0; i < 150; i++) begin
      wait_room(4);
      stimulus.queue_write({lines[stimulus.below(3)], 6'd0} + 48'(4 * stimulus.below(4)), 1 + stimulus.below(12), 4'hF,
                  4'(1 + stimulus.below(15)), stimulus.below(3) != 0, 16'h5000, stimulus.below(6));
    end
    wait_sent();
  endtask

  // R6: twenty-odd strict writes behind a W stall, then behind an AW stall
  task automatic phase_strict_behind_stall();
    logic [41:0] same;
    for (int round = 0; round < 2; round++) begin
      fabric_fast();
      if (round == 0) w_hold = 1;
      else aw_hold = 1;
      same = stimulus.random_line();
      for (int i = 0; i < 26; i++) begin
        if (i % 7 == 3) stimulus.queue_write({same, 6'd0}, 1 + stimulus.below(16), 4'hF, 4'hF, 0, 16'h6000, 0);
        else stimulus.queue_line(stimulus.random_line(), 0, 16'h6001, 0);
      end
      wait_clk(300);
      aw_hold = 0;
      w_hold = 0;
      wait_sent();
      wait_idle(2000, "strict behind a stall");
    end
  endtask

  // Strict S to line A right after X to line B in another set, while A's
  // newest entry is strict and open because the output has no room.
  task automatic phase_strict_after_other_set();
    logic [41:0] line_a;
    logic [41:0] line_b;
    for (int round = 0; round < 8; round++) begin
      wait_idle(2000, "strict after other set");
      fabric_fast();
      aw_hold = 1;
      w_hold = 1;
      for (int i = 0; i < 6; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'h7000, 0);
      wait_sent();
      wait_clk(20);
      line_a = stimulus.random_line();
      line_b = iwb_stimulus::line_in_set(iwb_stimulus::set_of(line_a) ^ 6'd1, stimulus.random_line());
      stimulus.queue_write({line_a, 6'd0}, 16, 4'hF, 4'hF, 0, 16'h7001, 0);
      wait_sent();
      wait_clk(10 + stimulus.below(4));
      stimulus.queue_write({line_b, 6'd0}, 1 + stimulus.below(16), 4'hF, 4'hF, round[0], 16'h7002, 0);
      stimulus.queue_write({line_a, 6'd0} + 48'(4 * stimulus.below(16)), 1, 4'hF, 4'hF, 0, 16'h7003, 32'(round[1]));
      wait_sent();
      wait_clk(30);
      if (round[2]) w_hold = 0;
      else aw_hold = 0;
      wait_clk(5);
      aw_hold = 0;
      w_hold = 0;
    end
  endtask

  // The protocol models' deadlock trace: with the older epochs drained, 16 or
  // more strict writes back to back while W is stalled, so the epoch name
  // would come round to the oldest of them.
  task automatic phase_strict_epoch_wrap();
    logic [41:0] same;
    for (int round = 0; round < 4; round++) begin
      fabric_fast();
      wait_idle(2000, "strict epoch wrap");
      stimulus.queue_line(stimulus.random_line(), 0, 16'h6100, 0);
      wait_idle(500, "strict epoch wrap");
      if (round == 3) aw_hold = 1;
      else w_hold = 1;
      same = stimulus.random_line();
      for (int i = 0; i < 16 + 2 * round; i++) begin
        if (round == 2 && i % 5 == 4) stimulus.queue_write({same, 6'd0}, 1 + stimulus.below(16), 4'hF, 4'hF, 0, 16'h6101, 0);
        else stimulus.queue_line(stimulus.random_line(), 0, 16'h6102, 0);
      end
      wait_sent();
      wait_clk(200);
      aw_hold = 0;
      w_hold = 0;
      wait_idle(2000, "strict epoch wrap");
    end
  endtask

  // Every start offset with one to four beats, then a long random mix
  task automatic phase_offsets_and_mix(input int unsigned count);
    logic [41:0] line;
    fabric_random_mood();
    aw_hold = 0;
    w_hold = 0;
    b_delay_min = 0;
    b_delay_max = 20;
    wait_clk(200);
    for (int offset = 0; offset < 16; offset++) begin
      for (int beats = 1; beats <= 4; beats++) begin
        wait_room(8);
        line = iwb_stimulus::line_in_set(6'(stimulus.below(3)), stimulus.random_line());
        stimulus.queue_write({line, 6'd0} + 48'(4 * offset), (beats - 1) * 16 + 1 + stimulus.below(16),
                    4'(1 + stimulus.below(15)), 4'(1 + stimulus.below(15)), stimulus.below(2) != 0, 16'(stimulus.below(65536)),
                    stimulus.below(3), stimulus.below(4) == 0 ? 15 : 0, beats > 1 && stimulus.below(6) == 0);
      end
    end
    wait_sent();

    stimulus.default_profile();
    for (int i = 0; i < 10; i++) stimulus.pool.push_back(iwb_stimulus::line_in_set(6'(i % 2), stimulus.random_line()));
    for (int i = 0; i < 4; i++) stimulus.pool.push_back(stimulus.random_line());
    stimulus.pool_pct = 70;
    stimulus.strict_pct = 35;
    stimulus.max_beats = 4;
    stimulus.unaligned_pct = 50;
    stimulus.partial_pct = 40;
    stimulus.hole_pct = 10;
    stimulus.empty_line_pct = 5;
    stimulus.gap_max = 6;
    stimulus.gap_pct = 30;
    stimulus.beat_gap_pct = 5;
    mood_kind = 0;
    moods_on = 1;
    fork
      mood_loop();
    join_none
    for (int i = 0; i < count; i++) begin
      wait_room(8);
      stimulus.random_write();
    end
    wait_sent();
    moods_on = 0;
    stimulus.beat_gap_pct = 0;
    wait_clk(300);
  endtask

  // A few hot lines, two of them in one set, written over and over while the
  // output stalls, so that entries stay open and merge runs grow long
  task automatic phase_hot_lines(input int unsigned count);
    logic [41:0] first;
    stimulus.default_profile();
    first = stimulus.random_line();
    stimulus.pool.push_back(first);
    stimulus.pool.push_back(iwb_stimulus::line_in_set(iwb_stimulus::set_of(first), stimulus.random_line()));
    stimulus.pool.push_back(stimulus.random_line());
    stimulus.pool.push_back(stimulus.random_line());
    stimulus.pool_pct = 90;
    stimulus.strict_pct = 30;
    stimulus.max_beats = 2;
    stimulus.unaligned_pct = 60;
    stimulus.partial_pct = 60;
    stimulus.hole_pct = 20;
    stimulus.gap_max = 3;
    stimulus.gap_pct = 30;
    mood_kind = 0;
    moods_on = 1;
    fork
      mood_loop();
    join_none
    for (int i = 0; i < count; i++) begin
      wait_room(8);
      stimulus.random_write();
    end
    wait_sent();
    moods_on = 0;
    wait_clk(300);
  endtask

  task automatic test_ordering();
    wait_clk(20);
    phase_offsets_and_mix(300);
    phase_hot_lines(500);
    phase_same_line_distance();
    phase_relaxed_then_strict();
    phase_fast_responses();
    phase_set_pressure();
    phase_strict_behind_stall();
    phase_strict_after_other_set();
    phase_strict_epoch_wrap();
    fabric_fast();
    b_delay_max = 30;
    phase_offsets_and_mix(300);
    fabric_fast();
    wait_idle(4000, "ordering");
  endtask

  // Full store: with the AXI side held, distinct lines (at most three a set)
  // until all 128 entries are in use and the next write waits, then a
  // release that drains every entry. Each round uses every entry number.
  task automatic test_store_full();
    longint unsigned base;
    longint unsigned taken;
    longint unsigned later;
    logic [31:0]     value;
    logic [5:0]      index;

    wait_clk(20);
    phase_second_slot(10);
    phase_second_slot(3);
    phase_second_slot(14);
    for (int round = 0; round < 6; round++) begin
      fabric_fast();
      b_delay_min = (round % 3 == 2) ? 10 : 0;
      b_delay_max = (round % 3 == 2) ? 40 : 3;
      wait_idle(4000, "before a full store");
      aw_hold = 1;
      w_hold = 1;
      base = model.lines_accepted;
      // Few strict lines, so no strict write waits for an epoch.
      for (int i = 0; i < 140; i++) begin
        index = 6'((i + 23 * round) % 64);
        stimulus.queue_line(iwb_stimulus::line_in_set(index, stimulus.random_line()), (i % 16) != 5, 16'hE000 + 16'(i), 0);
      end
      wait_clk(300);
      taken = model.lines_accepted - base;
      wait_clk(200);
      later = model.lines_accepted - base;
      if (taken < 128 || taken > 133)
        bench_error($sformatf("%0d lines taken with the AXI side held, expected 128 in the store and up to 5 in the line queue", taken));
      if (later != taken) bench_error($sformatf("lines still taken with the store full: %0d, then %0d", taken, later));
      if (pcie_wr_ready !== 1'b0 || !pcie_presented) bench_error("pcie_wr_ready high, or no beat waiting, with the store full");
      @(posedge hclk);
      ahb_read(REG_STATUS, value);
      if (value[7:0] !== 8'd128) bench_error($sformatf("STATUS %h with the store full, expected 128 entries in use", value));
      $display("INFO store full (round %0d): %0d lines taken, STATUS %h", round, taken, value);
      case (round % 3)
        0: begin aw_hold = 0; wait_clk(30); w_hold = 0; end
        1: begin w_hold = 0; wait_clk(30); aw_hold = 0; end
        default: begin aw_hold = 0; w_hold = 0; aw_stall_pct = 30; w_stall_pct = 30; end
      endcase
      wait_sent();
      wait_idle(4000, "full store");
    end
    phase_full_store_merges();
    phase_strict_behind_group(15);
    phase_round_robin(300);
    fabric_fast();
    wait_idle(2000, "store full");
  endtask

  // Entry 8g+1 as the lowest eligible entry of group g at the group's first
  // pick. With the output held, entries 0 to 8g-1 take new lines, a strict
  // write to the line of entry 8g-1 takes entry 8g behind it (a strict write
  // never merges into a relaxed entry), and a new line takes entry 8g+1. On
  // the release the round robin comes to group g before it grants entry
  // 8g-1, so entry 8g is not yet a head there, and it must still leave after
  // entry 8g-1. The group's entry mask must not hold slot 1, which holds
  // after reset and after a round in which all eight entries left in order.
  task automatic phase_second_slot(input int unsigned group);
    logic [41:0] line;
    logic [41:0] shared;
    fabric_fast();
    wait_idle(4000, "before the second-slot case");
    aw_hold = 1;
    w_hold = 1;
    for (int i = 0; i < int'(8 * group); i++) begin
      line = iwb_stimulus::line_in_set(6'(i % 64), stimulus.random_line());
      stimulus.queue_line(line, 1, 16'hE100, 0);
      shared = line;
    end
    stimulus.queue_write({shared, 6'd0} + 48'd8, 2, 4'hF, 4'hF, 0, 16'hE101, 0);
    stimulus.queue_line(iwb_stimulus::line_in_set(6'((8 * group + 1) % 64), stimulus.random_line()), 1, 16'hE102, 0);
    wait_sent();
    wait_clk(40);
    aw_hold = 0;
    w_hold = 0;
    wait_idle(4000, "second-slot case");
  endtask

  // With the output held, 128 new lines fill the store, and the first four
  // fill the output queue. No other entry can become eligible with credit
  // while the queue stays full, so each of the other 124 entries stays open,
  // and a relaxed write to its line must be taken and merged without waiting
  // for a free entry.
  task automatic phase_full_store_merges();
    logic [41:0]     lines[$];
    longint unsigned start;

    fabric_fast();
    wait_idle(4000, "before the full-store merges");
    aw_hold = 1;
    w_hold = 1;
    for (int n = 0; n < 128; n++) begin
      lines.push_back(iwb_stimulus::line_in_set(6'(n % 64), stimulus.random_line()));
      stimulus.queue_line(lines[n], 1, 16'hE300, 0);
    end
    wait_sent();
    wait_clk(40);

    for (int n = 4; n < 128; n++) begin
      model.merge_lines[lines[n]] = 1;
      stimulus.queue_write({lines[n], 6'd0}, 1 + stimulus.below(16), 4'hF, 4'hF, 1, 16'hE301, 0);
    end
    start = core_cycle;
    while ((stimulus.queue.size() != 0 || pcie_presented) && core_cycle - start < 600) @(posedge clk);
    if (stimulus.queue.size() != 0 || pcie_presented)
      bench_error($sformatf("full store: %0d writes to lines held in open entries still wait with the output held",
                            stimulus.queue.size() + 32'(pcie_presented)));
    wait_clk(40);
    model.merge_lines.delete();
    aw_hold = 0;
    w_hold = 0;
    wait_sent();
    wait_idle(4000, "full-store merges");
  endtask

  // A strict write never merges into a relaxed entry, so with the store full
  // a strict write to the line of each entry of group g, from the top entry
  // down, waits for a free entry. The port is then metered to one line a step. The first four frees
  // are the lines of the output queue, and the next ones were granted after
  // them as the round robin went on from group 0 over the groups above it.
  // Group 15 is granted last, so every strict write is linked behind an
  // entry that is still waiting, and it must leave after that entry.
  task automatic phase_strict_behind_group(input int unsigned group);
    logic [41:0] lines[$];

    fabric_fast();
    wait_idle(4000, "before the strict writes behind a group");
    fabric_metered = 1;
    aw_tokens = 0;
    w_tokens = 0;
    for (int n = 0; n < 128; n++) begin
      lines.push_back(iwb_stimulus::line_in_set(6'(n % 64), stimulus.random_line()));
      stimulus.queue_line(lines[n], 1, 16'hE400, 0);
    end
    for (int slot = 7; slot >= 0; slot--)
      stimulus.queue_write({lines[8 * group + slot], 6'd0}, 1 + slot, 4'hF, 4'hF, 0, 16'hE401, 0);
    while (stimulus.queue.size() > 8) @(posedge clk);
    wait_clk(100);

    for (int step = 0; step < 8; step++) begin
      aw_tokens = 1;
      w_tokens = 1;
      wait_clk(30);
    end
    fabric_metered = 0;
    fabric_fast();
    wait_sent();
    wait_idle(4000, $sformatf("strict writes behind group %0d", group));
  endtask

  // Round robin with the store full. The output is metered to one line a
  // step: its response frees its entry, and the line waiting at the head of
  // the queue takes that entry, in the same set as the freed line so that no
  // set fills. The bench therefore knows which line each entry holds (line n
  // of the fill is entry n) and which entries are eligible at each pick. Four
  // lines wait in the output queue, so the grant that reaches the port at
  // step n was picked at step n-4. Round robin over the groups and over the
  // entries of each group means that no entry is granted twice while another
  // entry of its group waits eligible, and no group twice while another
  // group with an eligible entry waits ungranted.
  task automatic phase_round_robin(input int unsigned steps);
    logic [41:0] lines[$];
    int          entry_of[$];
    int          ready_step[$];
    bit          granted[$];
    int          line_number[logic [41:0]];
    int          holder[128];
    int          entry_pick[128];
    int          group_pick[16];
    int          line;
    int          entry;
    int          group;
    int          pick;
    int          other;
    int          errors_before;
    logic [41:0] address;

    fabric_fast();
    b_delay_min = 6;
    b_delay_max = 6;
    wait_idle(4000, "before the round-robin case");
    fabric_metered = 1;
    aw_tokens = 0;
    w_tokens = 0;
    aw_lines.delete();
    record_aw = 1;
    errors_before = bench_errors;
    foreach (entry_pick[i]) entry_pick[i] = -1000;
    foreach (group_pick[i]) group_pick[i] = -1000;

    // 128 lines fill the store and one more waits
    for (int n = 0; n <= 128; n++) begin
      address = iwb_stimulus::line_in_set(6'(n % 64), stimulus.random_line());
      lines.push_back(address);
      line_number[address] = n;
      entry_of.push_back(n < 128 ? n : -1);
      ready_step.push_back(0);
      granted.push_back(0);
      if (n < 128) holder[n] = n;
      stimulus.queue_line(address, 1, 16'hE200, 0);
    end
    wait_sent();
    wait_clk(100);

    for (int step = 0; step < int'(steps); step++) begin
      aw_tokens = 1;
      w_tokens = 1;
      for (int waited = 0; aw_lines.size() <= step && waited < 200; waited++) @(posedge clk);
      if (aw_lines.size() <= step) begin
        bench_error($sformatf("round robin: no AXI write at step %0d", step));
        break;
      end
      if (!line_number.exists(aw_lines[step])) begin
        bench_error($sformatf("round robin: AXI write to line %h, not a line of this case", aw_lines[step]));
        break;
      end
      line = line_number[aw_lines[step]];
      entry = entry_of[line];
      group = entry / 8;
      granted[line] = 1;

      // the first four grants were picked while the store filled, one line at a time
      pick = step - 4;
      if (step < 4) begin
        pick = -1;
        if (line != step) bench_error($sformatf("round robin: line %0d of the fill left as write %0d", line, step));
      end
      for (int slot = 0; slot < 8; slot++) begin
        other = holder[8 * group + slot];
        if (8 * group + slot != entry && !granted[other] && ready_step[other] <= entry_pick[entry])
          bench_error($sformatf("round robin: entry %0d granted at steps %0d and %0d while entry %0d of its group waited eligible",
                                entry, entry_pick[entry], pick, 8 * group + slot));
      end
      for (int g = 0; g < 16; g++) begin
        if (g == group || group_pick[g] >= group_pick[group]) continue;
        for (int slot = 0; slot < 8; slot++) begin
          other = holder[8 * g + slot];
          if (!granted[other] && ready_step[other] <= group_pick[group])
            bench_error($sformatf("round robin: group %0d granted at steps %0d and %0d while entry %0d of group %0d waited eligible",
                                  group, group_pick[group], pick, 8 * g + slot, g));
        end
      end
      entry_pick[entry] = pick;
      group_pick[group] = pick;
      if (bench_errors != errors_before) break;

      // the response frees the entry for the waiting line, and one more line waits
      wait_clk(30);
      entry_of[128 + step] = entry;
      ready_step[128 + step] = step + 1;
      holder[entry] = 128 + step;
      address = iwb_stimulus::line_in_set(iwb_stimulus::set_of(lines[line]), stimulus.random_line());
      lines.push_back(address);
      line_number[address] = 129 + step;
      entry_of.push_back(-1);
      ready_step.push_back(0);
      granted.push_back(0);
      stimulus.queue_line(address, 1, 16'hE201, 0);
      wait_clk(10);
    end
    $display("INFO round robin with the store full: %0d steps", aw_lines.size());
    record_aw = 0;
    fabric_metered = 0;
    fabric_fast();
    wait_idle(4000, "round-robin case");
  endtask

  // Under a full AXI hold with the output queue full no entry can become
  // eligible, so every relaxed write to a line with an entry opened in the
  // window must merge into it. Patterns cover same-line writes at distance
  // one and two (the forward of the way word written two lines ahead) in
  // each way, and other lines of the same set at distance two.
  task automatic phase_required_merges(input int unsigned rounds);
    logic [41:0] lines[$];
    logic [41:0] line;
    logic [5:0]  index;
    logic [5:0]  other;
    int unsigned lower_ways;
    int unsigned pick;
    int unsigned offset;
    bit          seen[logic [41:0]];

    for (int round = 0; round < rounds; round++) begin
      fabric_fast();
      wait_idle(3000, "required merges");
      aw_hold = 1;
      w_hold = 1;
      index = 6'(stimulus.below(64));
      other = index ^ 6'd8;
      // fill the output queue from other sets
      for (int i = 0; i < 4; i++)
        stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(16 + 4 * i), stimulus.random_line()), 1, 16'hF000, 0);
      wait_sent();
      wait_clk(30);
      lines.delete();
      seen.delete();
      for (int i = 0; i < 4; i++) lines.push_back(iwb_stimulus::line_in_set(index, stimulus.random_line()));
      for (int i = 0; i < 2; i++) lines.push_back(iwb_stimulus::line_in_set(other, stimulus.random_line()));
      foreach (lines[i]) model.merge_lines[lines[i]] = 1;
      // the way of the first line: earlier lines of the set take the lower ways
      lower_ways = round % 4;
      for (int i = 0; i < lower_ways; i++) begin
        stimulus.queue_line(lines[3 - i], stimulus.below(2) != 0, 16'hF001, 0);
        seen[lines[3 - i]] = 1;
      end
      for (int step = 0; step < 40; step++) begin
        case (step % 8)
          0, 2: pick = 0;
          1: pick = (round % 2 == 0) ? 1 : 4;
          3: pick = 1 + stimulus.below(3);
          4: pick = 4 + stimulus.below(2);
          default: pick = stimulus.below(6);
        endcase
        line = lines[pick];
        offset = stimulus.below(16);
        stimulus.queue_write({line, 6'd0} + 48'(4 * offset), 1 + stimulus.below(16 - offset), 4'(1 + stimulus.below(15)), 4'hF,
                             seen.exists(line) ? 1'b1 : stimulus.below(2) != 0, 16'hF002 + 16'(step), 0);
        seen[line] = 1;
      end
      wait_sent();
      wait_clk(30);
      model.merge_lines.delete();
      if (round % 2 == 0) begin
        w_hold = 0;
        wait_clk(10);
        aw_hold = 0;
      end else begin
        aw_hold = 0;
        wait_clk(10);
        w_hold = 0;
      end
      wait_idle(3000, "required merges");
    end
  endtask

  // Heavy traffic on a few sets, with every way in use and lines coming and
  // going: chains drain and are freed while other lines of the set are
  // written, so a way-valid clear through a wrong back-pointer breaks the
  // order or the data of another line.
  task automatic phase_same_set_churn(input int unsigned count, input int unsigned strict_pct);
    logic [5:0] index;
    stimulus.default_profile();
    index = 6'(stimulus.below(64));
    for (int i = 0; i < 6; i++) stimulus.pool.push_back(iwb_stimulus::line_in_set(index, stimulus.random_line()));
    for (int i = 0; i < 4; i++) stimulus.pool.push_back(iwb_stimulus::line_in_set(index ^ 6'd8, stimulus.random_line()));
    for (int i = 0; i < 2; i++) stimulus.pool.push_back(iwb_stimulus::line_in_set(index ^ 6'd1, stimulus.random_line()));
    stimulus.pool_pct = 100;
    stimulus.strict_pct = strict_pct;
    stimulus.max_beats = 1;
    stimulus.partial_pct = 60;
    stimulus.gap_max = 2;
    stimulus.gap_pct = 30;
    mood_kind = 2;
    moods_on = 1;
    fork
      mood_loop();
    join_none
    for (int i = 0; i < count; i++) begin
      wait_room(6);
      stimulus.random_write();
    end
    wait_sent();
    moods_on = 0;
    wait_clk(100);
    fabric_fast();
    wait_idle(3000, "same-set churn");
  endtask

  // Lines in ways 0 to N of one set drain and are freed, which must clear
  // each of their ways. Then, with the output held, new lines of other sets
  // reuse the freed entries and stay open, and the first lines are written
  // again. A way left valid would send such a write into another line's entry.
  // Lines ahead of the first ones place them on chosen entry numbers and
  // keep the first four new lines, which fill the output queue, off them.
  // With linked set, those entries first hold a chain of two in another set
  // (a line and a strict write behind it), which drains before the round, so
  // each entry starts its life with the first line after a life with a
  // successor.
  task automatic phase_way_clear(input int unsigned rounds, input int unsigned ahead, input bit linked = 0);
    logic [41:0] lines[$];
    logic [41:0] chained[$];
    logic [5:0]  index;
    int unsigned count;
    int unsigned first;
    string       phase;
    phase = linked ? "linked way clear" : "way clear";
    for (int round = 0; round < rounds; round++) begin
      fabric_fast();
      b_delay_min = 0;
      b_delay_max = 3;
      wait_idle(3000, phase);
      index = 6'(stimulus.below(64));
      lines.delete();
      count = (ahead == 8) ? round % 4 + 1 : 4;
      first = ahead + ((ahead == 8) ? 0 : round);
      for (int i = 0; i < count; i++) lines.push_back(iwb_stimulus::line_in_set(index, stimulus.random_line()));

      if (linked) begin
        chained.delete();
        aw_hold = 1;
        for (int i = 0; i < first; i++)
          stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(1 + i % 63), stimulus.random_line()), 1, 16'hF104, 0);
        for (int i = 0; i < count; i++) begin
          chained.push_back(iwb_stimulus::line_in_set(index ^ 6'd63, stimulus.random_line()));
          stimulus.queue_line(chained[i], 1, 16'hF105, 0);
        end
        foreach (chained[i]) stimulus.queue_write({chained[i], 6'd0}, 2, 4'hF, 4'hF, 0, 16'hF106, 0);
        wait_sent();
        wait_clk(20);
        aw_hold = 0;
        wait_idle(1000, "linked entries");
      end

      aw_hold = 1;
      for (int i = 0; i < first; i++)
        stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(1 + i % 63), stimulus.random_line()), 1, 16'hF103, 0);
      foreach (lines[i]) stimulus.queue_line(lines[i], stimulus.below(2) != 0, 16'hF100, 0);
      wait_sent();
      wait_clk(20);
      aw_hold = 0;
      wait_idle(1000, phase);
      aw_hold = 1;
      w_hold = 1;
      for (int i = 0; i < ahead + round + 12; i++)
        stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(1 + i % 63), stimulus.random_line()), 1, 16'hF101, 0);
      foreach (lines[i])
        stimulus.queue_write({lines[i], 6'd0} + 48'(4 * stimulus.below(8)), 1 + stimulus.below(8), 4'hF, 4'hF, 1, 16'hF102, 0);
      wait_sent();
      wait_clk(20);
      aw_hold = 0;
      w_hold = 0;
      wait_idle(1000, phase);
    end
  endtask

  task automatic test_same_set();
    wait_clk(20);
    phase_way_clear(8, 8);
    // the same with the first lines on entries 96 to 111
    phase_way_clear(13, 96);
    // the same on entries 24 to 32, each after a life with a successor
    phase_way_clear(6, 24, 1);
    phase_required_merges(12);
    for (int round = 0; round < 6; round++) phase_same_set_churn(800, 20 + 15 * (round % 3));
    phase_required_merges(4);
    fabric_fast();
    wait_idle(3000, "same set");
  endtask

  // R3: AW-only and W-only stalls under full-rate traffic, error responses
  task automatic test_axi_stalls();
    longint unsigned start;
    longint unsigned start_lines;
    logic [31:0]     value;
    logic [41:0]     recent[$];
    real             rate;

    fabric_fast();
    b_delay_min = 5;
    b_delay_max = 30;
    b_error_pct = 6;
    wait_clk(20);
    start = core_cycle;
    start_lines = model.lines_accepted;
    mood_kind = 1;
    moods_on = 1;
    fork
      mood_loop();
    join_none
    for (int n = 0; n < 3000; n++) begin
      wait_room(16);
      if (recent.size() != 0 && stimulus.below(10) == 0)
        stimulus.queue_write({recent[stimulus.below(recent.size())], 6'd0}, 1 + stimulus.below(16), 4'hF, 4'hF, 1, 16'h3001, 0);
      else begin
        recent.push_back(iwb_stimulus::line_in_set(6'(n % 64), stimulus.random_line()));
        if (recent.size() > 8) void'(recent.pop_front());
        stimulus.queue_line(recent[recent.size() - 1], stimulus.below(3) != 0, 16'h3000, 0);
      end
    end
    wait_sent();
    moods_on = 0;
    rate = real'(model.lines_accepted - start_lines) * 64.0 / (real'(core_cycle - start) * clk_period);
    $display("INFO throughput under AW-only and W-only stalls: %0.2f GB/s over %0d cycles", rate, core_cycle - start);
    fabric_fast();
    b_error_pct = 0;
    wait_idle(3000, "axi stalls");

    @(posedge hclk);
    ahb_expect(REG_ERR_COUNT, 32'(error_responses), "ERR_COUNT");
    ahb_expect(REG_ERR_INFO, error_seen ? {29'd0, 1'b1, first_error} : 32'd0, "ERR_INFO");
    ahb_expect(REG_CNT_ISSUED, 32'(aw_handshakes), "CNT_ISSUED");
    $display("INFO axi stalls: %0d error responses, first code %0d", error_responses, first_error);

    // a response with nothing outstanding is ignored
    stray_request = 1;
    wait_clk(40);
    if (stray_sent != 1) bench_error("stray response was not sent");
    @(posedge hclk);
    ahb_expect(REG_ERR_COUNT, 32'(error_responses), "ERR_COUNT after a stray response");
    for (int n = 0; n < 40; n++) stimulus.queue_line(stimulus.random_line(), 1, 16'h3002, 0);
    wait_idle(1000, "after stray response");
  endtask

  // R7, R8: each reset alone in mid-traffic, and an access just after it
  bit background_traffic;

  task automatic traffic_loop();
    while (background_traffic) begin
      wait_room(6);
      stimulus.random_write();
    end
  endtask

  task automatic test_resets();
    int unsigned waited;
    logic [31:0] value;
    logic [31:0] unused;
    logic [63:0] bits_out;
    bit          done;
    logic [3:0]  captured;

    hresetn_checks = 1;
    tap_checks = 1;
    wait_clk(20);
    stimulus.default_profile();
    stimulus.max_beats = 4;
    stimulus.unaligned_pct = 50;
    stimulus.partial_pct = 20;
    stimulus.strict_pct = 30;
    stimulus.gap_max = 3;
    stimulus.gap_pct = 40;
    b_delay_min = 2;
    b_delay_max = 20;
    aw_stall_pct = 20;
    w_stall_pct = 20;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none

    // trst_n alone, tck running, in the middle of a BYPASS shift
    $display("INFO cycle %0d: trst_n with tck running in mid-traffic", core_cycle);
    tap_idle(2);
    tap_scan_ir(IR_BYPASS, captured);
    begin
      bit unused_bit;
      tap_step(1, 0, unused_bit);
      tap_step(0, 0, unused_bit);
      tap_step(0, 0, unused_bit);
      repeat (3) tap_step(0, 1, unused_bit);
    end
    #(TCK_PERIOD / 4);
    trst_n = 1'b0;
    tap_tms = 1'b0;
    #(TCK_PERIOD * 2.3);
    @(negedge tck);
    #(TCK_PERIOD / 8);
    trst_n = 1'b1;
    // the very next rising edge moves Test-Logic-Reset to Run-Test/Idle
    tap_check_idcode("right after trst_n with tck running");

    // trst_n alone with tck stopped
    $display("INFO cycle %0d: trst_n with tck stopped in mid-traffic", core_cycle);
    tap_scan_ir(IR_BYPASS, captured);
    tap_idle(1);
    tck_running = 0;
    #(TCK_PERIOD * 2);
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    #(TCK_PERIOD / 3);
    tck_running = 1;
    tap_check_idcode("after trst_n with tck stopped");

    // ahb_hresetn alone, cutting off a read and then a same-value CFG write
    $display("INFO cycle %0d: ahb_hresetn in mid-traffic", core_cycle);
    for (int round = 0; round < 2; round++) begin
      @(posedge hclk);
      fork
        begin
          if (round == 0) ahb_transfer(0, REG_CNT_LINES, '0, 2'b10, unused, done);
          else ahb_transfer(1, REG_CFG, CFG_RESET, 2'b10, unused, done);
        end
        begin
          wait_hclk(3 + round);
          hresetn_drive = 1'b0;
        end
      join
      if (done) $display("INFO ahb_hresetn came after the transfer completed (round %0d)", round);
      wait_hclk(6);
      // release with the first transfer's address phase in the next cycle
      hresetn_drive = 1'b1;
      ahb_transfer(0, REG_ID, '0, 2'b10, value, done);
      if (!done || value !== ID_VALUE) bench_error($sformatf("first AHB read after ahb_hresetn gave %h (done %0d)", value, done));
      ahb_expect(REG_CFG, CFG_RESET, "CFG after ahb_hresetn");
    end
    cfg_write(32'h0000_01A5);
    ahb_expect(REG_CFG, 32'h0000_01A5, "CFG");

    // rst_n alone: AW taken and W held at the fall, a write cut mid-way
    $display("INFO cycle %0d: rst_n in mid-traffic", core_cycle);
    for (int round = 0; round < 2; round++) begin
      wait_clk(40 + stimulus.below(20));
      // A short W stall: a longer one fills the epochs with strict writes
      // and the ingress stops.
      w_hold = 1;
      aw_stall_pct = 0;
      wait_clk(3);
      // fall in a cycle where a beat can be taken and AXI valids wait
      waited = 0;
      do begin
        @(posedge clk);
        #(clk_period * 0.3);
        waited++;
        if (waited == 2000) bench_error($sformatf("stimulus: no cycle with a beat and an AXI valid waiting (ready %0d, valid %0d, aw %0d, w %0d)",
                                                 pcie_wr_ready, pcie_valid_drive, axi_awvalid, axi_wvalid));
      end while (!(pcie_wr_ready && pcie_valid_drive && (axi_awvalid || axi_wvalid)) && waited < 2000);
      reset_timing = 1;
      rst_n = 1'b0;
      background_traffic = 0;
      // a register access waits for the core and then sees reset values
      fork
        begin
          @(posedge hclk);
          ahb_expect(REG_CFG, CFG_RESET, "CFG read across rst_n");
        end
      join_none
      wait_clk(25);
      w_hold = 0;
      // The source starts again as rst_n rises: in round 0 with the rest of a
      // write that the reset cut, which must be dropped, in round 1 with a new write.
      stimulus.queue.delete();
      pcie_presented = 0;
      pcie_gap_loaded = 0;
      pcie_valid_drive = 0;
      if (round == 0) stimulus.queue_tail(2);
      stimulus.queue_write({stimulus.random_line(), 6'd0}, 16, 4'hF, 4'hF, 0, 16'h8001, 0);
      @(posedge clk);
      @(posedge clk);
      if (!pcie_presented || pcie_current.sop != (round == 1)) bench_error("stimulus: wrong beat waiting at rst_n release");
      #(clk_period * 0.6);
      rst_n = 1'b1;
      reset_timing = 0;
      wait_clk(30);
      background_traffic = 1;
      fork
        traffic_loop();
      join_none
      if (round == 0) begin
        @(posedge hclk);
        cfg_write(32'h0000_0312);
      end
    end
    $display("INFO resets: %0d beats taken while rst_n was low, %0d lines lost", beats_in_reset, model.lost_lines);
    wait_clk(300);
    background_traffic = 0;
    fabric_fast();
    wait_idle(3000, "resets");
    short_reset_pulses();
  endtask

  // rst_n low for one clk period, so the core is reset for one cycle, while
  // lines wait in the line queue. What the reset cuts off never reaches the
  // AXI port afterwards.
  task automatic short_reset_pulses();
    logic [5:0]  index;
    longint unsigned lost_before;
    for (int round = 0; round < 6; round++) begin
      fabric_fast();
      wait_idle(3000, "before a one-cycle rst_n pulse");
      @(posedge hclk);
      cfg_write(32'h0000_0256);
      stimulus.default_profile();
      case (round % 3)
        // a full set: the lines behind it replay from the queue
        0: begin
          aw_hold = 1;
          w_hold = 1;
          index = 6'(stimulus.below(64));
          for (int i = 0; i < 7; i++) stimulus.queue_line(iwb_stimulus::line_in_set(index, stimulus.random_line()), 1, 16'hC000, 0);
          for (int i = 0; i < 3; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'hC001, 0);
        end
        // strict lines behind a W stall: the newest waits for its epoch
        1: begin
          w_hold = 1;
          for (int i = 0; i < 22; i++) stimulus.queue_line(stimulus.random_line(), 0, 16'hC002, 0);
        end
        // full-rate lines in every stage
        default: begin
          for (int i = 0; i < 60; i++) stimulus.queue_line(stimulus.random_line(), stimulus.below(2) != 0, 16'hC003, 0);
        end
      endcase
      wait_clk(40 + 5 * round);
      @(posedge clk);
      #(clk_period * 0.3);
      lost_before = model.lost_lines;
      aw_hold = 1;
      w_hold = 1;
      stimulus.queue.delete();
      pcie_presented = 0;
      pcie_gap_loaded = 0;
      pcie_valid_drive = 0;
      pulse_armed = 1;
      rst_n = 1'b0;
      @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 1'b1;
      wait_clk(24);
      if (pulse_active) bench_error("one-cycle rst_n pulse not followed to its end");
      $display("INFO one-cycle rst_n pulse (round %0d) cut off %0d lines", round, model.lost_lines - lost_before);
      @(posedge hclk);
      ahb_expect(REG_CFG, CFG_RESET, "CFG after a one-cycle rst_n pulse");
      ahb_expect(REG_STATUS, 32'd0, "STATUS after a one-cycle rst_n pulse");
      ahb_expect(REG_CNT_LINES, 32'd0, "CNT_LINES after a one-cycle rst_n pulse");
      wait_clk(30);
      aw_hold = 0;
      w_hold = 0;
      stimulus.default_profile();
      stimulus.max_beats = 2;
      for (int i = 0; i < 30; i++) stimulus.random_write();
      wait_idle(3000, "after a one-cycle rst_n pulse");
    end
  endtask

  // Registers, counters against the bench's own counts, CFG in mid-traffic
  task automatic test_registers();
    logic [31:0]     value;
    longint unsigned base_writes;
    longint unsigned base_lines;
    longint unsigned base_merges;
    longint unsigned base_issued;
    longint unsigned base_errors;
    longint unsigned count_before;
    longint unsigned count_after;
    logic [31:0]     unused;
    bit              done;
    logic [11:0]     unlisted[6] = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    hresetn_checks = 1;
    wait_clk(20);
    @(posedge hclk);

    // reset values
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_CFG, CFG_RESET, "CFG");
    ahb_expect(REG_STATUS, 32'd0, "STATUS");
    ahb_expect(REG_BIST_CTRL, 32'd0, "BIST_CTRL");
    ahb_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS");
    ahb_expect(REG_BIST_CYCLES, 32'd0, "BIST_CYCLES");
    for (logic [11:0] a = REG_CNT_WRITES; a <= REG_CNT_REPLAYS; a += 4) ahb_expect(a, 32'd0, $sformatf("counter %h", a));
    ahb_expect(REG_ERR_INFO, 32'd0, "ERR_INFO");
    foreach (unlisted[i]) ahb_expect(unlisted[i], 32'd0, $sformatf("unlisted %h", unlisted[i]));

    // byte lanes of the address are ignored, and so is hsize
    ahb_expect(REG_ID | 12'h3, ID_VALUE, "ID at offset 3");
    ahb_expect(REG_CFG | 12'h1, CFG_RESET, "CFG at offset 1");

    // read-only and unlisted registers ignore writes
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_BIST_CYCLES, 32'hFFFF_FFFF);
    ahb_write(REG_CNT_LINES, 32'h1234_5678);
    ahb_write(REG_ERR_INFO, 32'hFFFF_FFFF);
    foreach (unlisted[i]) ahb_write(unlisted[i], 32'hA5A5_A5A5);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_STATUS, 32'd0, "STATUS after a write");
    ahb_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a write");
    ahb_expect(REG_BIST_CYCLES, 32'd0, "BIST_CYCLES after a write");
    ahb_expect(REG_CNT_LINES, 32'd0, "CNT_LINES after a write");
    ahb_expect(REG_ERR_INFO, 32'd0, "ERR_INFO after a write");
    foreach (unlisted[i]) ahb_expect(unlisted[i], 32'd0, $sformatf("unlisted %h after a write", unlisted[i]));
    ahb_expect(REG_CFG, CFG_RESET, "CFG after writes elsewhere");

    // CFG fields, an IDLE cycle that must not write, SEQ that must
    cfg_write(32'hFFFF_FFFF);
    ahb_expect(REG_CFG, 32'h0000_0FFF, "CFG after writing all ones");
    ahb_transfer(1, REG_CFG, 32'h0000_0000, 2'b00, unused, done);
    wait_hclk(12);
    ahb_expect(REG_CFG, 32'h0000_0FFF, "CFG after an IDLE transfer");
    cfg_next = 11'h2C6;
    cfg_pending = 1;
    strict_change_begin(32'h0000_02C6);
    ahb_transfer(1, REG_CFG, 32'h0000_02C6, 2'b11, unused, done);
    strict_change_end(32'h0000_02C6);
    if (cfg_pending) begin
      cfg_in_force = cfg_next;
      cfg_pending = 0;
    end
    ahb_expect(REG_CFG, 32'h0000_02C6, "CFG written by a SEQ transfer");

    // AXI fields follow CFG
    stimulus.default_profile();
    for (int i = 0; i < 30; i++) stimulus.random_write();
    wait_idle(1000, "CFG fields");

    // counters: an uncontended phase, then merges, a full set and errors
    @(posedge hclk);
    ahb_write(REG_CNT_CLEAR, 32'h0);
    base_writes = writes_taken;
    base_lines = model.lines_accepted;
    base_merges = model.merges;
    base_issued = aw_handshakes;
    base_errors = error_responses;
    error_seen = 0;
    for (logic [11:0] a = REG_CNT_WRITES; a <= REG_CNT_REPLAYS; a += 4) ahb_expect(a, 32'd0, $sformatf("counter %h after CNT_CLEAR", a));
    ahb_expect(REG_ERR_INFO, 32'd0, "ERR_INFO after CNT_CLEAR");

    stimulus.default_profile();
    stimulus.max_beats = 3;
    stimulus.unaligned_pct = 40;
    stimulus.gap_max = 12;
    stimulus.gap_pct = 100;
    stimulus.empty_line_pct = 20;
    fabric_fast();
    for (int i = 0; i < 60; i++) begin
      stimulus.random_write();
      wait_room(2);
    end
    wait_idle(2000, "uncontended counters");
    @(posedge hclk);
    ahb_expect(REG_CNT_WRITES, 32'(writes_taken - base_writes), "CNT_WRITES");
    ahb_expect(REG_CNT_LINES, 32'(model.lines_accepted - base_lines), "CNT_LINES");
    ahb_expect(REG_CNT_MERGES, 32'(model.merges - base_merges), "CNT_MERGES");
    ahb_expect(REG_CNT_ISSUED, 32'(aw_handshakes - base_issued), "CNT_ISSUED");
    ahb_expect(REG_ERR_COUNT, 32'd0, "ERR_COUNT");
    ahb_expect(REG_CNT_REPLAYS, 32'd0, "CNT_REPLAYS with no contention");

    // STATUS counts entries in use while the output is held
    aw_hold = 1;
    w_hold = 1;
    for (int i = 0; i < 10; i++) stimulus.queue_line(iwb_stimulus::line_in_set(6'(i), stimulus.random_line()), 1, 16'h9000, 0);
    wait_sent();
    wait_clk(40);
    @(posedge hclk);
    ahb_expect(REG_STATUS, 32'd10, "STATUS with ten lines held");

    // six lines in one set with the output held: a full set replays
    begin
      logic [5:0] index;
      logic [41:0] line;
      index = 6'(stimulus.below(64));
      if (index < 6'd10) index = index + 6'd10;
      for (int i = 0; i < 6; i++) begin
        line = iwb_stimulus::line_in_set(index, stimulus.random_line());
        stimulus.queue_line(line, 1, 16'h9001, 0);
        stimulus.queue_write({line, 6'd0} + 48'd8, 2, 4'hF, 4'hF, 1, 16'h9002, 0);
      end
    end
    wait_clk(120);
    b_error_pct = 30;
    b_delay_min = 10;
    b_delay_max = 30;
    w_hold = 0;
    wait_clk(10);
    aw_hold = 0;
    wait_sent();
    wait_idle(2000, "contended counters");
    b_error_pct = 0;
    @(posedge hclk);
    ahb_expect(REG_CNT_WRITES, 32'(writes_taken - base_writes), "CNT_WRITES");
    ahb_expect(REG_CNT_LINES, 32'(model.lines_accepted - base_lines), "CNT_LINES");
    ahb_expect(REG_CNT_MERGES, 32'(model.merges - base_merges), "CNT_MERGES");
    ahb_expect(REG_CNT_ISSUED, 32'(aw_handshakes - base_issued), "CNT_ISSUED");
    ahb_expect(REG_ERR_COUNT, 32'(error_responses - base_errors), "ERR_COUNT");
    ahb_expect(REG_ERR_INFO, error_seen ? {29'd0, 1'b1, first_error} : 32'd0, "ERR_INFO");
    ahb_read(REG_CNT_REPLAYS, value);
    if (value == 0) bench_error("CNT_REPLAYS is 0 after a full set");
    $display("INFO registers: %0d merges, %0d replays, %0d error responses", model.merges - base_merges, value,
             error_responses - base_errors);

    // CNT_CLEAR in mid-traffic: the count lies between what followed the
    // end of the clear write and what followed its start
    stimulus.default_profile();
    stimulus.gap_max = 2;
    stimulus.gap_pct = 50;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    wait_clk(100);
    @(posedge hclk);
    count_before = writes_taken;
    ahb_write(REG_CNT_CLEAR, 32'h1);
    count_after = writes_taken;
    wait_clk(50);
    background_traffic = 0;
    wait_idle(2000, "clear in traffic");
    @(posedge hclk);
    ahb_read(REG_CNT_WRITES, value);
    if (longint'(value) > writes_taken - count_before || longint'(value) < writes_taken - count_after)
      bench_error($sformatf("CNT_WRITES after a clear in traffic is %0d, expected %0d to %0d", value,
                            writes_taken - count_after, writes_taken - count_before));

    // CFG in mid-traffic with late responses, AW held at the moment of the write
    stimulus.default_profile();
    stimulus.pool.push_back(stimulus.random_line());
    stimulus.pool.push_back(stimulus.random_line());
    stimulus.pool_pct = 30;
    stimulus.max_beats = 2;
    fabric_fast();
    b_delay_min = 28;
    b_delay_max = 32;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    for (int round = 0; round < 3; round++) begin
      wait_clk(150);
      if (round != 1) aw_stall_pct = 70;
      @(posedge hclk);
      count_before = core_cycle;
      cfg_write(round == 2 ? CFG_RESET : {21'd0, 3'(round + 2), 4'(round + 5), 4'(round + 9)});
      aw_stall_pct = 0;
      $display("INFO CFG write in traffic took %0d core cycles", core_cycle - count_before);
      ahb_expect(REG_CFG, cfg_expected(), "CFG read after a write in traffic");
    end
    wait_clk(150);
    background_traffic = 0;
    wait_idle(3000, "registers");
    cfg_sweep();
  endtask

  // A CFG write on an idle block against one line sent at every cycle from
  // six before the write to well after it. A line already granted keeps the
  // old fields and its address never changes while it waits.
  task automatic cfg_sweep();
    logic [31:0] value;
    fabric_fast();
    b_delay_min = 0;
    b_delay_max = 2;
    for (int offset = 0; offset < 28; offset++) begin
      wait_idle(1000, "CFG sweep");
      value = {21'd0, 3'(offset), 4'(offset + 3), offset[0] ? 4'h5 : 4'hA};
      aw_stall_pct = (offset >= 14) ? 30 : 0;
      @(posedge hclk);
      fork
        begin
          wait_clk(6);
          @(posedge hclk);
          cfg_write(value);
        end
        begin
          wait_clk(offset % 14);
          stimulus.queue_line(stimulus.random_line(), offset[1], 16'hD000, 0);
          if (offset % 3 == 0) stimulus.queue_line(stimulus.random_line(), 1, 16'hD001, 0);
        end
      join
      aw_stall_pct = 0;
      ahb_expect(REG_CFG, value & 32'h7FF, "CFG after a write in the sweep");
    end
    wait_idle(1000, "CFG sweep");
  endtask

  // BIST tasks
  task automatic bist_wait_ahb(input longint unsigned start, output logic [31:0] status, output longint unsigned seen);
    logic [31:0]     control;
    longint unsigned read_start;
    do begin
      read_start = core_cycle;
      ahb_read(REG_BIST_CTRL, control);
      if (control[0]) busy_read_start = read_start;
    end while (control[0] && core_cycle - start < 40000);
    ahb_read(REG_BIST_STATUS, status);
    seen = core_cycle - start;
    if (control[0]) bench_error("BIST never finished");
    bist_check_cycles("after a run");
  endtask

  task automatic bist_check_cycles(input string when);
    logic [31:0] cycles;
    ahb_read(REG_BIST_CYCLES, cycles);
    if (cycles !== BIST_RUN_CYCLES)
      bench_error($sformatf("BIST_CYCLES %0d %s, expected %0d", cycles, when, BIST_RUN_CYCLES));
  endtask

  task automatic bist_in_traffic(input int unsigned round);
    logic [31:0]     status;
    longint unsigned start;
    longint unsigned seen;
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    // Beats stop at once. The run is certainly still going when the last
    // read of BIST_CTRL that returned 1 began, so no beat may be taken from
    // just after the acknowledged start until then.
    stop_check_from = core_cycle + 2;
    stopped_beats.delete();
    stop_check = 1;
    $display("INFO BIST start written at cycle %0d, acknowledged at cycle %0d", start, core_cycle);
    busy_read_start = 0;
    bist_wait_ahb(start, status, seen);
    stop_check = 0;
    foreach (stopped_beats[i])
      if (stopped_beats[i] <= busy_read_start)
        bench_error($sformatf("beat taken at cycle %0d while the ingress was stopped for BIST (stopped from %0d to at least %0d)",
                              stopped_beats[i], stop_check_from, busy_read_start));
    if (model.oldest_pending_cycle() < stop_check_from)
      bench_error($sformatf("a line taken at cycle %0d, before the BIST start, was not written out before the run",
                            model.oldest_pending_cycle()));
    if (status[1:0] !== 2'b01) bench_error($sformatf("BIST in traffic reports %h", status));
    $display("INFO BIST in traffic (round %0d): %0d core cycles, status %h", round, seen, status);
  endtask

  task automatic test_bist();
    logic [31:0]     status;
    logic [31:0]     value;
    longint unsigned start;
    longint unsigned seen;
    logic [31:0]     cycles;
    logic [31:0]     no_start[2] = '{32'h0000_0000, 32'hFFFF_FFFE};

    hresetn_checks = 1;
    wait_clk(20);
    @(posedge hclk);

    // clean run from AHB on an idle block
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_expect(REG_BIST_CTRL, 32'h1, "BIST_CTRL during a run");
    ahb_read(REG_STATUS, value);
    if (value[9] !== 1'b1 || value[10] !== 1'b1) bench_error($sformatf("STATUS during BIST is %h", value));
    // a start from AHB during a run is ignored
    ahb_write(REG_BIST_CTRL, 32'h1);
    do begin
      ahb_read(REG_BIST_STATUS, status);
    end while (!status[0] && core_cycle - start < 40000);
    seen = core_cycle - start;
    $display("FIGURE bist_cycles %0d", seen);
    if (status !== 32'h0000_0001) bench_error($sformatf("clean BIST_STATUS %h, expected 00000001", status));
    ahb_read(REG_BIST_CYCLES, cycles);
    $display("INFO BIST_CYCLES %0d", cycles);
    if (cycles == 0 || longint'(cycles) > seen) bench_error($sformatf("BIST_CYCLES %0d outside 1 to %0d", cycles, seen));
    if (cycles !== BIST_RUN_CYCLES) bench_error($sformatf("BIST_CYCLES %0d, expected %0d", cycles, BIST_RUN_CYCLES));
    wait_clk(200);
    @(posedge hclk);
    ahb_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL after the run");
    ahb_read(REG_STATUS, value);
    if (value[10:9] !== 2'b00) bench_error($sformatf("STATUS after BIST is %h", value));

    // Writes with bit 0 clear start nothing, so the last result stays.
    foreach (no_start[i]) begin
      ahb_write(REG_BIST_CTRL, no_start[i]);
      ahb_expect(REG_BIST_CTRL, 32'h0, $sformatf("BIST_CTRL after writing %h", no_start[i]));
      ahb_read(REG_STATUS, value);
      if (value[10:9] !== 2'b00) bench_error($sformatf("STATUS is %h after writing %h to BIST_CTRL", value, no_start[i]));
      ahb_expect(REG_BIST_STATUS, 32'h0000_0001, $sformatf("BIST_STATUS after writing %h to BIST_CTRL", no_start[i]));
    end
    stimulus.default_profile();
    for (int i = 0; i < 20; i++) stimulus.random_write();
    wait_idle(3000, "after BIST_CTRL writes with bit 0 clear");
    @(posedge hclk);
    ahb_expect(REG_BIST_STATUS, 32'h0000_0001, "BIST_STATUS well after the writes with bit 0 clear");
    bist_check_cycles("well after the writes with bit 0 clear");

    // traffic after a run
    stimulus.default_profile();
    stimulus.max_beats = 2;
    stimulus.unaligned_pct = 30;
    for (int i = 0; i < 40; i++) stimulus.random_write();
    wait_idle(1000, "after BIST");

    // BIST_STATUS clears when a run starts
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_read(REG_BIST_STATUS, status);
    if (status[0] !== 1'b0) bench_error("BIST_STATUS.done still set after a new start");
    bist_wait_ahb(start, status, seen);
    if (status !== 32'h0000_0001) bench_error($sformatf("second BIST_STATUS %h", status));

    // start in mid-traffic with lines held, writes cut mid-way
    stimulus.default_profile();
    stimulus.pool.push_back(stimulus.random_line());
    stimulus.pool_pct = 20;
    stimulus.max_beats = 4;
    stimulus.unaligned_pct = 50;
    stimulus.partial_pct = 20;
    aw_stall_pct = 50;
    w_stall_pct = 50;
    b_delay_min = 5;
    b_delay_max = 25;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    wait_clk(200);
    bist_in_traffic(0);
    wait_clk(200);

    // a single line taken one or two cycles before the start: back-to-back
    // lines with a free output, and lone lines at swept offsets
    fabric_fast();
    b_delay_max = 10;
    stimulus.default_profile();
    wait_clk(100);
    bist_in_traffic(1);
    wait_clk(100);
    background_traffic = 0;
    wait_idle(2000, "BIST in traffic");
    for (int offset = 0; offset < 4; offset++) begin
      @(posedge hclk);
      fork
        ahb_write(REG_BIST_CTRL, 32'h1);
        begin
          wait_clk(offset * 3);
          stimulus.queue_line(stimulus.random_line(), offset[0], 16'hB000, 0);
        end
      join
      start = core_cycle;
      bist_wait_ahb(start, status, seen);
      if (status !== 32'h0000_0001) bench_error($sformatf("BIST_STATUS %h with a lone line at offset %0d", status, offset));
      wait_idle(500, "lone line before BIST");
    end

    // Lines held in the store by a CFG write. With the output held, four
    // lines fill the output queue and eight wait in the store. A BIST start
    // stops the ingress and a CFG write then stops grants. When the output is
    // released the four lines leave, and nothing is outstanding while the
    // eight still wait for the CFG write to be applied. BIST must wait until
    // they have left too.
    fabric_fast();
    aw_hold = 1;
    w_hold = 1;
    for (int i = 0; i < 12; i++) stimulus.queue_line(iwb_stimulus::line_in_set(6'(i), stimulus.random_line()), 1, 16'hB100, 0);
    wait_sent();
    wait_clk(40);
    $display("INFO BIST start with lines held by a CFG write");
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    fork
      cfg_write(32'h0000_0235);
      begin
        wait_clk(60);
        aw_hold = 0;
        w_hold = 0;
      end
    join
    bist_wait_ahb(start, status, seen);
    if (status !== 32'h0000_0001) bench_error($sformatf("BIST_STATUS %h after a run behind a CFG write", status));
    if (model.undelivered() != 0)
      bench_error($sformatf("%0d lines held behind a CFG write were not written out before the run", model.undelivered()));
    $display("INFO BIST behind a CFG write: %0d core cycles, status %h", seen, status);
    wait_idle(500, "BIST behind a CFG write");
    for (int i = 0; i < 40; i++) stimulus.random_write();
    wait_idle(2000, "bist");

    // a TAP request made during an AHB-started run, at three points of it
    tap_checks = 1;
    tap_reset_by_tms();
    foreach (TAP_BEHIND_AHB_DELAYS[i]) bist_tap_behind_ahb(TAP_BEHIND_AHB_DELAYS[i]);
    // a core reset at five points of a run, each followed by traffic and a run
    foreach (RESET_IN_RUN_CYCLES[i]) bist_core_reset(RESET_IN_RUN_CYCLES[i]);
  endtask

  // A TAP request made during a run that AHB started gets a run of its own
  // after it, and the ingress stays stopped from the request until that run
  // has ended. One-line writes are offered in every cycle from the request
  // on, so any cycle with pcie_wr_ready high takes a beat: the first beat
  // taken must come at least a whole run after the request. BIST_STATUS must
  // read done clear once BIST_CYCLES has started again for the TAP run.
  localparam int unsigned TAP_BEHIND_AHB_DELAYS[3] = '{0, 600, 1200};

  bit feeding_lines;
  bit cycles_watch_done;

  task automatic bist_tap_behind_ahb(input int unsigned delay);
    logic [3:0]      captured;
    logic [63:0]     bits_out;
    logic [31:0]     cycles;
    logic [31:0]     last_cycles;
    logic [31:0]     status;
    longint unsigned start;
    longint unsigned request_cycle;
    int unsigned     polls;
    bit              restarted;

    fabric_fast();
    stimulus.default_profile();
    wait_idle(2000, "before a TAP request behind an AHB run");
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_clk(delay);
    tap_scan_ir(IR_BIST_CTRL, captured);
    tap_scan_dr(1, 64'h1, bits_out);
    request_cycle = core_cycle;
    $display("INFO TAP BIST request %0d cycles after an AHB start", request_cycle - start);
    stop_check_from = request_cycle;
    stopped_beats.delete();
    stop_check = 1;
    feeding_lines = 1;
    restarted = 0;
    cycles_watch_done = 0;
    fork
      while (feeding_lines) begin
        wait_room(2);
        if (feeding_lines) stimulus.queue_line(stimulus.random_line(), 0, 16'hB200, 0);
      end
      begin
        last_cycles = 0;
        do begin
          @(posedge hclk);
          ahb_read(REG_BIST_CYCLES, cycles);
          if (cycles < last_cycles) begin
            restarted = 1;
            ahb_read(REG_BIST_STATUS, status);
            if (status[0] !== 1'b0)
              bench_error($sformatf("BIST_STATUS %h once the TAP run has started (BIST_CYCLES %0d)", status, cycles));
          end
          last_cycles = cycles;
        end while (!restarted && core_cycle - start < 8000);
        cycles_watch_done = 1;
      end
    join_none
    polls = 0;
    do begin
      tap_idle(4);
      tap_scan_dr(1, 64'h0, bits_out);
      polls++;
    end while (bits_out[0] && polls < 400);
    if (bits_out[0]) bench_error("TAP BIST request behind an AHB run never ended");
    feeding_lines = 0;
    stop_check = 0;
    wait (cycles_watch_done);
    if (!restarted) bench_error("BIST_CYCLES never started again for the TAP run");
    if (stopped_beats.size() == 0)
      bench_error("no beat taken after the TAP run behind an AHB run");
    else if (stopped_beats[0] < request_cycle + BIST_RUN_CYCLES)
      bench_error($sformatf("beat taken at cycle %0d, %0d cycles after a TAP BIST request made during an AHB run (its own run takes %0d)",
                            stopped_beats[0], stopped_beats[0] - request_cycle, BIST_RUN_CYCLES));
    else
      $display("INFO first beat after the TAP request at cycle %0d, %0d cycles after it", stopped_beats[0],
               stopped_beats[0] - request_cycle);
    tap_scan_ir(IR_BIST_STATUS, captured);
    tap_scan_dr(16, 64'h0, bits_out);
    if (bits_out[15:0] !== 16'h0001)
      bench_error($sformatf("TAP BIST_STATUS %h after a TAP run behind an AHB run, expected 0001", bits_out[15:0]));
    @(posedge hclk);
    bist_check_cycles("after a TAP run behind an AHB run");
    wait_idle(3000, "TAP run behind an AHB run");
  endtask

  // rst_n low for 25 cycles at a point of a BIST run. The run stops and its
  // status clears; lines written afterwards must leave intact, and a new run
  // must pass. The register-file models' BIST monitors must drop the stopped
  // run and follow the new one.
  localparam int unsigned RESET_IN_RUN_CYCLES[5] = '{100, 360, 900, 1500, 1790};

  task automatic bist_core_reset(input int unsigned point);
    logic [31:0]     status;
    longint unsigned start;
    longint unsigned seen;

    fabric_fast();
    stimulus.default_profile();
    wait_idle(2000, "before a core reset in a BIST run");
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    while (core_cycle - start < longint'(point)) @(posedge clk);
    $display("INFO core reset %0d cycles into a BIST run", core_cycle - start);
    core_reset_pulse(25, clk_period * 0.3, clk_period * 0.6);
    wait_clk(10);
    @(posedge hclk);
    ahb_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL after a core reset in a run");
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset in a run");
    ahb_expect(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES after a core reset in a run");
    stimulus.max_beats = 3;
    stimulus.unaligned_pct = 30;
    for (int i = 0; i < 30; i++) stimulus.random_write();
    wait_idle(3000, "traffic after a core reset in a BIST run");
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    bist_wait_ahb(start, status, seen);
    if (status !== 32'h0000_0001)
      bench_error($sformatf("BIST_STATUS %h of the run after a core reset %0d cycles into a run", status, point));
  endtask

  // TAP status around done. The ingress takes beats again one cycle after the
  // run ends, so the rise of pcie_wr_ready, less one core cycle, dates the
  // core edge that sets done and the last fail bit.
  localparam int unsigned SWEEP_RUNS = 24;
  localparam int unsigned DONE_EARLIEST_EDGE = 4;
  localparam int unsigned DONE_LATEST_EDGE = 5;

  realtime ready_rise_time;

  always @(posedge pcie_wr_ready) ready_rise_time = $realtime;

  task automatic bist_status_sweep(input logic [15:0] result);
    bit          unused;
    bit          bits[2];
    realtime     capture_times[$];
    logic [1:0]  capture_bits[$];
    realtime     start_time;
    realtime     done_time;
    int          edges;
    int unsigned done_reads;
    int unsigned seen[int];
    logic [3:0]  captured;
    logic [63:0] bits_out;

    tap_scan_ir(IR_BIST_STATUS, captured);
    for (int run = 0; run < SWEEP_RUNS; run++) begin
      // move the start along hclk, and the capture loop along tck
      @(posedge hclk);
      repeat (run) @(posedge hclk);
      ready_rise_time = 0;
      ahb_write(REG_BIST_CTRL, 32'h1);
      start_time = $realtime;
      capture_times.delete();
      capture_bits.delete();
      tap_idle(run % 6);

      // A capture every six tck cycles, shifting out done and fail only
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      done_reads = 0;
      do begin
        tap_step(0, 0, unused);
        tap_step(0, 0, bits[0]);
        tap_step(1, 0, bits[1]);
        capture_times.push_back(last_capture_time);
        capture_bits.push_back({bits[1], bits[0]});
        if (bits[0]) done_reads++;
        tap_step(1, 0, unused);
        if (done_reads < 3 && capture_times.size() < 60) begin
          tap_step(1, 0, unused);
          tap_step(0, 0, unused);
        end
      end while (done_reads < 3 && capture_times.size() < 60);
      tap_step(0, 0, unused);
      tap_scan_dr(16, 64'h0, bits_out);
      if (bits_out[15:0] !== result)
        bench_error($sformatf("TAP BIST_STATUS %h after sweep run %0d, expected %h", bits_out[15:0], run, result));

      if (ready_rise_time <= start_time) begin
        bench_error($sformatf("sweep run %0d: the ingress never resumed", run));
        continue;
      end
      done_time = ready_rise_time - clk_period;

      // Each capture must read the whole result or nothing. Within a few tck
      // cycles of the start it may still show the last run's result.
      foreach (capture_times[i]) begin
        if (capture_times[i] > done_time)
          edges = int'($floor((capture_times[i] - done_time - TCK_PERIOD / 1000.0) / TCK_PERIOD)) + 1;
        else
          edges = -int'($floor((done_time - capture_times[i]) / TCK_PERIOD));
        if (edges >= -2 && edges <= 8) seen[edges]++;
        if (capture_bits[i] == 2'b10)
          bench_error($sformatf("sweep run %0d: capture %0.3f ns from done reads fail without done", run,
                                capture_times[i] - done_time));
        else if (capture_bits[i] == 2'b01)
          bench_error($sformatf("sweep run %0d: capture %0.3f ns from done reads done without the failure", run,
                                capture_times[i] - done_time));
        else if (edges <= int'(DONE_EARLIEST_EDGE) - 1 && capture_bits[i] !== 2'b00 &&
            capture_times[i] > start_time + 8 * TCK_PERIOD)
          bench_error($sformatf("sweep run %0d: capture on tck edge %0d after done (%0.3f ns) reads %b, expected 00",
                                run, edges, capture_times[i] - done_time, capture_bits[i]));
        else if (edges >= int'(DONE_LATEST_EDGE) && capture_bits[i] !== 2'b11)
          bench_error($sformatf("sweep run %0d: capture on tck edge %0d after done (%0.3f ns) reads %b, expected 11",
                                run, edges, capture_times[i] - done_time, capture_bits[i]));
        if (edges >= -1 && edges <= 6)
          $display("INFO sweep run %0d: capture on tck edge %0d after done, %0.3f ns, reads %b", run, edges,
                   capture_times[i] - done_time, capture_bits[i]);
      end
    end
    for (int edge_index = 0; edge_index <= 6; edge_index++)
      if (!seen.exists(edge_index)) bench_error($sformatf("sweep: no capture on tck edge %0d after done", edge_index));
  endtask

  task automatic test_bist_fault();
    logic [31:0]     status;
    longint unsigned start;
    longint unsigned seen;
    logic [3:0]      captured;
    logic [63:0]     bits_out;

    hresetn_checks = 1;
    wait_clk(20);
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    do begin
      ahb_read(REG_BIST_STATUS, status);
    end while (!status[0] && core_cycle - start < 40000);
    $display("INFO BIST with data macro 5 bit 17 stuck at 1: status %h after %0d cycles", status, core_cycle - start);
    // done, fail, and fail-map bit 25 (data macro 5) alone
    if (status !== 32'h0200_0003) bench_error($sformatf("BIST_STATUS %h, expected 02000003", status));
    bist_check_cycles("of a run with a stuck bit");

    tap_checks = 1;
    tap_reset_by_tms();
    tap_scan_ir(IR_BIST_STATUS, captured);
    tap_scan_dr(16, 64'h0, bits_out);
    if (bits_out[15:0] !== 16'h0803) bench_error($sformatf("TAP BIST_STATUS %h, expected 0803", bits_out[15:0]));
    tap_idle(2);
    bist_status_sweep(16'h0803);
  endtask

  // TAP: IDCODE, BYPASS, BIST; start-up with tck stopped and trst_n low
  task automatic test_tap();
    logic [3:0]  captured;
    logic [63:0] bits_out;
    logic [63:0] pattern;
    logic [31:0] status;
    int unsigned polls;

    // traffic flows with tck stopped and trst_n held low, and no BIST starts
    hresetn_checks = 1;
    wait_clk(20);
    stimulus.default_profile();
    stimulus.max_beats = 2;
    for (int i = 0; i < 60; i++) stimulus.random_write();
    wait_idle(2000, "start-up with the TAP held");
    @(posedge hclk);
    ahb_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS with the TAP held");
    ahb_expect(REG_BIST_CTRL, 32'd0, "BIST_CTRL with the TAP held");

    tck_running = 1;
    wait_clk(60);
    @(negedge tck);
    trst_n = 1'b1;
    tap_checks = 1;

    // IDCODE after trst_n, then after Test-Logic-Reset by TMS
    tap_idle(1);
    tap_check_idcode("after trst_n");
    tap_scan_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_check_idcode("after Test-Logic-Reset");
    tap_scan_ir(IR_IDCODE, captured);
    tap_check_idcode("selected by its code");

    // BYPASS and an unlisted code: one bit, capture 0
    for (int round = 0; round < 2; round++) begin
      tap_scan_ir(round == 0 ? IR_BYPASS : 4'b0101, captured);
      pattern = stimulus.next();
      tap_scan_dr(33, pattern, bits_out);
      if (bits_out[0] !== 1'b0 || bits_out[32:1] !== pattern[31:0])
        bench_error($sformatf("BYPASS (IR %b) shifted %h from %h", round == 0 ? IR_BYPASS : 4'b0101,
                              bits_out[32:0], pattern[32:0]));
    end

    // BIST from the TAP, with traffic running
    stimulus.default_profile();
    stimulus.max_beats = 3;
    stimulus.unaligned_pct = 40;
    aw_stall_pct = 30;
    b_delay_max = 20;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    tap_scan_ir(IR_BIST_CTRL, captured);
    tap_scan_dr(1, 64'h1, bits_out);
    if (bits_out[0] !== 1'b0) bench_error("BIST_CTRL request flag set before the request");
    polls = 0;
    do begin
      tap_idle(4);
      tap_scan_dr(1, 64'h0, bits_out);
      if (polls == 0 && bits_out[0] !== 1'b1) bench_error("BIST_CTRL request flag not set after Update-DR");
      polls++;
    end while (bits_out[0] && polls < 400);
    if (bits_out[0]) bench_error("TAP BIST request never ended");
    tap_scan_ir(IR_BIST_STATUS, captured);
    tap_scan_dr(16, 64'h0, bits_out);
    if (bits_out[15:0] !== 16'h0001) bench_error($sformatf("TAP BIST_STATUS %h, expected 0001", bits_out[15:0]));
    background_traffic = 0;
    @(posedge hclk);
    ahb_expect(REG_BIST_STATUS, 32'h0000_0001, "BIST_STATUS after a TAP run");
    ahb_read(REG_BIST_CYCLES, status);
    $display("INFO TAP BIST: %0d polls, BIST_CYCLES %0d", polls, status);
    if (status !== BIST_RUN_CYCLES) bench_error($sformatf("BIST_CYCLES %0d after a TAP run, expected %0d", status, BIST_RUN_CYCLES));
    tap_idle(3);
    fabric_fast();
    wait_idle(3000, "tap");
  endtask

  // CFG.STRICT (release 1.2). Every case runs in the one test=strict run,
  // which also carries the STRICT workload, because the bench is held to
  // twelve runs.

  task automatic strict_profile();
    stimulus.default_profile();
    for (int i = 0; i < 4; i++) stimulus.pool.push_back(stimulus.random_line());
    stimulus.pool.push_back(iwb_stimulus::line_in_set(iwb_stimulus::set_of(stimulus.pool[0]), stimulus.random_line()));
    stimulus.pool_pct = 40;
    stimulus.strict_pct = 30;
    stimulus.max_beats = 4;
    stimulus.unaligned_pct = 50;
    stimulus.partial_pct = 30;
    stimulus.hole_pct = 10;
    stimulus.empty_line_pct = 5;
    stimulus.gap_max = 4;
    stimulus.gap_pct = 30;
  endtask

  // full-rate lines with every line strict
  task automatic strict_workload();
    real ingress;
    real egress;
    fabric_fast();
    wait_idle(2000, "before the STRICT workload");
    @(posedge hclk);
    cfg_write(CFG_RESET | CFG_STRICT);
    stimulus.track_data = 0;
    b_delay_min = 24;
    b_delay_max = 24;
    wait_clk(20);
    full_rate_lines(6000, ingress, egress);
    $display("FIGURE strict_ingress_gbps %0.2f", ingress);
    $display("FIGURE strict_egress_gbps %0.2f", egress);
    wait_idle(2000, "STRICT workload");
    stimulus.track_data = 1;
  endtask

  // Random relaxed and strict writes under AXI stalls with STRICT set. The
  // model then takes every line as strict, so each AXI write must come after
  // every line accepted before it.
  task automatic strict_random_traffic(input int unsigned count);
    longint unsigned lines_before;
    longint unsigned strict_before;
    fabric_fast();
    wait_idle(2000, "before STRICT traffic");
    @(posedge hclk);
    cfg_write(32'h0000_0A53 | CFG_STRICT);
    ahb_expect(REG_CFG, 32'h0000_0A53 | CFG_STRICT, "CFG with STRICT set");
    lines_before = model.lines_accepted;
    strict_before = model.strict_lines;
    strict_profile();
    stimulus.beat_gap_pct = 5;
    b_delay_min = 0;
    b_delay_max = 20;
    mood_kind = 0;
    moods_on = 1;
    fork
      mood_loop();
    join_none
    for (int i = 0; i < int'(count); i++) begin
      wait_room(8);
      stimulus.random_write();
    end
    wait_sent();
    moods_on = 0;
    stimulus.beat_gap_pct = 0;
    wait_clk(300);
    fabric_fast();
    wait_idle(3000, "STRICT traffic");
    if (model.strict_lines - strict_before != model.lines_accepted - lines_before)
      bench_error("lines taken as relaxed with STRICT set");
    $display("INFO STRICT under stalls: %0d lines, every one strict", model.lines_accepted - lines_before);
  endtask

  // STRICT set and cleared while traffic runs and AXI stalls
  task automatic strict_toggles(input int unsigned rounds);
    logic [31:0] value;
    strict_profile();
    b_delay_min = 0;
    b_delay_max = 20;
    mood_kind = 2;
    moods_on = 1;
    background_traffic = 1;
    fork
      mood_loop();
      traffic_loop();
    join_none
    for (int round = 0; round < int'(rounds); round++) begin
      wait_clk(60 + stimulus.below(200));
      @(posedge hclk);
      value = cfg_expected() ^ CFG_STRICT;
      if (round % 3 == 2) value = {20'd0, value[11], 3'(round), 4'(round + 1), 4'(round + 7)};
      cfg_write(value);
      ahb_expect(REG_CFG, value, "CFG after a STRICT change in traffic");
    end
    background_traffic = 0;
    moods_on = 0;
    wait_sent();
    wait_clk(300);
    fabric_fast();
    wait_idle(3000, "STRICT changes in traffic");
  endtask

  // A residue line held in the ingress across a CFG write that changes
  // STRICT. With the AXI side held, four lines fill the output queue and four
  // more fill one set, so a fifth line of that set replays and the line queue
  // fills behind it. A one-beat write across two lines then takes the last
  // credit with its first line, and its spill waits in the ingress. The CFG
  // write keeps grants stopped, so the set stays full until the write is
  // acknowledged. The first line has left and keeps its attribute, the spill
  // may take either, and lines taken after the acknowledge take the new one.
  task automatic strict_residue_case(input bit strict_before);
    logic [5:0]      index;
    logic [41:0]     line;
    longint unsigned residue_seq;
    logic [31:0]     value;
    string           change;
    string           taken;

    fabric_fast();
    wait_idle(3000, "before the residue case");
    @(posedge hclk);
    cfg_write({20'd0, strict_before, cfg_in_force});
    aw_hold = 1;
    w_hold = 1;
    index = 6'(stimulus.below(64));
    for (int i = 0; i < 4; i++)
      stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(1 + i), stimulus.random_line()), 1, 16'hA000, 0);

    // a full set, and the line queue stalled behind it
    for (int i = 0; i < 5; i++)
      stimulus.queue_line(iwb_stimulus::line_in_set(index, stimulus.random_line()), stimulus.below(2) != 0, 16'hA001, 0);
    for (int i = 0; i < 3; i++)
      stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(8 + i), stimulus.random_line()), 1, 16'hA002, 0);

    // the spill line, in another set and the same 4 KB page
    do line = stimulus.random_line();
    while (line[5:0] == 6'd63 || iwb_stimulus::set_of(line) == index || iwb_stimulus::set_of(line + 42'd1) == index);
    stimulus.queue_write({line, 6'd32}, 16, 4'hF, 4'hF, 1, 16'hA003, 0);
    wait_sent();
    wait_clk(40);
    residue_seq = model.next_seq - 1;
    if (model.beat_residue_seq != residue_seq || pcie_wr_ready !== 1'b0)
      bench_error("residue case: the spill of the last write is not waiting");

    // release the output queue while the CFG write holds the grants
    value = cfg_expected() ^ CFG_STRICT;
    fork
      cfg_write(value);
      begin
        wait_clk(60);
        aw_hold = 0;
        w_hold = 0;
      end
    join

    // lines accepted after the acknowledge
    for (int i = 0; i < 6; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'hA004, 0);
    wait_idle(3000, "residue case");
    if (!model.outcome.exists(residue_seq)) begin
      bench_error("residue case: the spill line did not open an AXI write of its own");
    end else begin
      change = strict_before ? "cleared" : "set";
      if (model.outcome[residue_seq]) taken = "relaxed";
      else taken = "strict";
      if (model.outcome[residue_seq] == strict_before) taken = {taken, ", the new setting"};
      else taken = {taken, ", the old setting"};
      $display("INFO residue line held across a CFG write that %s STRICT left %s", change, taken);
    end
  endtask

  // BIST start with STRICT set, traffic before and after the run
  task automatic strict_bist();
    fabric_fast();
    wait_idle(2000, "before BIST with STRICT set");
    @(posedge hclk);
    cfg_write(CFG_RESET | CFG_STRICT);
    strict_profile();
    aw_stall_pct = 50;
    w_stall_pct = 50;
    b_delay_min = 5;
    b_delay_max = 25;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    wait_clk(200);
    bist_in_traffic(2);
    wait_clk(200);
    background_traffic = 0;
    fabric_fast();
    wait_idle(2000, "BIST with STRICT set");
    @(posedge hclk);
    ahb_expect(REG_CFG, CFG_RESET | CFG_STRICT, "CFG after a BIST run");
  endtask

  // ahb_hresetn alone while a CFG write of STRICT waits for issued lines.
  // With AW held throughout (lead 0) the write cannot be applied before the
  // reset. Otherwise AW is released that many hclk cycles ahead of the
  // reset, so the write may be applied, or even completed. The first read
  // after the release says which, and later lines follow it.
  task automatic strict_hresetn(input int unsigned lead);
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] written;
    bit          done;
    bit          read_done;
    string       outcome;

    hresetn_checks = 1;
    strict_profile();
    fabric_fast();
    b_delay_min = 2;
    b_delay_max = 10;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    wait_clk(100);
    aw_hold = 1;
    wait_clk(20);
    @(posedge hclk);
    value = cfg_expected() ^ CFG_STRICT;
    strict_change_begin(value);
    fork
      ahb_transfer(1, REG_CFG, value, 2'b10, written, done);
      begin
        wait_hclk(14 - lead);
        if (lead != 0) aw_hold = 0;
        wait_hclk(lead);
        hresetn_drive = 1'b0;
      end
    join
    aw_hold = 0;
    if (done && lead == 0) bench_error("CFG write completed with an issued line held at AW");
    wait_hclk(6);
    hresetn_drive = 1'b1;
    ahb_transfer(0, REG_CFG, '0, 2'b10, read_value, read_done);
    if (!read_done || read_value !== value && (done || read_value !== (value ^ CFG_STRICT)))
      bench_error($sformatf("first CFG read after ahb_hresetn gave %h (done %0d), expected %h%s", read_value, read_done,
                            value, done ? "" : $sformatf(" or %h", value ^ CFG_STRICT)));
    strict_change_end(read_value);
    if (done) outcome = "completed";
    else if (read_value[11] == value[11]) outcome = "applied";
    else outcome = "dropped";
    if (lead == 0)
      $display("INFO ahb_hresetn with AW held, with a CFG write of STRICT %0d pending: the write was %s", value[11], outcome);
    else
      $display("INFO ahb_hresetn %0d hclk cycles after AW release, with a CFG write of STRICT %0d pending: the write was %s",
               lead, value[11], outcome);
    wait_clk(200);
    background_traffic = 0;
    wait_idle(3000, "ahb_hresetn with a STRICT write pending");
  endtask

  // rst_n alone with STRICT set, in a cycle where a beat can be taken and
  // AXI valids wait. A relaxed write waits at the port as rst_n rises, so it
  // is taken in the first cycle that ready allows, and must leave relaxed.
  task automatic strict_core_reset();
    int unsigned waited;
    bit          read_done;

    fabric_fast();
    wait_idle(2000, "before rst_n with STRICT set");
    @(posedge hclk);
    cfg_write(32'h0000_08A5);
    strict_profile();
    b_delay_min = 2;
    b_delay_max = 20;
    aw_stall_pct = 30;
    w_stall_pct = 30;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    wait_clk(150);
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.3);
      waited++;
    end while (!(pcie_wr_ready && pcie_valid_drive && (axi_awvalid || axi_wvalid)) && waited < 2000);
    if (waited >= 2000) bench_error("stimulus: no cycle with a beat and an AXI valid waiting");
    reset_timing = 1;
    rst_n = 1'b0;
    background_traffic = 0;
    read_done = 0;
    fork
      begin
        @(posedge hclk);
        ahb_expect(REG_CFG, CFG_RESET, "CFG read across rst_n with STRICT set");
        read_done = 1;
      end
    join_none
    wait_clk(25);
    aw_stall_pct = 0;
    w_stall_pct = 0;
    stimulus.queue.delete();
    pcie_presented = 0;
    pcie_gap_loaded = 0;
    pcie_valid_drive = 0;
    stimulus.queue_write({stimulus.random_line(), 6'd0}, 16, 4'hF, 4'hF, 1, 16'hA100, 0);
    @(posedge clk);
    @(posedge clk);
    if (!pcie_presented) bench_error("stimulus: no beat waiting at rst_n release");
    #(clk_period * 0.6);
    rst_n = 1'b1;
    reset_timing = 0;
    while (!read_done) @(posedge hclk);
    for (int i = 0; i < 20; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'hA101, 0);
    wait_idle(2000, "after rst_n with STRICT set");
    @(posedge hclk);
    ahb_expect(REG_CFG, CFG_RESET, "CFG after rst_n with STRICT set");
  endtask

  task automatic test_strict();
    wait_clk(20);
    @(posedge hclk);
    ahb_expect(REG_CFG, CFG_RESET, "CFG");
    cfg_write(32'h0000_0FFF);
    ahb_expect(REG_CFG, 32'h0000_0FFF, "CFG with every field set");
    cfg_write(CFG_RESET);
    ahb_expect(REG_CFG, CFG_RESET, "CFG after STRICT cleared");

    strict_workload();
    strict_random_traffic(500);
    strict_toggles(12);
    strict_residue_case(1);
    strict_residue_case(0);
    strict_bist();
    for (int lead = 0; lead <= 12; lead++) strict_hresetn(lead);
    strict_core_reset();
    fabric_fast();
    wait_idle(3000, "strict");
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // Rounds repeat the test with the next seeds in one run. The ordering
    // seeds share a run this way, which leaves room for test=strict within
    // the twelve runs that sign-off allows.
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;

    model = new();
    bench_errors = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    finishing = 0;
    start_generators(seed);
    case (test_name)
      "workload":   watchdog_cycles = 20000;
      "latency":    watchdog_cycles = 5000;
      "ordering":   watchdog_cycles = 60000 * longint'(rounds);
      "axi_stalls": watchdog_cycles = 30000;
      "resets":     watchdog_cycles = 30000;
      "registers":  watchdog_cycles = 40000;
      "tap":        watchdog_cycles = 40000;
      "bist":       watchdog_cycles = 100000;
      "bist_fault": watchdog_cycles = 90000;
      "store_full": watchdog_cycles = 30000;
      "same_set":   watchdog_cycles = 80000;
      "strict":     watchdog_cycles = 80000;
      default:      watchdog_cycles = 1000;
    endcase

    // quiet inputs
    pcie_valid_drive = 0;
    pcie_sop_drive = 0;
    pcie_eop_drive = 0;
    pcie_addr_drive = '0;
    pcie_data_drive = '0;
    pcie_be_drive = '0;
    pcie_rid_drive = '0;
    pcie_ro_drive = 0;
    pcie_presented = 0;
    pcie_gap_left = 0;
    pcie_gap_loaded = 0;
    beats_taken = 0;
    writes_taken = 0;
    beats_in_reset = 0;
    last_eop_cycle = 0;
    measure_latency = 0;
    latency_start = 0;
    latency_result = 0;
    latency_seen = 0;
    stop_check = 0;
    stop_check_from = 0;
    awready_drive = 0;
    wready_drive = 0;
    bvalid_drive = 0;
    bid_drive = '0;
    bresp_drive = '0;
    aw_hold = 0;
    w_hold = 0;
    aw_stall_pct = 0;
    w_stall_pct = 0;
    b_delay_min = 0;
    b_delay_max = 0;
    b_error_pct = 0;
    stray_request = 0;
    w_unpaired = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    b_handshakes = 0;
    error_responses = 0;
    first_error = '0;
    error_seen = 0;
    stray_sent = 0;
    cfg_in_force = CFG_RESET[10:0];
    cfg_next = CFG_RESET[10:0];
    strict_in_force = 0;
    cfg_pending = 0;
    cfg_switch_cycle = 0;
    cfg_data_edge_due = 0;
    cfg_old_until = 0;
    fabric_metered = 0;
    aw_tokens = 0;
    w_tokens = 0;
    record_aw = 0;
    window_start = 0;
    window_end = 0;
    window_lines_in = 0;
    window_lines_out = 0;
    window_start_time = 0;
    window_end_time = 0;
    reset_edges = 0;
    release_edges = 0;
    reset_timing = 0;
    valid_before_fall = 0;
    ready_before_fall = 0;
    ready_low_edge = 0;
    valid_low_edge = 0;
    core_running = 0;
    pulse_armed = 0;
    pulse_active = 0;
    pulse_edge_count = 0;
    hresetn_checks = 0;
    hreset_edges = 0;
    ahb_hsel_drive = 0;
    ahb_haddr_drive = '0;
    ahb_htrans_drive = 2'b00;
    ahb_hwrite_drive = 0;
    ahb_hsize_drive = 3'b010;
    ahb_hwdata_drive = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_checks = 0;
    tap_state = TEST_LOGIC_RESET;
    last_tck_rise = 0;
    last_capture_time = 0;
    ready_rise_time = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    background_traffic = 0;
    moods_on = 0;
    mood_kind = 0;
    stimulus.default_profile();

    // every reset asserted; tck stopped in the TAP test's start-up
    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b0;
    hresetn_drive = 1'b0;
    trst_n = 1'b0;
    tck_running = (test_name != "tap");

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.37);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
      begin
        #(1.9);
        forever begin
          #(TCK_PERIOD / 2.0);
          tck = tck_running ? ~tck : 1'b0;
        end
      end
    join_none

    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);
    repeat (12) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn_drive = 1'b1;
    if (test_name != "tap") begin
      #(TCK_PERIOD * 1.3);
      trst_n = 1'b1;
    end

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "ordering": begin
        test_ordering();
        for (int round = 1; round < int'(rounds); round++) begin
          $display("INFO test %s seed %0d", test_name, seed + round);
          start_generators(seed + round);
          test_ordering();
        end
      end
      "axi_stalls": test_axi_stalls();
      "resets":     test_resets();
      "registers":  test_registers();
      "tap":        test_tap();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "store_full": test_store_full();
      "same_set":   test_same_set();
      "strict":     test_strict();
      default:      bench_error($sformatf("unknown test %s", test_name));
    endcase

    bench_errors += stimulus.errors;
    if (test_name != "bist_fault") model.final_check();
    model.summary();
    $display("INFO AXI: %0d AW, %0d W, %0d B handshakes, %0d error responses", aw_handshakes, w_handshakes,
             b_handshakes, error_responses);
    $display("FIGURE cycles %0d", core_cycle);
    finishing = 1;
    if (bench_errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench errors, %0d model errors", bench_errors, model.errors);
    end
    $finish;
  end

endmodule
