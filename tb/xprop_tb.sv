`timescale 1ns/1ps
// Four-state reset check of a gate-level netlist
module xprop_tb;

  localparam real CLK_PERIOD  = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD  = 20.0;
  localparam real INPUT_DELAY = 0.1;
  localparam real SETTLE      = 0.001;

  // Checking starts while every reset is still held, late enough for the
  // three-stage core reset synchronizer and one edge beyond it.
  localparam real CHECK_START   = 60.0;
  localparam real TRST_RELEASE  = 95.3;
  localparam real HRESET_AFTER  = 100.0;
  localparam real RESET_RELEASE = 110.37;

  localparam logic [31:0] ID_VALUE     = 32'h0B0E0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B0E0001;
  localparam logic [47:0] WRITE_ADDR   = 48'h0000_1234_5640;
  localparam logic [15:0] WRITE_RID    = 16'h0102;

  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 200;

  localparam int CONTROL_COUNT = 7;
  localparam int DATA_COUNT    = 12;

  // clocks and resets
  logic clk;
  logic hclk;
  logic tck;
  logic rst_n;
  logic ahb_hresetn;
  logic trst_n;

  // PCIe
  logic         pcie_wr_valid;
  wire          pcie_wr_ready;
  logic         pcie_wr_sop;
  logic         pcie_wr_eop;
  logic [47:0]  pcie_wr_addr;
  logic [511:0] pcie_wr_data;
  logic [63:0]  pcie_wr_be;
  logic [15:0]  pcie_wr_rid;
  logic         pcie_wr_ro;

  // AXI
  wire          axi_awvalid;
  logic         axi_awready;
  wire  [3:0]   axi_awid;
  wire  [47:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire  [16:0]  axi_awuser;
  wire          axi_wvalid;
  logic         axi_wready;
  wire  [511:0] axi_wdata;
  wire  [63:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid;
  wire          axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  // AHB
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         ahb_follow;

  // TAP and scan
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // The bus ready follows the slave only during our own transfer, so that an
  // unknown hreadyout cannot feed back into the slave while the bus is idle.
  assign ahb_hready = ahb_follow ? ahb_hreadyout : 1'b1;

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

  // clocks, started apart so that no two edges coincide
  initial begin
    clk = 1'b0;
    #0.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #1.9;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // control outputs
  wire [CONTROL_COUNT-1:0] control = {tap_tdo, ahb_hresp, ahb_hreadyout, axi_bready,
                                      axi_wvalid, axi_awvalid, pcie_wr_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "pcie_wr_ready";
      1: return "axi_awvalid";
      2: return "axi_wvalid";
      3: return "axi_bready";
      4: return "ahb_hreadyout";
      5: return "ahb_hresp";
      default: return "tap_tdo";
    endcase
  endfunction

  function automatic string data_name(input int index);
    case (index)
      0: return "axi_awid";
      1: return "axi_awaddr";
      2: return "axi_awlen";
      3: return "axi_awsize";
      4: return "axi_awburst";
      5: return "axi_awcache";
      6: return "axi_awprot";
      7: return "axi_awuser";
      8: return "axi_wdata";
      9: return "axi_wstrb";
      10: return "axi_wlast";
      default: return "ahb_hrdata";
    endcase
  endfunction

  function automatic string data_qualifier(input int index);
    if (index < 8) return "axi_awvalid high";
    if (index < 11) return "axi_wvalid high";
    return "read data phase with ahb_hreadyout high";
  endfunction

  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  bit  check_active;
  int  control_unknown [CONTROL_COUNT];
  real control_first [CONTROL_COUNT];
  int  data_checked [DATA_COUNT];
  int  data_unknown [DATA_COUNT];
  bit  data_idle_unknown [DATA_COUNT];
  bit  scan_out_unknown;
  int  failures;

  initial begin
    check_active = 1'b0;
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      control_unknown[i] = 0;
      control_first[i] = 0.0;
    end
    for (int i = 0; i < DATA_COUNT; i++) begin
      data_checked[i] = 0;
      data_unknown[i] = 0;
      data_idle_unknown[i] = 1'b0;
    end
    scan_out_unknown = 1'b0;
    failures = 0;
    #(CHECK_START);
    check_active = 1'b1;
  end

  // power-up state, before the first clock edge
  int power_up_unknown;

  initial begin
    #0.2;
    power_up_unknown = 0;
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) power_up_unknown++;
    end
  end

  // Every change of a control output is checked, not only its value at an
  // edge, so a short unknown pulse between edges also counts.
  always @(control or check_active) begin
    if (check_active) begin
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (control_unknown[i] == 0) control_first[i] = $realtime;
          control_unknown[i]++;
        end
      end
    end
  end

  // The 14 macro enables, watched beside the models' own count of unknown pins
  // at their clock edges
  wire [13:0] macro_ren = {
    dut.\u_lookup.u_way0.u_macro .ren_in, dut.\u_lookup.u_way1.u_macro .ren_in,
    dut.\u_lookup.u_way2.u_macro .ren_in, dut.\u_lookup.u_way3.u_macro .ren_in,
    dut.\u_store.u_data0.u_macro .ren_in, dut.\u_store.u_data1.u_macro .ren_in,
    dut.\u_store.u_data2.u_macro .ren_in, dut.\u_store.u_data3.u_macro .ren_in,
    dut.\u_store.u_data4.u_macro .ren_in, dut.\u_store.u_data5.u_macro .ren_in,
    dut.\u_store.u_data6.u_macro .ren_in, dut.\u_store.u_data7.u_macro .ren_in,
    dut.\u_store.u_mask.u_macro .ren_in, dut.\u_store.u_addr.u_macro .ren_in};
  wire [13:0] macro_wen = {
    dut.\u_lookup.u_way0.u_macro .wen_in, dut.\u_lookup.u_way1.u_macro .wen_in,
    dut.\u_lookup.u_way2.u_macro .wen_in, dut.\u_lookup.u_way3.u_macro .wen_in,
    dut.\u_store.u_data0.u_macro .wen_in, dut.\u_store.u_data1.u_macro .wen_in,
    dut.\u_store.u_data2.u_macro .wen_in, dut.\u_store.u_data3.u_macro .wen_in,
    dut.\u_store.u_data4.u_macro .wen_in, dut.\u_store.u_data5.u_macro .wen_in,
    dut.\u_store.u_data6.u_macro .wen_in, dut.\u_store.u_data7.u_macro .wen_in,
    dut.\u_store.u_mask.u_macro .wen_in, dut.\u_store.u_addr.u_macro .wen_in};
  wire integer macro_unknown_pins =
    dut.\u_lookup.u_way0.u_macro .unknown_writes + dut.\u_lookup.u_way0.u_macro .unknown_reads +
    dut.\u_lookup.u_way1.u_macro .unknown_writes + dut.\u_lookup.u_way1.u_macro .unknown_reads +
    dut.\u_lookup.u_way2.u_macro .unknown_writes + dut.\u_lookup.u_way2.u_macro .unknown_reads +
    dut.\u_lookup.u_way3.u_macro .unknown_writes + dut.\u_lookup.u_way3.u_macro .unknown_reads +
    dut.\u_store.u_data0.u_macro .unknown_writes + dut.\u_store.u_data0.u_macro .unknown_reads +
    dut.\u_store.u_data1.u_macro .unknown_writes + dut.\u_store.u_data1.u_macro .unknown_reads +
    dut.\u_store.u_data2.u_macro .unknown_writes + dut.\u_store.u_data2.u_macro .unknown_reads +
    dut.\u_store.u_data3.u_macro .unknown_writes + dut.\u_store.u_data3.u_macro .unknown_reads +
    dut.\u_store.u_data4.u_macro .unknown_writes + dut.\u_store.u_data4.u_macro .unknown_reads +
    dut.\u_store.u_data5.u_macro .unknown_writes + dut.\u_store.u_data5.u_macro .unknown_reads +
    dut.\u_store.u_data6.u_macro .unknown_writes + dut.\u_store.u_data6.u_macro .unknown_reads +
    dut.\u_store.u_data7.u_macro .unknown_writes + dut.\u_store.u_data7.u_macro .unknown_reads +
    dut.\u_store.u_mask.u_macro .unknown_writes + dut.\u_store.u_mask.u_macro .unknown_reads +
    dut.\u_store.u_addr.u_macro .unknown_writes + dut.\u_store.u_addr.u_macro .unknown_reads;
  int  macro_unknown;
  real macro_first;
  int  macro_pulses;
  real macro_pulse_first;
  int  macro_unknown_at_check;

  initial begin
    macro_unknown = 0;
    macro_first = 0.0;
    macro_pulses = 0;
    macro_pulse_first = 0.0;
  end

  // The cell models have no delay, so the flops of one edge switch in one time
  // step in no fixed order, and a gate can read X for a delta cycle between
  // them (way 0's write enable, when ws_valid_q rises before ws_alloc_q or
  // ws_way_q leaves its unknown idle value). An enable fails only if it is
  // still unknown 1 ps later, once the step has settled. Every clock edge and
  // stimulus change falls on an even picosecond, so that look never shares
  // their step.
  always @(macro_ren or macro_wen or check_active) begin
    if (check_active && (unknown(macro_ren) || unknown(macro_wen))) begin
      if (macro_pulses == 0) macro_pulse_first = $realtime;
      macro_pulses++;
      #(SETTLE);
      if (check_active && (unknown(macro_ren) || unknown(macro_wen))) begin
        if (macro_unknown == 0) macro_first = $realtime - SETTLE;
        macro_unknown++;
      end
    end
  end

  initial begin
    #(CHECK_START);
    macro_unknown_at_check = macro_unknown_pins;
  end

  always @(scan_out) begin
    if (check_active && unknown(scan_out)) scan_out_unknown = 1'b1;
  end

  // AXI payload, sampled mid-cycle
  task automatic sample_data(input int index, input logic [511:0] value, input logic qualifier);
    if (qualifier === 1'b1) begin
      data_checked[index]++;
      if (unknown(value)) data_unknown[index]++;
    end else if (unknown(value)) begin
      data_idle_unknown[index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (check_active) begin
      sample_data(0, axi_awid, axi_awvalid);
      sample_data(1, axi_awaddr, axi_awvalid);
      sample_data(2, axi_awlen, axi_awvalid);
      sample_data(3, axi_awsize, axi_awvalid);
      sample_data(4, axi_awburst, axi_awvalid);
      sample_data(5, axi_awcache, axi_awvalid);
      sample_data(6, axi_awprot, axi_awvalid);
      sample_data(7, axi_awuser, axi_awvalid);
      sample_data(8, axi_wdata, axi_wvalid);
      sample_data(9, axi_wstrb, axi_wvalid);
      sample_data(10, axi_wlast, axi_wvalid);
    end
  end

  // resets
  initial begin
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    trst_n = 1'b0;
  end

  initial begin
    #(TRST_RELEASE);
    trst_n = 1'b1;
  end

  // ahb_hresetn moves in step with hclk
  initial begin
    #(HRESET_AFTER);
    @(posedge hclk);
    #(INPUT_DELAY);
    ahb_hresetn = 1'b1;
  end

  initial begin
    #(RESET_RELEASE);
    rst_n = 1'b1;
  end

  // idle inputs
  initial begin
    pcie_wr_valid = 1'b0;
    pcie_wr_sop = 1'b0;
    pcie_wr_eop = 1'b0;
    pcie_wr_addr = '0;
    pcie_wr_data = '0;
    pcie_wr_be = '0;
    pcie_wr_rid = '0;
    pcie_wr_ro = 1'b0;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = 2'b00;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_follow = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // one-beat write and the fabric's side of it
  logic [511:0] write_data;
  int           aw_taken;
  int           w_taken;
  logic [47:0]  aw_addr_seen;
  logic [16:0]  aw_user_seen;
  logic [511:0] w_data_seen;
  logic [63:0]  w_strb_seen;
  int           responses_due;

  initial begin
    for (int k = 0; k < 16; k++) begin
      write_data[32*k +: 32] = 32'h5A00_0000 | k;
    end
    aw_taken = 0;
    w_taken = 0;
    responses_due = 0;
  end

  always @(negedge clk) begin
    if (axi_awvalid === 1'b1 && axi_awready) begin
      aw_taken++;
      aw_addr_seen = axi_awaddr;
      aw_user_seen = axi_awuser;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      w_taken++;
      w_data_seen = axi_wdata;
      w_strb_seen = axi_wstrb;
      responses_due++;
    end
  end

  always @(posedge clk) begin
    #(INPUT_DELAY);
    if (axi_bvalid) begin
      axi_bvalid = 1'b0;
    end else if (responses_due > 0) begin
      responses_due--;
      axi_bvalid = 1'b1;
    end
  end

  task automatic pcie_write();
    @(posedge clk);
    #(INPUT_DELAY);
    pcie_wr_valid = 1'b1;
    pcie_wr_sop = 1'b1;
    pcie_wr_eop = 1'b1;
    pcie_wr_addr = WRITE_ADDR;
    pcie_wr_data = write_data;
    pcie_wr_be = '1;
    pcie_wr_rid = WRITE_RID;
    pcie_wr_ro = 1'b0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      if (pcie_wr_ready === 1'b1) break;
    end
    @(posedge clk);
    #(INPUT_DELAY);
    pcie_wr_valid = 1'b0;
    pcie_wr_sop = 1'b0;
    pcie_wr_eop = 1'b0;
    pcie_wr_data = '0;
    pcie_wr_be = '0;
    repeat (40) @(posedge clk);
  endtask

  // AHB read
  logic [31:0] ahb_read_value;

  task automatic ahb_read(input logic [11:0] address);
    @(posedge hclk);
    #(INPUT_DELAY);
    ahb_follow = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
    end
    @(posedge hclk);
    #(INPUT_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
    end
    ahb_read_value = ahb_hrdata;
    sample_data(11, ahb_hrdata, 1'b1);
    @(posedge hclk);
    #(INPUT_DELAY);
    ahb_follow = 1'b0;
  endtask

  // TAP: IDCODE from Test-Logic-Reset
  logic [31:0] idcode_read;

  task automatic tap_step(input logic tms);
    @(negedge tck);
    tap_tms = tms;
    @(posedge tck);
  endtask

  task automatic tap_idcode();
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 32; i++) begin
      @(negedge tck);
      idcode_read[i] = tap_tdo;
      tap_tms = (i == 31);
      @(posedge tck);
    end
    tap_step(1'b1);
    repeat (5) tap_step(1'b1);
  endtask

  // sequence
  bit stimulus_done;

  initial begin
    stimulus_done = 1'b0;
    wait (rst_n === 1'b1 && ahb_hresetn === 1'b1 && trst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    fork
      pcie_write();
      ahb_read(12'h000);
      tap_idcode();
    join
    repeat (TAIL_CYCLES) @(posedge clk);
    stimulus_done = 1'b1;
  end

  // The TAP read takes about 900 ns, and every handshake wait is bounded.
  initial begin
    #(RESET_RELEASE + CLK_PERIOD * (IDLE_CYCLES + TAIL_CYCLES) + 3000.0);
    $display("FAIL stimulus did not finish by %0.1f ns", $realtime);
    failures++;
    report();
  end

  initial begin
    wait (stimulus_done);
    report();
  end

  // report
  task automatic verdict(input bit pass, input string text);
    if (pass) begin
      $display("PASS %s", text);
    end else begin
      $display("FAIL %s", text);
      failures++;
    end
  endtask

  task automatic report();
    string idle_note;

    check_active = 1'b0;
    $display("checked from %0.1f ns to %0.1f ns, rst_n released at %0.2f ns (%0d core cycles checked after it)",
             CHECK_START, $realtime, RESET_RELEASE, int'(($realtime - RESET_RELEASE) / CLK_PERIOD));

    // Without unknown flops at power-up the whole check would say nothing.
    verdict(power_up_unknown > 0, $sformatf("power-up state, %0d control outputs unknown before the first edge",
                                            power_up_unknown));

    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (control_unknown[i] == 0) begin
        verdict(1'b1, $sformatf("%s control, never unknown", control_name(i)));
      end else begin
        verdict(1'b0, $sformatf("%s control, unknown from %0.3f ns (%0d changes while unknown)",
                                control_name(i), control_first[i], control_unknown[i]));
      end
    end

    if (macro_unknown == 0) begin
      verdict(1'b1, "macro read and write enables, never unknown once settled");
    end else begin
      verdict(1'b0, $sformatf("macro read and write enables, unknown from %0.3f ns (%0d times settled)",
                              macro_first, macro_unknown));
    end
    if (macro_pulses == 0) begin
      $display("INFO macro enables, no unknown pulse within a time step");
    end else begin
      $display("INFO macro enables, %0d changes while unknown, the first at %0.3f ns", macro_pulses, macro_pulse_first);
    end
    verdict(macro_unknown_pins == macro_unknown_at_check,
            $sformatf("macro pins at their clock edges, %0d unknown enables or enabled addresses from %0.1f ns (%0d before)",
                      macro_unknown_pins - macro_unknown_at_check, CHECK_START, macro_unknown_at_check));

    for (int i = 0; i < DATA_COUNT; i++) begin
      if (data_checked[i] == 0) begin
        verdict(1'b0, $sformatf("%s data, never checked with %s", data_name(i), data_qualifier(i)));
      end else if (data_unknown[i] != 0) begin
        verdict(1'b0, $sformatf("%s data, unknown on %0d of %0d samples with %s",
                                data_name(i), data_unknown[i], data_checked[i], data_qualifier(i)));
      end else begin
        idle_note = "";
        if (data_idle_unknown[i]) idle_note = ", unknown while idle";
        verdict(1'b1, $sformatf("%s data, known on %0d samples with %s%s", data_name(i), data_checked[i],
                                data_qualifier(i), idle_note));
      end
    end
    idle_note = "never unknown";
    if (scan_out_unknown) idle_note = "unknown at times";
    $display("INFO scan_out not checked in functional mode, %s", idle_note);

    // The stimulus must have done what it was for, or the data checks above are hollow.
    verdict(aw_taken == 1 && w_taken == 1 && aw_addr_seen === WRITE_ADDR && aw_user_seen === {1'b0, WRITE_RID}
            && w_data_seen === write_data && w_strb_seen === '1,
            $sformatf("stimulus PCIe write leaves as one AXI write (%0d addresses, %0d data beats)", aw_taken, w_taken));
    verdict(ahb_read_value === ID_VALUE, $sformatf("stimulus AHB read of ID returns %h", ahb_read_value));
    verdict(idcode_read === IDCODE_VALUE, $sformatf("stimulus TAP IDCODE shifts out %h", idcode_read));

    if (failures == 0) begin
      $display("XPROP PASS: %0d control outputs never unknown, %0d data outputs known when qualified",
               CONTROL_COUNT, DATA_COUNT);
      $finish;
    end else begin
      $display("XPROP FAIL: %0d checks failed", failures);
      $fatal(1, "unknown outputs after reset");
    end
  endtask

endmodule
