`timescale 1ns/1ps
// Scan shift through every chain of the gate-level netlist.
// The expected length and inversion of each chain come in as +length<i>= and +parity<i>=.
module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxCycles = 8192;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // one 10 ns clock on every domain, in phase
  always #5 clock = ~clock;

  punakha_iwb dut (
    .clk(clock), .rst_n(1'b0), .hclk(clock), .ahb_hresetn(1'b0), .tck(clock), .trst_n(1'b0),
    .pcie_wr_valid(1'b0), .pcie_wr_ready(), .pcie_wr_sop(1'b0), .pcie_wr_eop(1'b0),
    .pcie_wr_addr('0), .pcie_wr_data('0), .pcie_wr_be('0), .pcie_wr_rid('0), .pcie_wr_ro(1'b0),
    .axi_awvalid(), .axi_awready(1'b0), .axi_awid(), .axi_awaddr(), .axi_awlen(), .axi_awsize(),
    .axi_awburst(), .axi_awcache(), .axi_awprot(), .axi_awuser(), .axi_wvalid(), .axi_wready(1'b0),
    .axi_wdata(), .axi_wstrb(), .axi_wlast(), .axi_bvalid(1'b0), .axi_bready(), .axi_bid('0),
    .axi_bresp('0),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
    .ahb_hwdata('0), .ahb_hready(1'b1), .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(),
    .tap_tms(1'b0), .tap_tdi(1'b0), .tap_tdo(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int    length [Chains];
  bit    parity [Chains];
  bit    sent [Chains][MaxCycles];
  int    misses [Chains];
  int    first_miss [Chains];
  bit [31:0] lfsr [Chains];

  initial begin
    int longest;
    int cycles;
    int passed;
    int given_length;
    int given_parity;

    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), given_parity)) begin
        $display("FAIL chain %0d: no expected length or parity given", chain);
        $finish;
      end
      length[chain] = given_length;
      parity[chain] = given_parity[0];
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      misses[chain] = 0;
      first_miss[chain] = -1;
    end

    // Every bit must reappear exactly a chain's length later, so the whole
    // chain is flushed twice with fresh bits.
    cycles = 2 * longest + 16;
    if (cycles > MaxCycles) begin
      $display("FAIL chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end

    // Drive on the falling edge, sample just before the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h8020_0003 : lfsr[chain] >> 1;
      end
      #4;
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
          if (misses[chain] == 0) first_miss[chain] = cycle;
          misses[chain]++;
        end
      end
      #6;
    end

    passed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (misses[chain] == 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops, parity %0d, %0d bits back", chain, length[chain], parity[chain],
                 cycles - length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, parity %0d, %0d of %0d bits wrong from cycle %0d", chain,
                 length[chain], parity[chain], misses[chain], cycles - length[chain], first_miss[chain]);
      end
    end
    if (passed == Chains) $display("SCAN SHIFT PASS: %0d of %0d chains", passed, Chains);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", passed, Chains);
    $finish;
  end

endmodule

// A zero-delay netlist with a clock tree races. A flop whose clock leaves the
// tree a few buffers earlier would update before its neighbour samples it, so
// each scan flop of the kit is given a clock-to-output delay of 10 ps here.
`define DELAYED_SCAN_FLOP(cell) \
  module cell``_delayed (output QN, input D, input SE, input SI, input CLK); \
    wire cell_qn; \
    cell``_ASAP7_75t_R kit_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    assign #0.01 QN = cell_qn; \
  endmodule

`DELAYED_SCAN_FLOP(SDFHx1)
`DELAYED_SCAN_FLOP(SDFHx2)
`DELAYED_SCAN_FLOP(SDFHx3)
`DELAYED_SCAN_FLOP(SDFHx4)
`DELAYED_SCAN_FLOP(SDFLx1)
`DELAYED_SCAN_FLOP(SDFLx2)
`DELAYED_SCAN_FLOP(SDFLx3)
`DELAYED_SCAN_FLOP(SDFLx4)
