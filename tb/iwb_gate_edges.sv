// Edges that one clock gate passes against the loads of its port or bank, bound into every iwb_clock_gate
package iwb_gate_edges_pkg;
  int unsigned gates;
  int unsigned undefined_gates;
  int unsigned idle_gates;
  longint unsigned idle_edges;
endpackage

module iwb_gate_edges (
  input logic clk,
  input logic gated_clk
);
  import iwb_gate_edges_pkg::*;

  // Set by the load conditions of tb/iwb_gate_check.sv. need is high in a
  // cycle whose closing edge loads or resets the port or bank. A gate whose
  // bank is judged by its value also counts every edge that changes watch.
  bit           defined;
  bit           by_change;
  logic         need;
  logic [511:0] watch;

  longint unsigned passed;
  longint unsigned needed;
  longint unsigned idle;
  bit              edge_seen;
  bit              started;
  logic            need_due;
  logic [511:0]    watch_before;
  string           name;

  initial begin
    name = $sformatf("%m");
    for (int i = 0; i + 4 <= name.len(); i++)
      if (name.substr(i, i + 3) == "dut.") begin
        name = name.substr(i + 4, name.len() - 1);
        break;
      end
    name = name.substr(0, name.len() - 9);
  end

  always @(posedge gated_clk) edge_seen = 1;

  // Each rising edge is judged at the falling edge after it, against the
  // load condition sampled at the falling edge before it.
  always @(negedge clk) begin
    bit changed;
    if (!started) begin
      started = 1;
      gates++;
      if (!defined) begin
        undefined_gates++;
        $display("ERROR gate %s: no load condition", name);
      end
    end else begin
      changed = by_change && (watch !== watch_before);
      if (need_due || changed) needed++;
      if (edge_seen) begin
        passed++;
        if (!need_due && !changed) begin
          if (idle == 0) idle_gates++;
          idle++;
          idle_edges++;
          if (idle <= 3) $display("ERROR gate %s: edge before %0.3f ns passed with no load or reset due", name, $realtime);
        end
      end
    end
    edge_seen = 0;
    need_due = need;
    watch_before = watch;
  end

  final $display("GATE %s passed %0d needed %0d idle %0d", name, passed, needed, idle);

endmodule
