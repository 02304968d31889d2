`timescale 1ns/1ps
// Punakha-IWB testbench for the way-valid flops: four lines in every set, and stale way words after BIST
/* verilator lint_off ZERODLY */
module punakha_iwb_mutant_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real INPUT_DELAY = 0.1;

  // register map
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h00C;
  localparam logic [11:0] REG_BIST_STATUS = 12'h010;
  localparam logic [11:0] REG_CNT_LINES   = 12'h024;
  localparam logic [11:0] REG_CNT_MERGES  = 12'h028;
  localparam logic [11:0] REG_CNT_REPLAYS = 12'h034;

  localparam int unsigned AHB_TIMEOUT = 6000;
  localparam int unsigned SETS = 64;
  localparam int unsigned WAYS = 4;

  // BIST's LFSR pass: x^64 + x^63 + x^61 + x^60 + 1 from this seed
  localparam logic [63:0] LFSR_SEED = 64'h0123_4567_89AB_CDEF;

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

  // inputs change a little after the launching edge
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

  string           test_name;
  int unsigned     seed;
  int unsigned     bench_errors;
  longint unsigned watchdog_cycles;
  longint unsigned core_cycle;
  bit              finishing;
  longint unsigned random_state;

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR cycle %0d bench: %s", core_cycle, text);
  endfunction

  // xorshift64
  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [41:0] random_line();
    return 42'(next_random());
  endfunction

  // set index: XOR fold of the line address in 6-bit pieces
  function automatic logic [5:0] set_of(logic [41:0] line);
    logic [5:0] index;
    index = '0;
    for (int piece = 0; piece < 7; piece++) index ^= line[6*piece +: 6];
    return index;
  endfunction

  // the line of this set whose tag is line[41:6]
  function automatic logic [41:0] line_in_set(logic [5:0] index, logic [41:0] line);
    line[5:0] = '0;
    line[5:0] = index ^ set_of(line);
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // PCIe source and expected lines

  typedef struct {
    logic [41:0]  line;
    logic [511:0] data;
    logic [15:0]  rid;
    bit           ro;
  } line_write_t;

  line_write_t     pcie_queue[$];
  line_write_t     pcie_current;
  bit              pcie_presented;
  longint unsigned lines_taken;

  // Every line is written once until it has left on AXI, so a line seen on
  // AXI has exactly one expected record.
  line_write_t     expected[logic [41:0]];

  // one aligned full-line write
  function automatic void queue_line(logic [41:0] line, bit ro, logic [15:0] rid);
    line_write_t write;
    write.line = line;
    for (int i = 0; i < 8; i++) write.data[64*i +: 64] = next_random();
    write.rid = rid;
    write.ro = ro;
    if (expected.exists(line)) bench_error($sformatf("stimulus: line %h written again before it left", line));
    expected[line] = write;
    pcie_queue.push_back(write);
  endfunction

  function automatic void pcie_edge();
    if (pcie_presented && pcie_wr_ready) begin
      pcie_presented = 0;
      lines_taken++;
    end
    if (!pcie_presented && pcie_queue.size() != 0) begin
      pcie_current = pcie_queue.pop_front();
      pcie_presented = 1;
      pcie_sop_drive = 1'b1;
      pcie_eop_drive = 1'b1;
      pcie_addr_drive = {pcie_current.line, 6'd0};
      pcie_data_drive = pcie_current.data;
      pcie_be_drive = '1;
      pcie_rid_drive = pcie_current.rid;
      pcie_ro_drive = pcie_current.ro;
    end
    pcie_valid_drive = pcie_presented;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI fabric and checker

  typedef struct {
    logic [47:0] addr;
    logic [16:0] user;
    logic [3:0]  id;
  } address_beat_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;
  } data_beat_t;

  typedef struct {
    longint unsigned due;
    logic [3:0]      id;
  } response_t;

  bit              aw_hold;
  bit              w_hold;
  address_beat_t   aw_queue[$];
  data_beat_t      w_queue[$];
  response_t       responses[$];
  longint unsigned lines_out;

  function automatic void check_write(address_beat_t address, data_beat_t beat);
    logic [41:0] line;
    line_write_t write;
    line = address.addr[47:6];
    if (address.addr[5:0] != 6'd0 || !beat.last)
      bench_error($sformatf("AXI write to %h is not one whole line", address.addr));
    if (!expected.exists(line)) begin
      bench_error($sformatf("AXI write to line %h, which has no write pending", line));
      return;
    end
    write = expected[line];
    expected.delete(line);
    if (beat.strb !== '1)
      bench_error($sformatf("line %h: strobes %h, expected all ones", line, beat.strb));
    if (beat.data !== write.data)
      bench_error($sformatf("line %h: data differs from its write (first word %h, expected %h)", line,
                            beat.data[63:0], write.data[63:0]));
    if (address.user !== {write.ro, write.rid})
      bench_error($sformatf("line %h: awuser %h, expected %h", line, address.user, {write.ro, write.rid}));
  endfunction

  function automatic void fabric_edge();
    address_beat_t address;
    data_beat_t    beat;
    response_t     response;

    if (bvalid_drive && axi_bready) begin
      void'(responses.pop_front());
      bvalid_drive = 1'b0;
    end
    if (axi_awvalid && axi_awready) begin
      address.addr = axi_awaddr;
      address.user = axi_awuser;
      address.id = axi_awid;
      aw_queue.push_back(address);
    end
    if (axi_wvalid && axi_wready) begin
      beat.data = axi_wdata;
      beat.strb = axi_wstrb;
      beat.last = axi_wlast;
      w_queue.push_back(beat);
    end
    while (aw_queue.size() != 0 && w_queue.size() != 0) begin
      address = aw_queue.pop_front();
      check_write(address, w_queue.pop_front());
      lines_out++;
      response.due = core_cycle + 2;
      response.id = address.id;
      responses.push_back(response);
    end
    if (!bvalid_drive && responses.size() != 0 && responses[0].due <= core_cycle) begin
      bvalid_drive = 1'b1;
      bid_drive = responses[0].id;
      bresp_drive = 2'b00;
    end
    awready_drive = !aw_hold;
    wready_drive = !w_hold;
  endfunction

  always @(posedge clk) begin
    core_cycle++;
    if (rst_n) begin
      pcie_edge();
      fabric_edge();
    end
    if (!finishing && bench_errors > 30) begin
      finishing = 1;
      $display("BENCH FAIL: too many errors (%0d)", bench_errors);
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

  // Call right after a rising edge of hclk; returns right after the edge that
  // ends the data phase.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int unsigned waited;
    rdata = '0;
    ahb_hsel_drive = 1'b1;
    ahb_haddr_drive = addr;
    ahb_htrans_drive = 2'b10;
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
    ahb_hwdata_drive = write ? wdata : 32'(next_random());
    waited = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      waited++;
      if (waited > AHB_TIMEOUT) begin
        bench_error($sformatf("AHB %s of %h never completed", write ? "write" : "read", addr));
        return;
      end
      @(posedge hclk);
    end
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge hclk);
    ahb_transfer(0, addr, '0, data);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    @(posedge hclk);
    ahb_transfer(1, addr, data, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Common sequences

  task automatic wait_clk(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(input int unsigned limit, input string phase);
    longint unsigned start;
    start = core_cycle;
    while ((pcie_queue.size() != 0 || pcie_presented) && core_cycle - start < longint'(limit)) @(posedge clk);
    if (pcie_queue.size() != 0 || pcie_presented)
      bench_error($sformatf("%s: %0d lines not taken after %0d cycles", phase, pcie_queue.size() + int'(pcie_presented), limit));
  endtask

  function automatic bit drained();
    return pcie_queue.size() == 0 && !pcie_presented && expected.size() == 0 && aw_queue.size() == 0 &&
           w_queue.size() == 0 && responses.size() == 0 && !bvalid_drive;
  endfunction

  // A line that never leaves would fail every later step, so the run stops here.
  task automatic wait_drained(input int unsigned limit, input string phase);
    longint unsigned start;
    start = core_cycle;
    while (!drained() && core_cycle - start < longint'(limit)) @(posedge clk);
    if (!drained()) begin
      bench_error($sformatf("%s: not drained after %0d cycles (%0d lines not seen on AXI, %0d lines queued, %0d responses due)",
                            phase, limit, expected.size(), pcie_queue.size(), responses.size()));
      foreach (expected[line]) $display("ERROR bench: line %h (set %0d) never left on AXI", line, set_of(line));
      finishing = 1;
      $display("BENCH FAIL");
      $finish;
    end
    wait_clk(4);
  endtask

  task automatic hold_output(input bit hold);
    aw_hold = hold;
    w_hold = hold;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Four different relaxed lines in one set, with the output held so that
  // none is freed, must each take a way of their own with no replay and no
  // wait. A way-valid bit that stays set with no line behind it leaves the
  // set three ways, so the fourth line replays until an entry drains. Every
  // set is tried.
  task automatic test_four_ways();
    logic [31:0] status;
    logic [31:0] replays;
    logic [31:0] replays_before;
    logic [31:0] lines;

    wait_clk(20);
    replays_before = '0;
    for (int index = 0; index < int'(SETS); index++) begin
      hold_output(1);
      for (int way = 0; way < int'(WAYS); way++) queue_line(line_in_set(6'(index), random_line()), 1, 16'(16'hA000 + index));
      wait_sent(200, "four ways");
      wait_clk(30);
      ahb_read(REG_STATUS, status);
      if (status[7:0] !== 8'(WAYS))
        bench_error($sformatf("set %0d: %0d entries in use with four lines held, expected %0d", index, status[7:0], WAYS));
      hold_output(0);

      wait_drained(500, "four ways");
      ahb_read(REG_CNT_REPLAYS, replays);
      if (replays !== replays_before)
        bench_error($sformatf("set %0d: CNT_REPLAYS went from %0d to %0d with four lines in four free ways", index,
                              replays_before, replays));
      replays_before = replays;
    end

    ahb_read(REG_CNT_LINES, lines);
    if (lines !== 32'(SETS * WAYS)) bench_error($sformatf("CNT_LINES %0d, expected %0d", lines, SETS * WAYS));
    $display("INFO four ways: %0d sets, %0d lines out", SETS, lines_out);
  endtask

  // The words follow the RTL's LFSR, which shifts towards bit 63. If a BIST
  // change moved them, the stale lines below would simply miss, and the test
  // would lose its point without failing.
  function automatic logic [63:0] lfsr_next(logic [63:0] state);
    return {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
  endfunction

  task automatic run_bist();
    logic [31:0]     control;
    logic [31:0]     status;
    longint unsigned start;
    start = core_cycle;
    ahb_write(REG_BIST_CTRL, 32'h1);
    do ahb_read(REG_BIST_CTRL, control);
    while (control[0] && core_cycle - start < 20000);
    ahb_read(REG_BIST_STATUS, status);
    if (control[0]) bench_error("BIST never finished");
    if (status !== 32'h1) bench_error($sformatf("BIST_STATUS %h after a run, expected 00000001", status));
    $display("INFO BIST run done in %0d cycles", core_cycle - start);
  endtask

  // After a BIST run every way of set s holds the LFSR pass's word s, with
  // a tag in [35:0] and an entry number in [42:36], and no way is valid.
  // Lines of other sets fill entries 0 up to that entry with the output
  // held, so the entry holds a live line and stays open (entries 0 to 3 go
  // to the output queue and close). A relaxed line with the word's tag must
  // then miss. A way-valid bit set with no line behind it would make it hit
  // and merge into the other line's entry, which then leaves with the wrong
  // data while this line never leaves. The line waits until that entry has
  // left the write stage, since an entry being allocated is not yet open and
  // the line would only append behind it. Each BIST run serves half of the
  // sets, and the filler lines go to the other half, whose words are not
  // needed until the next run.
  task automatic test_stale_ways();
    logic [63:0] words[SETS];
    logic [63:0] state;
    logic [41:0] stale;
    logic [6:0]  entry;
    logic [5:0]  filler_set;
    logic [31:0] merges;
    int unsigned fillers;

    state = LFSR_SEED;
    for (int address = 0; address < int'(SETS); address++) begin
      words[address] = state;
      state = lfsr_next(state);
    end

    wait_clk(20);
    fillers = 0;
    for (int half = 0; half < 2; half++) begin
      wait_drained(1000, "stale ways");
      run_bist();
      for (int k = 0; k < int'(SETS) / 2; k++) begin
        int index;
        index = 32 * half + k;
        entry = words[index][42:36];
        stale = line_in_set(6'(index), {words[index][35:0], 6'd0});
        wait_drained(1000, "stale ways");
        hold_output(1);
        for (int n = 0; n <= int'(entry); n++) begin
          filler_set = 6'(32 * (1 - half) + n % 32);
          queue_line(line_in_set(filler_set, random_line()), 1, 16'hB000 + 16'(n));
        end
        wait_sent(1000, "stale ways");
        wait_clk(8);
        queue_line(stale, 1, 16'hB100 + 16'(index));
        fillers += int'(entry) + 1;
        wait_sent(1000, "stale ways");
        wait_clk(20);
        hold_output(0);
      end
    end
    wait_drained(1000, "stale ways");

    ahb_read(REG_CNT_MERGES, merges);
    if (merges !== 32'd0) bench_error($sformatf("CNT_MERGES %0d with no line written twice", merges));
    $display("INFO stale ways: %0d sets, %0d filler lines, %0d lines out", SETS, fillers, lines_out);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "four_ways";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h1000_0000_01B3);
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + longint'(test_name[i]);
    if (random_state == 0) random_state = 1;

    bench_errors = 0;
    core_cycle = 0;
    finishing = 0;
    case (test_name)
      "four_ways":  watchdog_cycles = 20000;
      "stale_ways": watchdog_cycles = 40000;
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
    lines_taken = 0;
    awready_drive = 0;
    wready_drive = 0;
    bvalid_drive = 0;
    bid_drive = '0;
    bresp_drive = '0;
    aw_hold = 0;
    w_hold = 0;
    lines_out = 0;
    ahb_hsel_drive = 0;
    ahb_haddr_drive = '0;
    ahb_htrans_drive = 2'b00;
    ahb_hwrite_drive = 0;
    ahb_hsize_drive = 3'b010;
    ahb_hwdata_drive = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b0;
    hresetn_drive = 1'b0;
    trst_n = 1'b0;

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

    case (test_name)
      "four_ways":  test_four_ways();
      "stale_ways": test_stale_ways();
      default:      bench_error($sformatf("unknown test %s", test_name));
    endcase

    $display("INFO %0d lines taken, %0d lines out, %0d cycles", lines_taken, lines_out, core_cycle);
    finishing = 1;
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d bench errors", bench_errors);
    $finish;
  end

endmodule
