`timescale 1ns/1ps
// Punakha-IWB testbench for core resets with lines held, each reset alone, and BIST runs back to back
/* verilator lint_off ZERODLY */
module punakha_iwb_restart_tb;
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
  localparam logic [11:0] REG_CNT_ISSUED  = 12'h02C;

  localparam logic [31:0] ID_VALUE     = 32'h0B0E0100;
  localparam logic [31:0] CFG_RESET    = 32'h00000030;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B0E0001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam int unsigned AHB_TIMEOUT = 6000;
  localparam int unsigned BIST_RUN_CYCLES = 1808;
  localparam int unsigned BIST_WAIT_LIMIT = 40000;

  // A beat waiting at the port as rst_n rises must be taken within this
  // many edges, which allows for the three synchronizer stages and the
  // ready flop.
  localparam int unsigned FIRST_BEAT_EDGES = 12;

  // macro paths in the fail map order of BIST_STATUS[29:16]
  localparam int unsigned MACROS = 14;
  string macro_paths[MACROS] = '{"dut.u_lookup.u_way0.u_macro", "dut.u_lookup.u_way1.u_macro",
                                 "dut.u_lookup.u_way2.u_macro", "dut.u_lookup.u_way3.u_macro",
                                 "dut.u_store.u_data0.u_macro", "dut.u_store.u_data1.u_macro",
                                 "dut.u_store.u_data2.u_macro", "dut.u_store.u_data3.u_macro",
                                 "dut.u_store.u_data4.u_macro", "dut.u_store.u_data5.u_macro",
                                 "dut.u_store.u_data6.u_macro", "dut.u_store.u_data7.u_macro",
                                 "dut.u_store.u_mask.u_macro", "dut.u_store.u_addr.u_macro"};

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) return 0;
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // clocks and resets
  real         clk_period;
  logic        clk;
  logic        hclk;
  logic        tck;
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

  // inputs change a little after the edge that launches them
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
  assign #(INPUT_DELAY) axi_bresp = bresp_drive;
  assign #(INPUT_DELAY) ahb_hresetn = hresetn_drive;
  assign #(INPUT_DELAY) ahb_hsel = ahb_hsel_drive;
  assign #(INPUT_DELAY) ahb_haddr = ahb_haddr_drive;
  assign #(INPUT_DELAY) ahb_htrans = ahb_htrans_drive;
  assign #(INPUT_DELAY) ahb_hwrite = ahb_hwrite_drive;
  assign #(INPUT_DELAY) ahb_hwdata = ahb_hwdata_drive;
  assign axi_bid = 4'd0;
  assign ahb_hsize = 3'b010;

  // the fabric's port shares rst_n
  assign axi_awready = awready_delayed & rst_n;
  assign axi_wready = wready_delayed & rst_n;
  assign axi_bvalid = bvalid_delayed & rst_n;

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
  iwb_stimulus     stimulus;
  string           test_name;
  int unsigned     seed;
  int unsigned     bench_errors;
  longint unsigned watchdog_cycles;
  longint unsigned core_cycle;
  bit              finishing;
  bit              hresetn_checks;
  bit              background_traffic;

  // expected BIST result: the stuck bit of the register-file models, or
  // none, and for test=bist_twice whether the second run alone has it
  string           stuck_inst;
  bit              stuck_given;
  bit              late_stuck;
  logic [13:0]     stuck_map;

  // raised around the second run of test=bist_twice for a top that
  // plants the stuck bit itself (+late_stuck)
  bit              late_stuck_window;

  longint unsigned fabric_state;

  function automatic int unsigned fabric_below(int unsigned limit);
    fabric_state ^= fabric_state << 13;
    fabric_state ^= fabric_state >> 7;
    fabric_state ^= fabric_state << 17;
    if (limit == 0) return 0;
    return int'(fabric_state % longint'(limit));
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
  longint unsigned writes_since_reset;
  longint unsigned beat_taken_cycle;

  function automatic void pcie_edge();
    if (pcie_presented && pcie_wr_ready) begin
      model.pcie_beat(pcie_current.sop, pcie_current.eop, pcie_current.addr, pcie_current.data,
                      pcie_current.be, pcie_current.rid, pcie_current.ro);
      // a beat taken while rst_n is low is lost with the core's count
      if (pcie_current.eop && rst_n) writes_since_reset++;
      beat_taken_cycle = core_cycle;
      pcie_presented = 0;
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

  function automatic void pcie_clear();
    stimulus.queue.delete();
    pcie_presented = 0;
    pcie_gap_loaded = 0;
    pcie_valid_drive = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI fabric

  bit              aw_hold;
  bit              w_hold;
  bit              b_hold;
  int unsigned     aw_stall_pct;
  int unsigned     w_stall_pct;
  int unsigned     b_delay_min;
  int unsigned     b_delay_max;
  int unsigned     aw_waiting;
  int unsigned     w_unpaired;
  longint unsigned response_due[$];
  longint unsigned aw_since_reset;

  function automatic int unsigned outstanding();
    return aw_waiting + w_unpaired + response_due.size();
  endfunction

  function automatic void fabric_reset();
    aw_waiting = 0;
    w_unpaired = 0;
    response_due.delete();
    awready_drive = 1'b0;
    wready_drive = 1'b0;
    bvalid_drive = 1'b0;
  endfunction

  function automatic void fabric_edge();
    axi_sample_t sample;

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

    if (bvalid_drive && axi_bready) begin
      void'(response_due.pop_front());
      bvalid_drive = 1'b0;
    end
    if (axi_awvalid && axi_awready) begin
      aw_waiting++;
      aw_since_reset++;
    end
    if (axi_wvalid && axi_wready) w_unpaired++;
    while (aw_waiting != 0 && w_unpaired != 0) begin
      aw_waiting--;
      w_unpaired--;
      response_due.push_back(core_cycle + longint'(b_delay_min + fabric_below(b_delay_max - b_delay_min + 1)));
    end
    if (!bvalid_drive && !b_hold && response_due.size() != 0 && response_due[0] <= core_cycle) begin
      bvalid_drive = 1'b1;
      bresp_drive = fabric_below(8) == 0 ? 2'b01 : 2'b00;
    end

    awready_drive = !aw_hold && fabric_below(100) >= aw_stall_pct;
    wready_drive = !w_hold && fabric_below(100) >= w_stall_pct;
  endfunction

  task automatic fabric_fast();
    aw_hold = 0;
    w_hold = 0;
    b_hold = 0;
    aw_stall_pct = 0;
    w_stall_pct = 0;
    b_delay_min = 0;
    b_delay_max = 3;
  endtask

  // ---------------------------------------------------------------------------
  // Core clock edge

  // edges seen with rst_n low since it fell, and since it rose
  int unsigned low_edges;
  int unsigned high_edges;
  bit          reset_checks;

  function automatic void reset_edge();
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (reset_checks && low_edges >= 3 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
        bench_error($sformatf("AXI valid high at edge %0d after rst_n fell", low_edges));
      if (reset_checks && low_edges >= 8 && pcie_wr_ready !== 1'b0)
        bench_error($sformatf("pcie_wr_ready high at edge %0d after rst_n fell", low_edges));
    end else begin
      if (high_edges < 1000) high_edges++;
      // the core is still in reset for the first edges after the release
      if (reset_checks && low_edges >= 3 && high_edges <= 3 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
        bench_error($sformatf("AXI valid high at edge %0d after rst_n rose", high_edges));
      if (high_edges >= 8 && axi_bready !== 1'b1) bench_error("axi_bready low outside core reset");
      if (high_edges >= 4) low_edges = 0;
    end
  endfunction

  always @(negedge rst_n) begin
    if (model != null && $realtime > 0) model.core_reset_asserted();
    writes_since_reset = 0;
    aw_since_reset = 0;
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
    if (rst_n) fabric_edge();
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

  int unsigned hreset_edges;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2 && ahb_hreadyout !== 1'b1 && hresetn_checks) bench_error("ahb_hreadyout low during ahb_hresetn");
    end else begin
      hreset_edges = 0;
      if (hresetn_checks && ahb_hresp !== 1'b0) bench_error("ahb_hresp not OKAY");
    end
  end

  // Call right after a rising edge of hclk. Returns right after the edge that
  // ends the data phase, or at once if ahb_hresetn cuts the transfer off.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
    int unsigned waited;
    done = 0;
    rdata = '0;
    ahb_hsel_drive = 1'b1;
    ahb_haddr_drive = addr;
    ahb_htrans_drive = 2'b10;
    ahb_hwrite_drive = write;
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
    ahb_transfer(0, addr, '0, data, done);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    ahb_transfer(1, addr, data, unused, done);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) bench_error($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // TAP master

  bit tck_running;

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

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_scan_ir(input logic [3:0] instruction);
    bit         unused;
    logic [3:0] captured;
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

  task automatic traffic_loop();
    while (background_traffic) begin
      while (background_traffic && stimulus.queue.size() > 6) @(posedge clk);
      if (background_traffic) stimulus.random_write();
    end
  endtask

  task automatic traffic_start();
    stimulus.default_profile();
    stimulus.max_beats = 3;
    stimulus.unaligned_pct = 40;
    stimulus.partial_pct = 20;
    stimulus.strict_pct = 30;
    stimulus.gap_max = 3;
    stimulus.gap_pct = 30;
    aw_stall_pct = 20;
    w_stall_pct = 20;
    b_delay_min = 2;
    b_delay_max = 20;
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
  endtask

  // Assert rst_n between edges and hold it for low_cycles edges. The source
  // stops at the fall, and with present_write one new write waits at the
  // port as rst_n rises, between edges too.
  task automatic core_reset(input int unsigned low_cycles, input bit present_write, output longint unsigned release_cycle);
    @(posedge clk);
    #(clk_period * 0.3);
    reset_checks = 1;
    rst_n = 1'b0;
    background_traffic = 0;
    pcie_clear();
    wait_clk(low_cycles);
    fabric_fast();
    if (present_write) stimulus.queue_line(stimulus.random_line(), stimulus.below(2) != 0, 16'hE000, 0);
    @(posedge clk);
    #(clk_period * 0.6);
    if (present_write && !pcie_presented) bench_error("stimulus: no beat waiting at rst_n release");
    rst_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  // the beat that waited at the release is taken within FIRST_BEAT_EDGES
  task automatic first_beat_check(input longint unsigned release_cycle, input string when);
    while (pcie_presented && core_cycle - release_cycle < FIRST_BEAT_EDGES) @(posedge clk);
    if (pcie_presented)
      bench_error($sformatf("%s: the beat waiting at the rst_n release was not taken within %0d edges", when,
                            FIRST_BEAT_EDGES));
    else
      $display("INFO %s: beat waiting at the release taken at edge %0d after it", when, beat_taken_cycle - release_cycle);
  endtask

  // STATUS and the issue and write counts once the traffic after a reset drained
  task automatic drained_check(input string when);
    @(posedge hclk);
    ahb_expect(REG_STATUS, 32'd0, $sformatf("STATUS %s", when));
    ahb_expect(REG_CNT_ISSUED, 32'(aw_since_reset), $sformatf("CNT_ISSUED %s", when));
    ahb_expect(REG_CNT_WRITES, 32'(writes_since_reset), $sformatf("CNT_WRITES %s", when));
  endtask

  // ---------------------------------------------------------------------------
  // BIST runs

  // {fail map, fail, done} as BIST_STATUS shows it
  function automatic logic [31:0] bist_expected(input bit stuck);
    if (!stuck || stuck_map == '0) return 32'h0000_0001;
    return {2'b00, stuck_map, 14'd0, 2'b11};
  endfunction

  // A run from AHB. Right after the start BIST_STATUS must read 0, since it
  // is cleared when a run starts and no compare can have failed yet. No
  // poll that began before 1,808 cycles from the start may read done.
  task automatic bist_run_ahb(input bit stuck, input string when, output longint unsigned seen);
    logic [31:0]     value;
    logic [31:0]     expected;
    longint unsigned start;
    longint unsigned read_start;

    expected = bist_expected(stuck);
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_read(REG_BIST_STATUS, value);
    if (value !== 32'd0) bench_error($sformatf("BIST_STATUS %h right after the start of a run %s, expected 0", value, when));
    do begin
      read_start = core_cycle;
      ahb_read(REG_BIST_STATUS, value);
      if (value[0] && read_start < start + BIST_RUN_CYCLES)
        bench_error($sformatf("BIST done %s in a read that began %0d cycles after the start", when, read_start - start));
    end while (!value[0] && core_cycle - start < BIST_WAIT_LIMIT);
    seen = core_cycle - start;
    if (!value[0]) bench_error($sformatf("BIST run %s never finished", when));
    if (value !== expected) bench_error($sformatf("BIST_STATUS %h %s, expected %h", value, when, expected));
    ahb_expect(REG_BIST_CYCLES, BIST_RUN_CYCLES, $sformatf("BIST_CYCLES %s", when));
    ahb_expect(REG_BIST_CTRL, 32'd0, $sformatf("BIST_CTRL %s", when));
    $display("INFO BIST %s: status %h after %0d core cycles", when, value, seen);
  endtask

  // A run from the TAP, polled by its request flag, with the status read from both sides
  task automatic bist_run_tap(input bit stuck, input string when);
    logic [31:0] value;
    logic [31:0] expected;
    logic [63:0] bits_out;
    int unsigned polls;

    expected = bist_expected(stuck);
    tap_scan_ir(IR_BIST_CTRL);
    tap_scan_dr(1, 64'h1, bits_out);
    if (bits_out[0] !== 1'b0) bench_error($sformatf("TAP BIST request flag set before the request %s", when));

    // BIST_STATUS reads 0 once the run has begun, before any compare
    polls = 0;
    do begin
      @(posedge hclk);
      ahb_read(REG_STATUS, value);
      polls++;
    end while (!value[9] && polls < 20);
    if (!value[9]) bench_error($sformatf("STATUS never showed the TAP's run %s", when));
    ahb_read(REG_BIST_STATUS, value);
    if (value !== 32'd0) bench_error($sformatf("BIST_STATUS %h early in the TAP's run %s, expected 0", value, when));

    polls = 0;
    do begin
      tap_idle(4);
      tap_scan_dr(1, 64'h0, bits_out);
      polls++;
    end while (bits_out[0] && polls < 400);
    if (bits_out[0]) bench_error($sformatf("TAP BIST request never ended %s", when));
    tap_scan_ir(IR_BIST_STATUS);
    tap_scan_dr(16, 64'h0, bits_out);
    if (bits_out[15:0] !== {expected[29:16], expected[1:0]})
      bench_error($sformatf("TAP BIST_STATUS %h %s, expected %h", bits_out[15:0], when, {expected[29:16], expected[1:0]}));
    @(posedge hclk);
    ahb_expect(REG_BIST_STATUS, expected, $sformatf("BIST_STATUS of the TAP's run %s", when));
    ahb_expect(REG_BIST_CYCLES, BIST_RUN_CYCLES, $sformatf("BIST_CYCLES of the TAP's run %s", when));
    $display("INFO BIST from the TAP %s: TAP status %h after %0d polls", when, bits_out[15:0], polls);
  endtask

  // poll from AHB until done, for a run started elsewhere
  task automatic bist_wait_ahb(input longint unsigned start, input string when);
    logic [31:0] value;
    do begin
      ahb_read(REG_BIST_STATUS, value);
    end while (!value[0] && core_cycle - start < BIST_WAIT_LIMIT);
    if (value !== 32'h0000_0001) bench_error($sformatf("BIST_STATUS %h %s, expected 00000001", value, when));
    ahb_expect(REG_BIST_CYCLES, BIST_RUN_CYCLES, $sformatf("BIST_CYCLES %s", when));
    $display("INFO BIST %s: done after %0d core cycles", when, core_cycle - start);
  endtask

  // ---------------------------------------------------------------------------
  // test=held_reset
  // rst_n falls while lines are held in the store under AXI back-pressure.
  // Nothing held may leave after the release, the store reads empty once new
  // traffic drains, and BIST can still take the macros.

  task automatic held_round(input int unsigned round, input int unsigned low_cycles);
    logic [31:0]     value;
    logic [31:0]     cfg_value;
    longint unsigned release_cycle;
    longint unsigned seen;
    logic [41:0]     hot[$];
    logic [41:0]     held[$];
    logic [41:0]     line;
    string           what;

    fabric_fast();
    wait_idle(3000, "before a held-line reset");
    @(posedge hclk);
    cfg_value = 32'h0000_0200 | 32'(round);
    ahb_write(REG_CFG, cfg_value);
    ahb_expect(REG_CFG, cfg_value, "CFG before a held-line reset");

    stimulus.default_profile();
    case (round % 6)
      0: begin
        what = "AW and W held";
        aw_hold = 1;
        w_hold = 1;
        for (int i = 0; i < 24; i++) begin
          line = iwb_stimulus::line_in_set(6'(i), stimulus.random_line());
          held.push_back(line);
          stimulus.queue_line(line, stimulus.below(3) != 0, 16'hE100, 0);
        end
      end
      1: begin
        what = "AW taken, W held";
        w_hold = 1;
        for (int i = 0; i < 24; i++) begin
          line = stimulus.random_line();
          held.push_back(line);
          stimulus.queue_line(line, stimulus.below(3) != 0, 16'hE101, 0);
        end
      end
      2: begin
        what = "W taken, AW held";
        aw_hold = 1;
        for (int i = 0; i < 24; i++) begin
          line = stimulus.random_line();
          held.push_back(line);
          stimulus.queue_line(line, stimulus.below(3) != 0, 16'hE102, 0);
        end
      end
      3: begin
        what = "responses held";
        b_hold = 1;
        for (int i = 0; i < 24; i++) begin
          line = stimulus.random_line();
          held.push_back(line);
          stimulus.queue_line(line, stimulus.below(3) != 0, 16'hE103, 0);
        end
      end
      4: begin
        what = "store full";
        aw_hold = 1;
        w_hold = 1;
        for (int i = 0; i < 140; i++) begin
          line = iwb_stimulus::line_in_set(6'(i % 64), stimulus.random_line());
          held.push_back(line);
          stimulus.queue_line(line, 1, 16'hE104, 0);
        end
      end
      default: begin
        // chains, merges and strict epochs on a few lines, one set taking four
        what = "chains and epochs held";
        aw_hold = 1;
        w_hold = 1;
        for (int i = 0; i < 4; i++) hot.push_back(iwb_stimulus::line_in_set(6'd9, stimulus.random_line()));
        for (int i = 0; i < 2; i++) hot.push_back(stimulus.random_line());
        stimulus.pool = hot;
        held = hot;
        stimulus.pool_pct = 80;
        stimulus.strict_pct = 40;
        stimulus.max_beats = 2;
        stimulus.unaligned_pct = 50;
        stimulus.partial_pct = 30;
        for (int i = 0; i < 40; i++) stimulus.random_write();
      end
    endcase
    wait_clk(round % 6 == 4 ? 400 : 200);

    // a line must sit in the store when rst_n falls
    @(posedge hclk);
    ahb_read(REG_STATUS, value);
    if (value[7:0] == 8'd0) bench_error($sformatf("stimulus: no entry in use before the reset (%s)", what));
    $display("INFO held-line reset %0d (%s, rst_n low %0d cycles): %0d entries in use, %0d lines accepted, %0d issued",
             round, what, low_cycles, value[7:0], model.lines_accepted, aw_since_reset);

    core_reset(low_cycles, 1, release_cycle);
    fork
      begin
        @(posedge hclk);
        ahb_expect(REG_CFG, CFG_RESET, "CFG read in the first hclk cycle after rst_n");
      end
      first_beat_check(release_cycle, $sformatf("held-line reset %0d", round));
    join

    // new lines, some of them to the lines that the reset cut off
    for (int i = 0; i < 8; i++) stimulus.queue_line(held[stimulus.below(held.size())], stimulus.below(2) != 0, 16'hE1F0, 0);
    stimulus.default_profile();
    stimulus.max_beats = 2;
    stimulus.unaligned_pct = 30;
    for (int i = 0; i < 40; i++) stimulus.random_write();
    wait_idle(3000, "after a held-line reset");
    drained_check("after a held-line reset and new traffic");
    bist_run_ahb(0, $sformatf("after held-line reset %0d", round), seen);
    stimulus.default_profile();
    for (int i = 0; i < 20; i++) stimulus.random_write();
    wait_idle(2000, "after BIST");
    @(posedge hclk);
    ahb_expect(REG_STATUS, 32'd0, "STATUS after BIST and more traffic");
  endtask

  task automatic test_held_reset();
    longint unsigned seen;
    int unsigned     low_cycles[6] = '{3, 5, 8, 12, 20, 4};

    hresetn_checks = 1;
    wait_clk(20);
    @(posedge hclk);
    ahb_expect(REG_STATUS, 32'd0, "STATUS after power-up");
    bist_run_ahb(0, "after power-up", seen);
    for (int round = 0; round < 6; round++) held_round(round, low_cycles[round]);
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_access
  // Each reset alone in the cases that test=resets of the main bench leaves
  // out, each with an access in the first cycle after it.

  // After rst_n has stopped a BIST request or run, the beat waiting at the
  // port must be taken, the BIST registers must read their reset values from
  // the first hclk cycle on, and new traffic must drain to an empty store.
  task automatic after_stopped_run(input longint unsigned release_cycle, input string when);
    fork
      begin
        @(posedge hclk);
        ahb_expect(REG_BIST_CTRL, 32'd0, $sformatf("BIST_CTRL in the first hclk cycle after rst_n %s", when));
      end
      first_beat_check(release_cycle, $sformatf("rst_n %s", when));
    join
    ahb_expect(REG_BIST_STATUS, 32'd0, $sformatf("BIST_STATUS after rst_n %s", when));
    ahb_expect(REG_BIST_CYCLES, 32'd0, $sformatf("BIST_CYCLES after rst_n %s", when));
    stimulus.default_profile();
    for (int i = 0; i < 30; i++) stimulus.random_write();
    wait_idle(3000, $sformatf("after rst_n %s", when));
    drained_check($sformatf("after rst_n %s", when));
    ahb_expect(REG_BIST_STATUS, 32'd0, $sformatf("BIST_STATUS well after rst_n %s", when));
  endtask

  // rst_n while a start from AHB waits for held lines, and again in the
  // first element of a run. The register-file models take a run that breaks
  // off later as an error, so a reset further into a run is not tried.
  task automatic core_reset_in_run();
    logic [31:0]     value;
    longint unsigned release_cycle;
    longint unsigned start;
    longint unsigned seen;

    $display("INFO cycle %0d: rst_n in a BIST drain with lines held", core_cycle);
    fabric_fast();
    aw_hold = 1;
    w_hold = 1;
    for (int i = 0; i < 8; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'hE300, 0);
    wait_sent();
    wait_clk(40);
    @(posedge hclk);
    ahb_write(REG_BIST_CTRL, 32'h1);
    stimulus.queue_line(stimulus.random_line(), 1, 16'hE301, 0);
    wait_clk(100);
    @(posedge hclk);
    ahb_read(REG_STATUS, value);
    if (value[10:9] !== 2'b11 || value[7:0] == 8'd0)
      bench_error($sformatf("STATUS %h: no BIST drain with lines held before rst_n", value));
    core_reset(10, 1, release_cycle);
    after_stopped_run(release_cycle, "in a BIST drain");

    // The idle block takes the macros within about 30 cycles of the start,
    // and the first element lasts 129 cycles.
    $display("INFO cycle %0d: rst_n in the first element of a BIST run", core_cycle);
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    while (core_cycle < start + 60) @(posedge clk);
    core_reset(10, 1, release_cycle);
    after_stopped_run(release_cycle, "in the first element of a run");
    bist_run_ahb(0, "after rst_n stopped a run", seen);
  endtask

  // ahb_hresetn during a run started from AHB in traffic, cutting off a poll.
  // The first transfer after the release reads BIST_CTRL while the run goes on.
  task automatic ahb_reset_in_run();
    logic [31:0]     value;
    longint unsigned start;
    bit              done;

    $display("INFO cycle %0d: ahb_hresetn in a BIST run", core_cycle);
    traffic_start();
    wait_clk(100);
    @(posedge hclk);
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    background_traffic = 0;
    wait_hclk(100);
    fork
      ahb_transfer(0, REG_BIST_STATUS, '0, value, done);
      begin
        wait_hclk(4);
        hresetn_drive = 1'b0;
      end
    join
    wait_hclk(8);
    hresetn_drive = 1'b1;
    ahb_transfer(0, REG_BIST_CTRL, '0, value, done);
    if (!done || value !== 32'h1)
      bench_error($sformatf("BIST_CTRL in the first AHB transfer after ahb_hresetn in a run gave %h (done %0d)", value, done));
    bist_wait_ahb(start, "across ahb_hresetn");
    fabric_fast();
    wait_idle(3000, "after ahb_hresetn in a BIST run");
  endtask

  // trst_n during a run that the TAP started, with tck running. The first
  // rising edge after the release moves Test-Logic-Reset to Run-Test/Idle.
  task automatic tap_reset_in_run();
    logic [31:0]     value;
    logic [63:0]     bits_out;
    longint unsigned start;
    int unsigned     polls;

    $display("INFO cycle %0d: trst_n in a BIST run from the TAP", core_cycle);
    traffic_start();
    wait_clk(100);
    start = core_cycle;
    tap_scan_ir(IR_BIST_CTRL);
    tap_scan_dr(1, 64'h1, bits_out);
    background_traffic = 0;
    polls = 0;
    do begin
      @(posedge hclk);
      ahb_read(REG_STATUS, value);
      polls++;
    end while (!value[9] && polls < 40);
    if (!value[9]) bench_error("STATUS never showed the TAP's run before trst_n");
    wait_clk(300);
    tap_idle(1);
    #(TCK_PERIOD / 4);
    trst_n = 1'b0;
    tap_tms = 1'b0;
    #(TCK_PERIOD * 2.3);
    @(negedge tck);
    #(TCK_PERIOD / 8);
    trst_n = 1'b1;
    tap_check_idcode("in the first tck cycle after trst_n in a run");
    @(posedge hclk);
    bist_wait_ahb(start, "across trst_n");
    fabric_fast();
    wait_idle(3000, "after trst_n in a BIST run");

    // the TAP starts a run of its own again
    tap_scan_ir(IR_BIST_CTRL);
    tap_scan_dr(1, 64'h0, bits_out);
    if (bits_out[0] !== 1'b0) bench_error("TAP BIST request flag set after trst_n");
    tap_scan_ir(IR_IDCODE);
    bist_run_tap(0, "after trst_n in a run");
  endtask

  // rst_n while a TAP request waits for lines held in the store. The request
  // is served after the release, which needs the store to read empty.
  task automatic core_reset_tap_request();
    logic [31:0]     value;
    logic [63:0]     bits_out;
    longint unsigned release_cycle;
    int unsigned     polls;

    $display("INFO cycle %0d: rst_n with a TAP BIST request waiting for held lines", core_cycle);
    fabric_fast();
    aw_hold = 1;
    w_hold = 1;
    for (int i = 0; i < 12; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'hE200, 0);
    wait_sent();
    wait_clk(40);
    tap_scan_ir(IR_BIST_CTRL);
    tap_scan_dr(1, 64'h1, bits_out);
    wait_clk(200);
    @(posedge hclk);
    ahb_read(REG_STATUS, value);
    if (!value[9] || value[7:0] == 8'd0)
      bench_error($sformatf("STATUS %h: no BIST drain with lines held before rst_n", value));
    ahb_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS while the drain waits");
    core_reset(8, 0, release_cycle);
    polls = 0;
    do begin
      tap_idle(4);
      tap_scan_dr(1, 64'h0, bits_out);
      polls++;
    end while (bits_out[0] && polls < 400);
    if (bits_out[0]) bench_error("TAP BIST request held across rst_n never ended");
    tap_scan_ir(IR_BIST_STATUS);
    tap_scan_dr(16, 64'h0, bits_out);
    if (bits_out[15:0] !== 16'h0001) bench_error($sformatf("TAP BIST_STATUS %h after rst_n, expected 0001", bits_out[15:0]));
    @(posedge hclk);
    ahb_expect(REG_BIST_STATUS, 32'h1, "BIST_STATUS of the run served after rst_n");
    ahb_expect(REG_BIST_CYCLES, BIST_RUN_CYCLES, "BIST_CYCLES of the run served after rst_n");
    $display("INFO TAP request served after rst_n, %0d polls", polls);
    tap_scan_ir(IR_IDCODE);
    stimulus.default_profile();
    for (int i = 0; i < 30; i++) stimulus.random_write();
    wait_idle(3000, "after the run served after rst_n");
    drained_check("after the run served after rst_n");
  endtask

  // rst_n in traffic, then a CFG write that starts in the first to fourth
  // hclk cycle after the release
  task automatic core_reset_then_cfg();
    longint unsigned release_cycle;
    logic [31:0]     cfg_value;

    for (int offset = 0; offset < 4; offset++) begin
      $display("INFO cycle %0d: rst_n in traffic, CFG write %0d hclk cycles after the release", core_cycle, offset);
      traffic_start();
      wait_clk(80 + 7 * offset);
      core_reset(6 + offset, 0, release_cycle);
      @(posedge hclk);
      wait_hclk(offset);
      cfg_value = 32'h0000_0340 | 32'(offset);
      ahb_write(REG_CFG, cfg_value);
      ahb_expect(REG_CFG, cfg_value, "CFG written just after rst_n");
      stimulus.default_profile();
      for (int i = 0; i < 20; i++) stimulus.random_write();
      wait_idle(3000, "after a CFG write just after rst_n");
      drained_check("after a CFG write just after rst_n");
    end
  endtask

  // ahb_hresetn in traffic, with a write as the first transfer after the release
  task automatic ahb_reset_then_write();
    logic [31:0] value;
    bit          done;

    $display("INFO cycle %0d: ahb_hresetn in traffic, CFG write in the first cycle after it", core_cycle);
    traffic_start();
    wait_clk(100);
    @(posedge hclk);
    hresetn_drive = 1'b0;
    wait_hclk(5);
    hresetn_drive = 1'b1;
    ahb_transfer(1, REG_CFG, 32'h0000_0127, value, done);
    if (!done) bench_error("first AHB write after ahb_hresetn did not complete");
    ahb_expect(REG_CFG, 32'h0000_0127, "CFG written in the first cycle after ahb_hresetn");
    ahb_expect(REG_ID, ID_VALUE, "ID after ahb_hresetn");
    background_traffic = 0;
    fabric_fast();
    wait_idle(3000, "after ahb_hresetn in traffic");
  endtask

  task automatic test_reset_access();
    hresetn_checks = 1;
    wait_clk(20);
    @(posedge hclk);
    ahb_expect(REG_STATUS, 32'd0, "STATUS after power-up");
    core_reset_in_run();
    ahb_reset_in_run();
    tap_reset_in_run();
    core_reset_tap_request();
    core_reset_then_cfg();
    ahb_reset_then_write();
    fabric_fast();
    wait_idle(3000, "reset_access");
  endtask

  // ---------------------------------------------------------------------------
  // test=bist_twice
  // Runs back to back with no reset between them. Each must
  // clear the last result, walk every macro and take exactly 1,808 cycles.
  // With +stuck_inst every run must flag the stuck bit. With +late_stuck the
  // top that holds this bench sets the stuck bit for the second run alone.

  task automatic test_bist_twice();
    longint unsigned seen[3];
    bit              stuck_runs[4];

    hresetn_checks = 1;
    for (int run = 0; run < 4; run++) stuck_runs[run] = late_stuck ? (run == 1) : stuck_given;
    wait_clk(20);
    @(posedge hclk);
    ahb_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS before the first run");

    bist_run_ahb(stuck_runs[0], "run 1", seen[0]);
    if (late_stuck) begin
      late_stuck_window = 1;
      wait_clk(2);
    end
    bist_run_ahb(stuck_runs[1], "run 2, right after run 1", seen[1]);
    if (late_stuck) begin
      late_stuck_window = 0;
      wait_clk(2);
    end
    bist_run_tap(stuck_runs[2], "run 3, right after run 2");
    tap_scan_ir(IR_IDCODE);

    // with no stuck bit, traffic through every macro and a new CFG before run 4
    if (!stuck_given) begin
      traffic_start();
      wait_clk(600);
      background_traffic = 0;
      fabric_fast();
      wait_idle(3000, "traffic between runs");
      @(posedge hclk);
      ahb_write(REG_CFG, 32'h0000_02C5);
    end
    bist_run_ahb(stuck_runs[3], "run 4", seen[2]);

    // runs from an idle block take the same time from the start to done
    // being read, within the step of one poll
    for (int run = 1; run < 3; run++)
      if (seen[run] > seen[0] + 24 || seen[0] > seen[run] + 24)
        bench_error($sformatf("BIST run seen done after %0d cycles, the first after %0d", seen[run], seen[0]));
    $display("FIGURE bist_twice_cycles %0d", seen[1]);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "held_reset";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stuck_given = $value$plusargs("stuck_inst=%s", stuck_inst) != 0;
    late_stuck = $value$plusargs("late_stuck=%s", stuck_inst) != 0;
    if (stuck_given && late_stuck) $display("ERROR bench: +stuck_inst and +late_stuck together");
    // the models take every instance whose path contains the text
    stuck_map = '0;
    foreach (macro_paths[i])
      if ((stuck_given || late_stuck) && contains(macro_paths[i], stuck_inst)) stuck_map[i] = 1'b1;
    late_stuck_window = 0;

    model = new();
    stimulus = new(64'h7A11_5EED_0000_0000 ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15) ^ longint'(test_name.len()));
    fabric_state = 64'hC2B2_AE3D_27D4_EB4F ^ (longint'(seed) * 64'h5851_F42D_4C95_7F2D);
    bench_errors = 0;
    core_cycle = 0;
    finishing = 0;
    case (test_name)
      "held_reset":   watchdog_cycles = 60000;
      "reset_access": watchdog_cycles = 60000;
      "bist_twice":   watchdog_cycles = 30000;
      default:        watchdog_cycles = 1000;
    endcase
    if (stuck_given || late_stuck) $display("INFO BIST stuck bit expected in %s: fail map %b", stuck_inst, stuck_map);
    if ((stuck_given || late_stuck) && test_name != "bist_twice") bench_error("a stuck bit is only for test=bist_twice");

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
    writes_since_reset = 0;
    beat_taken_cycle = 0;
    awready_drive = 0;
    wready_drive = 0;
    bvalid_drive = 0;
    bresp_drive = '0;
    aw_waiting = 0;
    w_unpaired = 0;
    aw_since_reset = 0;
    fabric_fast();
    low_edges = 0;
    high_edges = 0;
    reset_checks = 0;
    hresetn_checks = 0;
    hreset_edges = 0;
    background_traffic = 0;
    ahb_hsel_drive = 0;
    ahb_haddr_drive = '0;
    ahb_htrans_drive = 2'b00;
    ahb_hwrite_drive = 0;
    ahb_hwdata_drive = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // every reset asserted
    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b0;
    hresetn_drive = 1'b0;
    trst_n = 1'b0;
    tck_running = 1;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.37);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
      begin
        #(1.9);
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
      end
    join_none

    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);
    repeat (12) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn_drive = 1'b1;
    #(TCK_PERIOD * 1.3);
    trst_n = 1'b1;
    tap_idle(2);

    case (test_name)
      "held_reset":   test_held_reset();
      "reset_access": test_reset_access();
      "bist_twice":   test_bist_twice();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase

    bench_errors += stimulus.errors;
    if (!stuck_given) model.final_check();
    model.summary();
    $display("INFO %0d core cycles", core_cycle);
    finishing = 1;
    if (bench_errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench errors, %0d model errors", bench_errors, model.errors);
    end
    $finish;
  end

endmodule
