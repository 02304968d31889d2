`timescale 1ns/1ps
// Restart bench with a stuck bit planted in data macro 5 for the second BIST run alone
// This top writes into a macro model, so sign-off cannot run it. scripts/restart_bench.sh does.
module punakha_iwb_restart_probe;

  punakha_iwb_restart_tb bench ();

  // the flat netlist keeps the RTL path as one escaped name
`ifdef NETLIST
  `define LATE_STUCK_MACRO bench.dut.\u_store.u_data5.u_macro
`else
  `define LATE_STUCK_MACRO bench.dut.u_store.u_data5.u_macro
`endif

  // RTL assertions wait for the first core reset to end, since a random or
  // all-ones start leaves the core reset synchronizer itself unknown
  initial begin
    $assertoff;
    @(posedge bench.rst_n);
    repeat (8) @(posedge bench.clk);
    $asserton;
  end

  string late_inst;
  int    late_bit;
  int    late_value;

  initial begin
    if ($value$plusargs("late_stuck=%s", late_inst)) begin
      if (!$value$plusargs("late_stuck_bit=%d", late_bit)) late_bit = 0;
      if (!$value$plusargs("late_stuck_value=%d", late_value)) late_value = 0;
      if (late_inst != "u_data5") $error("+late_stuck=%s: only u_data5 can be planted", late_inst);
      wait (bench.late_stuck_window);
      `LATE_STUCK_MACRO .stuck_bit = late_bit;
      `LATE_STUCK_MACRO .stuck_value = late_value;
      `LATE_STUCK_MACRO .stuck = 1'b1;
      $display("INFO probe: data macro 5 bit %0d stuck at %0d from cycle %0d", late_bit, late_value, bench.core_cycle);
      wait (!bench.late_stuck_window);
      `LATE_STUCK_MACRO .stuck = 1'b0;
      $display("INFO probe: data macro 5 clean again from cycle %0d", bench.core_cycle);
    end
  end

endmodule
