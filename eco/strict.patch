diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 05:32:17.731548487 +0000
+++ b/design.json	2026-12-24 05:36:49.954836899 +0000
@@ -1,20 +1,20 @@
 {
   "top": "punakha_iwb",
   "files": [
-    "rtl/iwb_sync.sv",
-    "rtl/iwb_reset_sync.sv",
-    "rtl/iwb_clock_gate.sv",
-    "rtl/iwb_rf_64x64.sv",
-    "rtl/iwb_rf_128x64.sv",
-    "rtl/iwb_ingress.sv",
-    "rtl/iwb_chain_lookup.sv",
-    "rtl/iwb_entry_store.sv",
-    "rtl/iwb_drain_sched.sv",
-    "rtl/iwb_axi_master.sv",
-    "rtl/iwb_ahb_regs.sv",
-    "rtl/iwb_mbist.sv",
-    "rtl/iwb_tap.sv",
-    "rtl/punakha_iwb.sv"
+    "build/eco-strict/src/rtl/iwb_sync.sv",
+    "build/eco-strict/src/rtl/iwb_reset_sync.sv",
+    "build/eco-strict/src/rtl/iwb_clock_gate.sv",
+    "build/eco-strict/src/rtl/iwb_rf_64x64.sv",
+    "build/eco-strict/src/rtl/iwb_rf_128x64.sv",
+    "build/eco-strict/src/rtl/iwb_ingress.sv",
+    "build/eco-strict/src/rtl/iwb_chain_lookup.sv",
+    "build/eco-strict/src/rtl/iwb_entry_store.sv",
+    "build/eco-strict/src/rtl/iwb_drain_sched.sv",
+    "build/eco-strict/src/rtl/iwb_axi_master.sv",
+    "build/eco-strict/src/rtl/iwb_ahb_regs.sv",
+    "build/eco-strict/src/rtl/iwb_mbist.sv",
+    "build/eco-strict/src/rtl/iwb_tap.sv",
+    "build/eco-strict/src/rtl/punakha_iwb.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,22 +54,22 @@
   "bench": {
     "top": "punakha_iwb_tb",
     "files": [
-      "tb/iwb_ref_model.sv",
-      "tb/iwb_stimulus.sv",
-      "tb/punakha_iwb_tb.sv"
+      "build/eco-strict/src/tb/iwb_ref_model.sv",
+      "build/eco-strict/src/tb/iwb_stimulus.sv",
+      "build/eco-strict/src/tb/punakha_iwb_tb.sv"
     ],
     "inc": [],
     "data": [],
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=ordering +seed=1",
-      "+test=ordering +seed=2",
+      "+test=ordering +seed=1 +rounds=2",
       "+test=store_full",
       "+test=same_set",
       "+test=axi_stalls",
       "+test=resets",
       "+test=registers",
+      "+test=strict",
       "+test=tap",
       "+test=bist",
       "+test=bist_fault +stuck_inst=u_data5 +stuck_bit=17 +stuck_value=1"
@@ -78,7 +78,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "tb/iwb_ref_model.sv",
+  "model": "build/eco-strict/src/tb/iwb_ref_model.sv",
   "macros": [
     "fakeregfile_64x64",
     "fakeregfile_128x64"
diff -ruN a/rtl/iwb_ahb_regs.sv b/rtl/iwb_ahb_regs.sv
--- a/rtl/iwb_ahb_regs.sv	2026-12-24 05:32:17.730317493 +0000
+++ b/rtl/iwb_ahb_regs.sv	2026-12-24 05:32:17.901302510 +0000
@@ -31,6 +31,7 @@
   output logic [3:0]  cfg_awcache,
   output logic [2:0]  cfg_awprot,
   output logic        cfg_hold,
+  output logic        cfg_strict,
 
   // status
   input  logic [7:0]  entries_used,
@@ -70,7 +71,7 @@
   localparam logic [11:0] OFFSET_ERR_INFO    = 12'h03C;
 
   localparam logic [31:0] ID_VALUE  = 32'h0B0E_0100;
-  localparam logic [10:0] CFG_RESET = 11'h030;
+  localparam logic [11:0] CFG_RESET = 12'h030;
 
   // An acknowledge raised just before ahb_hresetn for the request that the
   // reset dropped can still be on its way through the synchronizers. The
@@ -94,7 +95,7 @@
   logic        req_q;
   logic [9:0]  req_address_q;
   logic        req_write_q;
-  logic [10:0] req_wdata_q;
+  logic [11:0] req_wdata_q;
   logic        ack_hclk;
   logic        transfer_start;
   logic        req_raise;
@@ -104,7 +105,7 @@
   logic        ack_q;
   logic [31:0] rdata_q;
   logic        cfg_hold_q;
-  logic [10:0] cfg_q;
+  logic [11:0] cfg_q;
   logic        bist_start_q;
   logic        request_new;
   logic        cfg_write;
@@ -174,7 +175,7 @@
     if (req_raise) begin
       req_address_q <= address_q;
       req_write_q   <= write_q;
-      req_wdata_q   <= ahb_hwdata[10:0];
+      req_wdata_q   <= ahb_hwdata[11:0];
     end
   end
 
@@ -245,6 +246,7 @@
   assign cfg_awcache = cfg_q[7:4];
   assign cfg_awprot  = cfg_q[10:8];
   assign cfg_hold    = cfg_hold_q;
+  assign cfg_strict  = cfg_q[11];
   assign bist_start  = bist_start_q;
 
   // read mux
@@ -254,7 +256,7 @@
         read_value = ID_VALUE;
       end
       OFFSET_CFG: begin
-        read_value = {21'd0, cfg_q};
+        read_value = {20'd0, cfg_q};
       end
       OFFSET_STATUS: begin
         read_value = {21'd0, ingress_stopped, bist_busy, cfg_hold_q, entries_used};
diff -ruN a/rtl/iwb_ingress.sv b/rtl/iwb_ingress.sv
--- a/rtl/iwb_ingress.sv	2026-12-24 05:32:17.730642250 +0000
+++ b/rtl/iwb_ingress.sv	2026-12-24 05:32:17.901559010 +0000
@@ -26,6 +26,9 @@
   input  logic [15:0]  pcie_wr_rid,
   input  logic         pcie_wr_ro,
 
+  // every line strict while CFG.STRICT is set
+  input  logic         cfg_strict,
+
   // control
   input  logic         ready_allow,
   input  logic         drain,
@@ -196,7 +199,7 @@
   assign line_data  = residue_pending_q ? residue_data_q : joined_data;
   assign line_mask  = residue_pending_q ? residue_mask_q : joined_mask;
   assign line_rid   = beat_rid_q;
-  assign line_ro    = beat_ro_q;
+  assign line_ro    = beat_ro_q && !cfg_strict;
 
   // Credits count free line queue slots. An accepted beat takes one at once,
   // a dropped line gives it back, and the residue line takes one when sent.
diff -ruN a/rtl/punakha_iwb.sv b/rtl/punakha_iwb.sv
--- a/rtl/punakha_iwb.sv	2026-12-24 05:32:17.730915843 +0000
+++ b/rtl/punakha_iwb.sv	2026-12-24 05:32:26.403275284 +0000
@@ -142,6 +142,7 @@
   logic [3:0]   cfg_awcache;
   logic [2:0]   cfg_awprot;
   logic         cfg_hold;
+  logic         cfg_strict;
 
   // events
   logic         ev_write;
@@ -199,6 +200,7 @@
     .pcie_wr_be    (pcie_wr_be),
     .pcie_wr_rid   (pcie_wr_rid),
     .pcie_wr_ro    (pcie_wr_ro),
+    .cfg_strict    (cfg_strict),
     .ready_allow   (ready_allow),
     .drain         (drain),
     .ingress_idle  (ingress_idle),
@@ -404,6 +406,7 @@
     .cfg_awcache     (cfg_awcache),
     .cfg_awprot      (cfg_awprot),
     .cfg_hold        (cfg_hold),
+    .cfg_strict      (cfg_strict),
     .entries_used    (entries_used),
     .ingress_stopped (drain),
     .bist_start      (bist_start),
diff -ruN a/tb/iwb_ref_model.sv b/tb/iwb_ref_model.sv
--- a/tb/iwb_ref_model.sv	2026-12-24 05:32:17.731068027 +0000
+++ b/tb/iwb_ref_model.sv	2026-12-24 06:23:18.431659405 +0000
@@ -27,6 +27,8 @@
     logic [63:0]     mask;
     logic [15:0]     rid;
     bit              ro;
+    bit              requested_ro;
+    bit              either;
     bit              must_merge;
     longint unsigned cycle;
   endclass
@@ -66,6 +68,15 @@
     logic [63:0]     current_mask;
     bit              current_covered;
 
+    // CFG.STRICT as the lines leaving the ingress see it
+    bit              strict_setting;
+    bit              strict_changing;
+    longint unsigned beat_cycle;
+    longint unsigned beat_first_seq;
+    longint unsigned beat_residue_seq;
+    logic [41:0]     beat_line;
+    bit              outcome[longint unsigned];
+
     // undelivered writes, by line and by acceptance number
     longint unsigned next_seq;
     line_chain       chains[logic [41:0]];
@@ -94,6 +105,9 @@
     longint unsigned lost_lines;
     longint unsigned discarded_beats;
     longint unsigned ambiguous;
+    longint unsigned either_lines;
+    longint unsigned either_strict;
+    longint unsigned either_relaxed;
     int unsigned     longest_run;
     int unsigned     most_pending;
 
@@ -112,6 +126,11 @@
       current_line = '0;
       current_data = '0;
       current_mask = '0;
+      strict_setting = 0;
+      strict_changing = 0;
+      beat_cycle = 0;
+      beat_first_seq = 1;
+      beat_residue_seq = 0;
       next_seq = 1;
       previous_valid = 0;
       lines_accepted = 0;
@@ -123,6 +142,9 @@
       lost_lines = 0;
       discarded_beats = 0;
       ambiguous = 0;
+      either_lines = 0;
+      either_strict = 0;
+      either_relaxed = 0;
       longest_run = 0;
       most_pending = 0;
     endfunction
@@ -148,6 +170,10 @@
         return;
       end
       discard = 0;
+      beat_cycle = cycle;
+      beat_first_seq = next_seq;
+      beat_residue_seq = 0;
+      beat_line = sop ? addr[47:6] : 42'((write_addr + 48'(write_pos)) >> 6);
       if (sop) begin
         if (in_write) fail($sformatf("bench sent sop inside a write at %h", addr));
         in_write = 1;
@@ -184,6 +210,9 @@
       end
       write_pos += 64;
       if (eop) begin
+        // the spill of a last beat into the next line leaves the ingress a
+        // cycle later at the earliest, and waits there for line queue credit
+        if (current_mask != '0 && current_line != beat_line) beat_residue_seq = next_seq;
         emit_line();
         in_write = 0;
       end
@@ -203,7 +232,13 @@
       write.data = current_data;
       write.mask = current_mask;
       write.rid = write_rid;
-      write.ro = write_ro;
+      write.requested_ro = write_ro;
+      write.ro = write_ro && !strict_setting;
+      write.either = write_ro && strict_changing;
+      if (write.either) begin
+        write.ro = 1;
+        either_lines++;
+      end
       write.cycle = cycle;
       write.must_merge = merge_lines.exists(current_line) && chains.exists(current_line) &&
                          chains[current_line].writes.size() != 0;
@@ -212,10 +247,32 @@
       chains[current_line].writes.push_back(write);
       pending[write.seq] = write;
       lines_accepted++;
-      if (!write_ro) strict_lines++;
+      if (!write.ro) strict_lines++;
       if (pending.num() > most_pending) most_pending = pending.num();
     endfunction
 
+    // CFG.STRICT
+
+    // A line takes the setting in force when it leaves the ingress. From the
+    // start of a CFG write that changes STRICT until its acknowledge, every
+    // relaxed line may take either attribute, and so may the lines of the
+    // last beat that can still be in the ingress.
+    function void strict_change_begin();
+      strict_changing = 1;
+      for (longint unsigned seq = beat_first_seq; seq < next_seq; seq++) begin
+        if (!pending.exists(seq) || !pending[seq].requested_ro || pending[seq].either) continue;
+        if (cycle > beat_cycle + 1 && seq != beat_residue_seq) continue;
+        pending[seq].either = 1;
+        pending[seq].ro = 1;
+        either_lines++;
+      end
+    endfunction
+
+    function void strict_change_end(bit value);
+      strict_setting = value;
+      strict_changing = 0;
+    endfunction
+
     // AXI side
 
     // Called at every clock edge out of core reset with the values seen at that edge.
@@ -285,6 +342,8 @@
       longint unsigned newest_strict;
       longint unsigned oldest;
       line_write    first;
+      bit           first_ro;
+      bit           strict;
 
       line = address.addr[47:6];
       if (!chains.exists(line) || chains[line].writes.size() == 0) begin
@@ -322,13 +381,23 @@
       if (first.must_merge)
         fail($sformatf("line %h: write seq %0d had to merge into the open entry ahead of it but opened transfer of its own",
                        line, first.seq));
-      if (address.user !== {first.ro, first.rid})
+
+      // a line that opens its transfer shows the attribute it took on awuser
+      first_ro = first.ro;
+      if (first.either) begin
+        first_ro = address.user[16];
+        outcome[first.seq] = first_ro;
+        if (first_ro) either_relaxed++;
+        else either_strict++;
+      end
+      if (address.user !== {first_ro, first.rid})
         fail($sformatf("line %h: awuser %h, expected %h of the write that opened it (seq %0d)",
                        line, address.user, {first.ro, first.rid}, first.seq));
       newest_strict = 0;
       for (int k = 0; k < count; k++) begin
-        if (!chain.writes[k].ro) newest_strict = chain.writes[k].seq;
-        if (k > 0 && !chain.writes[k].ro && first.ro)
+        strict = (k == 0) ? !first_ro : !chain.writes[k].ro && !chain.writes[k].either;
+        if (strict) newest_strict = chain.writes[k].seq;
+        if (k > 0 && strict && first_ro)
           fail($sformatf("line %h: strict write seq %0d merged into an entry opened by relaxed write seq %0d",
                          line, chain.writes[k].seq, first.seq));
       end
@@ -408,6 +477,8 @@
       previous_valid = 0;
       in_write = 0;
       in_reset = 1;
+      strict_setting = 0;
+      strict_changing = 0;
     endfunction
 
     function void core_reset_released();
@@ -450,6 +521,9 @@
       $display("INFO model: %0d empty lines dropped, %0d lost by reset, %0d beats discarded, most pending %0d, ambiguous %0d",
                empty_lines, lost_lines, discarded_beats, most_pending, ambiguous);
       if (required_merges != 0) $display("INFO model: %0d writes had to merge", required_merges);
+      if (either_lines != 0)
+        $display("INFO model: %0d lines met a change of STRICT, %0d of them opened a transfer strict and %0d relaxed",
+                 either_lines, either_strict, either_relaxed);
     endfunction
 
   endclass
diff -ruN a/tb/punakha_iwb_tb.sv b/tb/punakha_iwb_tb.sv
--- a/tb/punakha_iwb_tb.sv	2026-12-24 05:32:17.731324277 +0000
+++ b/tb/punakha_iwb_tb.sv	2026-12-24 06:21:25.477673346 +0000
@@ -28,6 +28,7 @@
 
   localparam logic [31:0] ID_VALUE     = 32'h0B0E0100;
   localparam logic [31:0] CFG_RESET    = 32'h00000030;
+  localparam logic [31:0] CFG_STRICT   = 32'h00000800;
   localparam logic [31:0] IDCODE_VALUE = 32'h0B0E0001;
 
   // TAP instructions
@@ -218,6 +219,7 @@
   iwb_ref_model    model;
   string           test_name;
   int unsigned     seed;
+  int unsigned     rounds;
   int unsigned     bench_errors;
   longint unsigned watchdog_cycles;
   longint unsigned core_cycle;
@@ -236,6 +238,14 @@
     return int'(fabric_state % longint'(limit));
   endfunction
 
+  function automatic void start_generators(input int unsigned run_seed);
+    longint unsigned mix;
+    mix = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(run_seed) * 64'h1000_0000_01B3);
+    for (int i = 0; i < test_name.len(); i++) mix = mix * 31 + longint'(test_name[i]);
+    stimulus = new(mix);
+    fabric_state = 64'hC2B2_AE3D_27D4_EB4F ^ (longint'(run_seed) * 64'h5851_F42D_4C95_7F2D);
+  endfunction
+
   function automatic void bench_error(string text);
     bench_errors++;
     if (bench_errors <= 30) $display("ERROR cycle %0d bench: %s", core_cycle, text);
@@ -298,6 +308,9 @@
   bit              cfg_pending;
   longint unsigned cfg_switch_cycle;
 
+  // CFG.STRICT, which AW does not show
+  bit              strict_in_force;
+
   // The request of a CFG write is raised no earlier than the hclk edge that
   // takes its data, passes two core flops and then sets the hold register,
   // so the hold rises no earlier than the third core edge after that hclk
@@ -562,6 +575,7 @@
       valid_low_edge = 0;
       cfg_in_force = CFG_RESET[10:0];
       cfg_pending = 0;
+      strict_in_force = 0;
       if (pulse_armed) begin
         pulse_armed = 0;
         pulse_active = 1;
@@ -680,12 +694,29 @@
     if (data !== expected) bench_error($sformatf("%s reads %h, expected %h", name, data, expected));
   endtask
 
-  // CFG write, tracked so that AW fields are checked against it
+  // A write that changes STRICT leaves the attribute of relaxed lines open
+  // from its start until its acknowledge.
+  function automatic void strict_change_begin(input logic [31:0] value);
+    if (value[11] != strict_in_force) model.strict_change_begin();
+  endfunction
+
+  function automatic void strict_change_end(input logic [31:0] value);
+    strict_in_force = value[11];
+    model.strict_change_end(value[11]);
+  endfunction
+
+  function automatic logic [31:0] cfg_expected();
+    return {20'd0, strict_in_force, cfg_in_force};
+  endfunction
+
+  // CFG write, tracked so that AW fields and line attributes are checked against it
   task automatic cfg_write(input logic [31:0] value);
     cfg_next = value[10:0];
     cfg_pending = (value[10:0] != cfg_in_force);
     cfg_data_edge_due = cfg_pending;
+    strict_change_begin(value);
     ahb_write(REG_CFG, value);
+    strict_change_end(value);
     cfg_data_edge_due = 0;
     if (cfg_pending) begin
       cfg_in_force = cfg_next;
@@ -921,21 +952,14 @@
 
   // Sustained full-rate unmerged lines: every set takes four lines in a row,
   // so all four ways, eight data macros, mask and address macros are busy.
-  task automatic test_workload();
+  task automatic full_rate_lines(input int unsigned window_cycles, output real ingress, output real egress);
     int unsigned total;
-    int unsigned window_cycles;
-    real         ingress;
-    real         egress;
     logic [41:0] line;
     bit          ro;
 
-    stimulus.track_data = 0;
-    fabric_fast();
-    b_delay_min = 24;
-    b_delay_max = 24;
-    window_cycles = 6000;
     total = window_cycles + 700;
-    wait_clk(20);
+    window_lines_in = 0;
+    window_lines_out = 0;
     window_start = core_cycle + 300;
     window_end = window_start + longint'(window_cycles);
     for (int n = 0; n < total; n++) begin
@@ -949,6 +973,18 @@
     egress = real'(window_lines_out) * 64.0 / (real'(window_cycles) * clk_period);
     $display("INFO workload window: edges %0d to %0d, %0d lines in, %0d lines out", window_start, window_end,
              window_lines_in, window_lines_out);
+  endtask
+
+  task automatic test_workload();
+    real ingress;
+    real egress;
+
+    stimulus.track_data = 0;
+    fabric_fast();
+    b_delay_min = 24;
+    b_delay_max = 24;
+    wait_clk(20);
+    full_rate_lines(6000, ingress, egress);
     $display("FIGURE ingress_gbps %0.2f", ingress);
     $display("FIGURE egress_gbps %0.2f", egress);
     $display("FIGURE window_start_ns %0.1f", window_start_time);
@@ -2085,13 +2121,15 @@
 
     // CFG fields, an IDLE cycle that must not write, SEQ that must
     cfg_write(32'hFFFF_FFFF);
-    ahb_expect(REG_CFG, 32'h0000_07FF, "CFG after writing all ones");
+    ahb_expect(REG_CFG, 32'h0000_0FFF, "CFG after writing all ones");
     ahb_transfer(1, REG_CFG, 32'h0000_0000, 2'b00, unused, done);
     wait_hclk(12);
-    ahb_expect(REG_CFG, 32'h0000_07FF, "CFG after an IDLE transfer");
+    ahb_expect(REG_CFG, 32'h0000_0FFF, "CFG after an IDLE transfer");
     cfg_next = 11'h2C6;
     cfg_pending = 1;
+    strict_change_begin(32'h0000_02C6);
     ahb_transfer(1, REG_CFG, 32'h0000_02C6, 2'b11, unused, done);
+    strict_change_end(32'h0000_02C6);
     if (cfg_pending) begin
       cfg_in_force = cfg_next;
       cfg_pending = 0;
@@ -2222,7 +2260,7 @@
       cfg_write(round == 2 ? CFG_RESET : {21'd0, 3'(round + 2), 4'(round + 5), 4'(round + 9)});
       aw_stall_pct = 0;
       $display("INFO CFG write in traffic took %0d core cycles", core_cycle - count_before);
-      ahb_expect(REG_CFG, {21'd0, cfg_in_force}, "CFG read after a write in traffic");
+      ahb_expect(REG_CFG, cfg_expected(), "CFG read after a write in traffic");
     end
     wait_clk(150);
     background_traffic = 0;
@@ -2658,6 +2696,343 @@
     wait_idle(3000, "tap");
   endtask
 
+  // CFG.STRICT (release 1.2). Every case runs in the one test=strict run,
+  // which also carries the STRICT workload, because the bench is held to
+  // twelve runs.
+
+  task automatic strict_profile();
+    stimulus.default_profile();
+    for (int i = 0; i < 4; i++) stimulus.pool.push_back(stimulus.random_line());
+    stimulus.pool.push_back(iwb_stimulus::line_in_set(iwb_stimulus::set_of(stimulus.pool[0]), stimulus.random_line()));
+    stimulus.pool_pct = 40;
+    stimulus.strict_pct = 30;
+    stimulus.max_beats = 4;
+    stimulus.unaligned_pct = 50;
+    stimulus.partial_pct = 30;
+    stimulus.hole_pct = 10;
+    stimulus.empty_line_pct = 5;
+    stimulus.gap_max = 4;
+    stimulus.gap_pct = 30;
+  endtask
+
+  // full-rate lines with every line strict
+  task automatic strict_workload();
+    real ingress;
+    real egress;
+    fabric_fast();
+    wait_idle(2000, "before the STRICT workload");
+    @(posedge hclk);
+    cfg_write(CFG_RESET | CFG_STRICT);
+    stimulus.track_data = 0;
+    b_delay_min = 24;
+    b_delay_max = 24;
+    wait_clk(20);
+    full_rate_lines(6000, ingress, egress);
+    $display("FIGURE strict_ingress_gbps %0.2f", ingress);
+    $display("FIGURE strict_egress_gbps %0.2f", egress);
+    wait_idle(2000, "STRICT workload");
+    stimulus.track_data = 1;
+  endtask
+
+  // Random relaxed and strict writes under AXI stalls with STRICT set. The
+  // model then takes every line as strict, so each AXI write must come after
+  // every line accepted before it.
+  task automatic strict_random_traffic(input int unsigned count);
+    longint unsigned lines_before;
+    longint unsigned strict_before;
+    fabric_fast();
+    wait_idle(2000, "before STRICT traffic");
+    @(posedge hclk);
+    cfg_write(32'h0000_0A53 | CFG_STRICT);
+    ahb_expect(REG_CFG, 32'h0000_0A53 | CFG_STRICT, "CFG with STRICT set");
+    lines_before = model.lines_accepted;
+    strict_before = model.strict_lines;
+    strict_profile();
+    stimulus.beat_gap_pct = 5;
+    b_delay_min = 0;
+    b_delay_max = 20;
+    mood_kind = 0;
+    moods_on = 1;
+    fork
+      mood_loop();
+    join_none
+    for (int i = 0; i < int'(count); i++) begin
+      wait_room(8);
+      stimulus.random_write();
+    end
+    wait_sent();
+    moods_on = 0;
+    stimulus.beat_gap_pct = 0;
+    wait_clk(300);
+    fabric_fast();
+    wait_idle(3000, "STRICT traffic");
+    if (model.strict_lines - strict_before != model.lines_accepted - lines_before)
+      bench_error("lines taken as relaxed with STRICT set");
+    $display("INFO STRICT under stalls: %0d lines, every one strict", model.lines_accepted - lines_before);
+  endtask
+
+  // STRICT set and cleared while traffic runs and AXI stalls
+  task automatic strict_toggles(input int unsigned rounds);
+    logic [31:0] value;
+    strict_profile();
+    b_delay_min = 0;
+    b_delay_max = 20;
+    mood_kind = 2;
+    moods_on = 1;
+    background_traffic = 1;
+    fork
+      mood_loop();
+      traffic_loop();
+    join_none
+    for (int round = 0; round < int'(rounds); round++) begin
+      wait_clk(60 + stimulus.below(200));
+      @(posedge hclk);
+      value = cfg_expected() ^ CFG_STRICT;
+      if (round % 3 == 2) value = {20'd0, value[11], 3'(round), 4'(round + 1), 4'(round + 7)};
+      cfg_write(value);
+      ahb_expect(REG_CFG, value, "CFG after a STRICT change in traffic");
+    end
+    background_traffic = 0;
+    moods_on = 0;
+    wait_sent();
+    wait_clk(300);
+    fabric_fast();
+    wait_idle(3000, "STRICT changes in traffic");
+  endtask
+
+  // A residue line held in the ingress across a CFG write that changes
+  // STRICT. With the AXI side held, four lines fill the output queue and four
+  // more fill one set, so a fifth line of that set replays and the line queue
+  // fills behind it. A one-beat write across two lines then takes the last
+  // credit with its first line, and its spill waits in the ingress. The CFG
+  // write keeps grants stopped, so the set stays full until the write is
+  // acknowledged. The first line has left and keeps its attribute, the spill
+  // may take either, and lines taken after the acknowledge take the new one.
+  task automatic strict_residue_case(input bit strict_before);
+    logic [5:0]      index;
+    logic [41:0]     line;
+    longint unsigned residue_seq;
+    logic [31:0]     value;
+    string           change;
+    string           taken;
+
+    fabric_fast();
+    wait_idle(3000, "before the residue case");
+    @(posedge hclk);
+    cfg_write({20'd0, strict_before, cfg_in_force});
+    aw_hold = 1;
+    w_hold = 1;
+    index = 6'(stimulus.below(64));
+    for (int i = 0; i < 4; i++)
+      stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(1 + i), stimulus.random_line()), 1, 16'hA000, 0);
+
+    // a full set, and the line queue stalled behind it
+    for (int i = 0; i < 5; i++)
+      stimulus.queue_line(iwb_stimulus::line_in_set(index, stimulus.random_line()), stimulus.below(2) != 0, 16'hA001, 0);
+    for (int i = 0; i < 3; i++)
+      stimulus.queue_line(iwb_stimulus::line_in_set(index ^ 6'(8 + i), stimulus.random_line()), 1, 16'hA002, 0);
+
+    // the spill line, in another set and the same 4 KB page
+    do line = stimulus.random_line();
+    while (line[5:0] == 6'd63 || iwb_stimulus::set_of(line) == index || iwb_stimulus::set_of(line + 42'd1) == index);
+    stimulus.queue_write({line, 6'd32}, 16, 4'hF, 4'hF, 1, 16'hA003, 0);
+    wait_sent();
+    wait_clk(40);
+    residue_seq = model.next_seq - 1;
+    if (model.beat_residue_seq != residue_seq || pcie_wr_ready !== 1'b0)
+      bench_error("residue case: the spill of the last write is not waiting");
+
+    // release the output queue while the CFG write holds the grants
+    value = cfg_expected() ^ CFG_STRICT;
+    fork
+      cfg_write(value);
+      begin
+        wait_clk(60);
+        aw_hold = 0;
+        w_hold = 0;
+      end
+    join
+
+    // lines accepted after the acknowledge
+    for (int i = 0; i < 6; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'hA004, 0);
+    wait_idle(3000, "residue case");
+    if (!model.outcome.exists(residue_seq)) begin
+      bench_error("residue case: the spill line did not open an AXI write of its own");
+    end else begin
+      change = strict_before ? "cleared" : "set";
+      if (model.outcome[residue_seq]) taken = "relaxed";
+      else taken = "strict";
+      if (model.outcome[residue_seq] == strict_before) taken = {taken, ", the new setting"};
+      else taken = {taken, ", the old setting"};
+      $display("INFO residue line held across a CFG write that %s STRICT left %s", change, taken);
+    end
+  endtask
+
+  // BIST start with STRICT set, traffic before and after the run
+  task automatic strict_bist();
+    fabric_fast();
+    wait_idle(2000, "before BIST with STRICT set");
+    @(posedge hclk);
+    cfg_write(CFG_RESET | CFG_STRICT);
+    strict_profile();
+    aw_stall_pct = 50;
+    w_stall_pct = 50;
+    b_delay_min = 5;
+    b_delay_max = 25;
+    background_traffic = 1;
+    fork
+      traffic_loop();
+    join_none
+    wait_clk(200);
+    bist_in_traffic(2);
+    wait_clk(200);
+    background_traffic = 0;
+    fabric_fast();
+    wait_idle(2000, "BIST with STRICT set");
+    @(posedge hclk);
+    ahb_expect(REG_CFG, CFG_RESET | CFG_STRICT, "CFG after a BIST run");
+  endtask
+
+  // ahb_hresetn alone while a CFG write of STRICT waits for issued lines.
+  // With AW held throughout (lead 0) the write cannot be applied before the
+  // reset. Otherwise AW is released that many hclk cycles ahead of the
+  // reset, so the write may be applied, or even completed. The first read
+  // after the release says which, and later lines follow it.
+  task automatic strict_hresetn(input int unsigned lead);
+    logic [31:0] value;
+    logic [31:0] read_value;
+    logic [31:0] written;
+    bit          done;
+    bit          read_done;
+    string       outcome;
+
+    hresetn_checks = 1;
+    strict_profile();
+    fabric_fast();
+    b_delay_min = 2;
+    b_delay_max = 10;
+    background_traffic = 1;
+    fork
+      traffic_loop();
+    join_none
+    wait_clk(100);
+    aw_hold = 1;
+    wait_clk(20);
+    @(posedge hclk);
+    value = cfg_expected() ^ CFG_STRICT;
+    strict_change_begin(value);
+    fork
+      ahb_transfer(1, REG_CFG, value, 2'b10, written, done);
+      begin
+        wait_hclk(14 - lead);
+        if (lead != 0) aw_hold = 0;
+        wait_hclk(lead);
+        hresetn_drive = 1'b0;
+      end
+    join
+    aw_hold = 0;
+    if (done && lead == 0) bench_error("CFG write completed with an issued line held at AW");
+    wait_hclk(6);
+    hresetn_drive = 1'b1;
+    ahb_transfer(0, REG_CFG, '0, 2'b10, read_value, read_done);
+    if (!read_done || read_value !== value && (done || read_value !== (value ^ CFG_STRICT)))
+      bench_error($sformatf("first CFG read after ahb_hresetn gave %h (done %0d), expected %h%s", read_value, read_done,
+                            value, done ? "" : $sformatf(" or %h", value ^ CFG_STRICT)));
+    strict_change_end(read_value);
+    if (done) outcome = "completed";
+    else if (read_value[11] == value[11]) outcome = "applied";
+    else outcome = "dropped";
+    if (lead == 0)
+      $display("INFO ahb_hresetn with AW held, with a CFG write of STRICT %0d pending: the write was %s", value[11], outcome);
+    else
+      $display("INFO ahb_hresetn %0d hclk cycles after AW release, with a CFG write of STRICT %0d pending: the write was %s",
+               lead, value[11], outcome);
+    wait_clk(200);
+    background_traffic = 0;
+    wait_idle(3000, "ahb_hresetn with a STRICT write pending");
+  endtask
+
+  // rst_n alone with STRICT set, in a cycle where a beat can be taken and
+  // AXI valids wait. A relaxed write waits at the port as rst_n rises, so it
+  // is taken in the first cycle that ready allows, and must leave relaxed.
+  task automatic strict_core_reset();
+    int unsigned waited;
+    bit          read_done;
+
+    fabric_fast();
+    wait_idle(2000, "before rst_n with STRICT set");
+    @(posedge hclk);
+    cfg_write(32'h0000_08A5);
+    strict_profile();
+    b_delay_min = 2;
+    b_delay_max = 20;
+    aw_stall_pct = 30;
+    w_stall_pct = 30;
+    background_traffic = 1;
+    fork
+      traffic_loop();
+    join_none
+    wait_clk(150);
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #(clk_period * 0.3);
+      waited++;
+    end while (!(pcie_wr_ready && pcie_valid_drive && (axi_awvalid || axi_wvalid)) && waited < 2000);
+    if (waited >= 2000) bench_error("stimulus: no cycle with a beat and an AXI valid waiting");
+    reset_timing = 1;
+    rst_n = 1'b0;
+    background_traffic = 0;
+    read_done = 0;
+    fork
+      begin
+        @(posedge hclk);
+        ahb_expect(REG_CFG, CFG_RESET, "CFG read across rst_n with STRICT set");
+        read_done = 1;
+      end
+    join_none
+    wait_clk(25);
+    aw_stall_pct = 0;
+    w_stall_pct = 0;
+    stimulus.queue.delete();
+    pcie_presented = 0;
+    pcie_gap_loaded = 0;
+    pcie_valid_drive = 0;
+    stimulus.queue_write({stimulus.random_line(), 6'd0}, 16, 4'hF, 4'hF, 1, 16'hA100, 0);
+    @(posedge clk);
+    @(posedge clk);
+    if (!pcie_presented) bench_error("stimulus: no beat waiting at rst_n release");
+    #(clk_period * 0.6);
+    rst_n = 1'b1;
+    reset_timing = 0;
+    while (!read_done) @(posedge hclk);
+    for (int i = 0; i < 20; i++) stimulus.queue_line(stimulus.random_line(), 1, 16'hA101, 0);
+    wait_idle(2000, "after rst_n with STRICT set");
+    @(posedge hclk);
+    ahb_expect(REG_CFG, CFG_RESET, "CFG after rst_n with STRICT set");
+  endtask
+
+  task automatic test_strict();
+    wait_clk(20);
+    @(posedge hclk);
+    ahb_expect(REG_CFG, CFG_RESET, "CFG");
+    cfg_write(32'h0000_0FFF);
+    ahb_expect(REG_CFG, 32'h0000_0FFF, "CFG with every field set");
+    cfg_write(CFG_RESET);
+    ahb_expect(REG_CFG, CFG_RESET, "CFG after STRICT cleared");
+
+    strict_workload();
+    strict_random_traffic(500);
+    strict_toggles(12);
+    strict_residue_case(1);
+    strict_residue_case(0);
+    strict_bist();
+    for (int lead = 0; lead <= 12; lead++) strict_hresetn(lead);
+    strict_core_reset();
+    fabric_fast();
+    wait_idle(3000, "strict");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run
 
@@ -2665,23 +3040,21 @@
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    // Rounds repeat the test with the next seeds in one run. The ordering
+    // seeds share a run this way, which leaves room for test=strict within
+    // the twelve runs that sign-off allows.
+    if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
 
     model = new();
     bench_errors = 0;
     core_cycle = 0;
     hclk_cycle = 0;
     finishing = 0;
-    begin
-      longint unsigned mix;
-      mix = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h1000_0000_01B3);
-      for (int i = 0; i < test_name.len(); i++) mix = mix * 31 + longint'(test_name[i]);
-      stimulus = new(mix);
-    end
-    fabric_state = 64'hC2B2_AE3D_27D4_EB4F ^ (longint'(seed) * 64'h5851_F42D_4C95_7F2D);
+    start_generators(seed);
     case (test_name)
       "workload":   watchdog_cycles = 20000;
       "latency":    watchdog_cycles = 5000;
-      "ordering":   watchdog_cycles = 60000;
+      "ordering":   watchdog_cycles = 60000 * longint'(rounds);
       "axi_stalls": watchdog_cycles = 30000;
       "resets":     watchdog_cycles = 30000;
       "registers":  watchdog_cycles = 40000;
@@ -2690,6 +3063,7 @@
       "bist_fault": watchdog_cycles = 90000;
       "store_full": watchdog_cycles = 30000;
       "same_set":   watchdog_cycles = 80000;
+      "strict":     watchdog_cycles = 80000;
       default:      watchdog_cycles = 1000;
     endcase
 
@@ -2738,6 +3112,7 @@
     stray_sent = 0;
     cfg_in_force = CFG_RESET[10:0];
     cfg_next = CFG_RESET[10:0];
+    strict_in_force = 0;
     cfg_pending = 0;
     cfg_switch_cycle = 0;
     cfg_data_edge_due = 0;
@@ -2824,7 +3199,14 @@
     case (test_name)
       "workload":   test_workload();
       "latency":    test_latency();
-      "ordering":   test_ordering();
+      "ordering": begin
+        test_ordering();
+        for (int round = 1; round < int'(rounds); round++) begin
+          $display("INFO test %s seed %0d", test_name, seed + round);
+          start_generators(seed + round);
+          test_ordering();
+        end
+      end
       "axi_stalls": test_axi_stalls();
       "resets":     test_resets();
       "registers":  test_registers();
@@ -2833,6 +3215,7 @@
       "bist_fault": test_bist_fault();
       "store_full": test_store_full();
       "same_set":   test_same_set();
+      "strict":     test_strict();
       default:      bench_error($sformatf("unknown test %s", test_name));
     endcase
 
