// Wait states of each AHB transfer in a run of the bench: the hclk cycles
// with ahb_hreadyout low in its data phase, written to +waits=FILE as
// "R|W ADDRESS WAITS" (scripts/ahb_waits.sh).
module ahb_wait_probe;
  punakha_iwb_tb bench ();
  logic [11:0] pend_addr, cur_addr;
  logic        pend_write, cur_write, in_data;
  int          waits;
  int          fd;
  string       path;
  initial begin
    in_data = 0;
    waits = 0;
    if (!$value$plusargs("waits=%s", path)) $fatal(1, "ahb_wait_probe: no +waits=FILE");
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "ahb_wait_probe: cannot write %s", path);
  end
  always @(posedge bench.hclk) begin
    if (bench.ahb_hresetn !== 1'b1) begin in_data = 0; waits = 0; end
    else begin
      if (in_data) begin
        if (bench.ahb_hreadyout === 1'b0) waits++;
        else begin
          $fdisplay(fd, "%0s %h %0d", cur_write ? "W" : "R", cur_addr, waits);
          $fflush(fd);
          in_data = 0;
          waits = 0;
        end
      end
      if (bench.ahb_hsel && bench.ahb_htrans[1] && bench.ahb_hreadyout === 1'b1) begin
        in_data = 1; cur_addr = bench.ahb_haddr[11:0]; cur_write = bench.ahb_hwrite; waits = 0;
      end
    end
  end
endmodule
