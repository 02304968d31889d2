// AHB-Lite slave on hclk in front of the register file, which lives on clk.
// Each transfer is held in hclk flops and handed to the core by a four-phase
// request and acknowledge through two-stage synchronizers, and ahb_hreadyout
// stays low until the acknowledge returns. A CFG write stops grants and is
// applied and acknowledged once no grant or AXI transfer is in flight.
module iwb_ahb_regs (
  // AHB-Lite
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic        grant_busy,
  input  logic        outstanding,
  output logic [3:0]  cfg_axi_id,
  output logic [3:0]  cfg_awcache,
  output logic [2:0]  cfg_awprot,
  output logic        cfg_hold,
  output logic        cfg_strict,

  // status
  input  logic [7:0]  entries_used,
  input  logic        ingress_stopped,

  // BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail_any,
  input  logic [13:0] bist_fail_map,
  input  logic [31:0] bist_cycles,

  // events
  input  logic        ev_write,
  input  logic        ev_line,
  input  logic        ev_merge,
  input  logic        ev_issued,
  input  logic        ev_error,
  input  logic [1:0]  error_resp,
  input  logic        ev_replay
);

  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_CFG         = 12'h004;
  localparam logic [11:0] OFFSET_STATUS      = 12'h008;
  localparam logic [11:0] OFFSET_BIST_CTRL   = 12'h00C;
  localparam logic [11:0] OFFSET_BIST_STATUS = 12'h010;
  localparam logic [11:0] OFFSET_BIST_CYCLES = 12'h014;
  localparam logic [11:0] OFFSET_CNT_WRITES  = 12'h020;
  localparam logic [11:0] OFFSET_CNT_LINES   = 12'h024;
  localparam logic [11:0] OFFSET_CNT_MERGES  = 12'h028;
  localparam logic [11:0] OFFSET_CNT_ISSUED  = 12'h02C;
  localparam logic [11:0] OFFSET_ERR_COUNT   = 12'h030;
  localparam logic [11:0] OFFSET_CNT_REPLAYS = 12'h034;
  localparam logic [11:0] OFFSET_CNT_CLEAR   = 12'h038;
  localparam logic [11:0] OFFSET_ERR_INFO    = 12'h03C;

  localparam logic [31:0] ID_VALUE  = 32'h0B0E_0100;

  // event counters, in the order of count_events
  localparam int COUNTERS       = 6;
  localparam int COUNT_WRITES   = 0;
  localparam int COUNT_LINES    = 1;
  localparam int COUNT_MERGES   = 2;
  localparam int COUNT_ISSUED   = 3;
  localparam int COUNT_ERRORS   = 4;
  localparam int COUNT_REPLAYS  = 5;
  localparam logic [11:0] CFG_RESET = 12'h030;

  // An acknowledge raised just before ahb_hresetn for the request that the
  // reset dropped can still be on its way through the synchronizers. The
  // first request after reset waits this many hclk cycles, which covers the
  // return trip with clk faster than hclk.
  localparam logic [2:0]  RESTART_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    AHB_IDLE,
    AHB_DATA,
    AHB_WAIT
  } ahb_state_t;

  // hclk side
  ahb_state_t  ahb_state_q;
  logic        hreadyout_q;
  logic [31:0] hrdata_q;
  logic [2:0]  restart_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic        req_q;
  logic [9:0]  req_address_q;
  logic        req_write_q;
  logic [11:0] req_wdata_q;
  logic        ack_hclk;
  logic        transfer_start;
  logic        req_raise;

  // clk side
  logic        req_core;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        cfg_hold_q;
  logic [11:0] cfg_q;
  logic        bist_start_q;
  logic        request_new;
  logic        cfg_write;
  logic        cfg_apply;
  logic        access_now;
  logic        counter_clear;
  logic [31:0] read_value;
  logic        rdata_clk;
  logic [COUNTERS-1:0] count_events;
  logic [31:0] counts [COUNTERS];
  logic        error_seen_q;
  logic [1:0]  error_code_q;

  // address phase
  assign transfer_start = ahb_hsel && ahb_hready && ahb_htrans[1];

  // New requests wait for the previous acknowledge to fall.
  assign req_raise = ahb_hresetn && (ahb_state_q == AHB_DATA) && (restart_q == 3'd0) && !ack_hclk;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_state_q <= AHB_IDLE;
      hreadyout_q <= 1'b1;
      hrdata_q    <= '0;
      req_q       <= 1'b0;
      restart_q   <= RESTART_CYCLES;
    end else begin
      if (restart_q != 3'd0) begin
        restart_q <= restart_q - 3'd1;
      end
      case (ahb_state_q)
        AHB_IDLE: begin
          if (transfer_start) begin
            ahb_state_q <= AHB_DATA;
            hreadyout_q <= 1'b0;
          end
        end
        AHB_DATA: begin
          if (req_raise) begin
            ahb_state_q <= AHB_WAIT;
            req_q       <= 1'b1;
          end
        end
        default: begin
          if (ack_hclk) begin
            ahb_state_q <= AHB_IDLE;
            req_q       <= 1'b0;
            hreadyout_q <= 1'b1;
            hrdata_q    <= rdata_q;
          end
        end
      endcase
    end
  end

  // The request fields change only when a request is raised, never in the
  // cycles after a reset, while the core may still see the old request.
  // ahb_hwdata is stable for the whole data phase because hreadyout is low.
  always_ff @(posedge hclk) begin
    if ((ahb_state_q == AHB_IDLE) && transfer_start) begin
      address_q <= ahb_haddr[11:2];
      write_q   <= ahb_hwrite;
    end
    if (req_raise) begin
      req_address_q <= address_q;
      req_write_q   <= write_q;
      req_wdata_q   <= ahb_hwdata[11:0];
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hrdata    = hrdata_q;
  assign ahb_hresp     = 1'b0;

  // handshake synchronizers
  iwb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_core)
  );

  // Not reset by ahb_hresetn, so that it keeps following the core's acknowledge.
  iwb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack_q),
    .q     (ack_hclk)
  );

  // core request decode
  assign request_new   = req_core && !ack_q && !cfg_hold_q;
  assign cfg_write     = request_new && req_write_q && (req_address_q == OFFSET_CFG[11:2]);
  assign access_now    = request_new && !cfg_write;
  assign counter_clear = access_now && req_write_q && (req_address_q == OFFSET_CNT_CLEAR[11:2]);

  // The scheduler sees cfg_hold through its own register and can still grant
  // at the edge after the hold rises. grant_busy stays high until that
  // register is set, so the earliest apply is the second cycle of the hold.
  assign cfg_apply = cfg_hold_q && req_core && !grant_busy && !outstanding;

  // A CFG write whose request is withdrawn by ahb_hresetn is dropped, so that
  // no late acknowledge can meet the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q        <= 1'b0;
      cfg_hold_q   <= 1'b0;
      cfg_q        <= CFG_RESET;
      bist_start_q <= 1'b0;
    end else begin
      if (access_now || cfg_apply) begin
        ack_q <= 1'b1;
      end else if (!req_core) begin
        ack_q <= 1'b0;
      end
      if (cfg_write) begin
        cfg_hold_q <= 1'b1;
      end else if (cfg_apply || !req_core) begin
        cfg_hold_q <= 1'b0;
      end
      if (cfg_apply) begin
        cfg_q <= req_wdata_q;
      end
      bist_start_q <= access_now && req_write_q && (req_address_q == OFFSET_BIST_CTRL[11:2]) && req_wdata_q[0];
    end
  end

  assign cfg_axi_id  = cfg_q[3:0];
  assign cfg_awcache = cfg_q[7:4];
  assign cfg_awprot  = cfg_q[10:8];
  assign cfg_hold    = cfg_hold_q;
  assign cfg_strict  = cfg_q[11];
  assign bist_start  = bist_start_q;

  // read mux
  always_comb begin
    case ({req_address_q, 2'b00})
      OFFSET_ID: begin
        read_value = ID_VALUE;
      end
      OFFSET_CFG: begin
        read_value = {20'd0, cfg_q};
      end
      OFFSET_STATUS: begin
        read_value = {21'd0, ingress_stopped, bist_busy, cfg_hold_q, entries_used};
      end
      OFFSET_BIST_CTRL: begin
        read_value = {31'd0, bist_busy};
      end
      OFFSET_BIST_STATUS: begin
        read_value = {2'd0, bist_fail_map, 14'd0, bist_fail_any, bist_done};
      end
      OFFSET_BIST_CYCLES: begin
        read_value = bist_cycles;
      end
      OFFSET_CNT_WRITES: begin
        read_value = counts[COUNT_WRITES];
      end
      OFFSET_CNT_LINES: begin
        read_value = counts[COUNT_LINES];
      end
      OFFSET_CNT_MERGES: begin
        read_value = counts[COUNT_MERGES];
      end
      OFFSET_CNT_ISSUED: begin
        read_value = counts[COUNT_ISSUED];
      end
      OFFSET_ERR_COUNT: begin
        read_value = counts[COUNT_ERRORS];
      end
      OFFSET_CNT_REPLAYS: begin
        read_value = counts[COUNT_REPLAYS];
      end
      OFFSET_ERR_INFO: begin
        read_value = {29'd0, error_seen_q, error_code_q};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Held while the acknowledge is high, for the hclk side to take.
  iwb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_now),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  // Counters, each clocked on its own event, a clear or the core reset. A
  // clear wins over an event.
  assign count_events = {ev_replay, ev_error, ev_issued, ev_merge, ev_line, ev_write};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic        count_clk;
    logic [31:0] count_q;

    iwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_events[counter] || counter_clear || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || counter_clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counts[counter] = count_q;
  end

  // first error response
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      error_seen_q <= 1'b0;
      error_code_q <= 2'd0;
    end else if (ev_error && !error_seen_q) begin
      error_seen_q <= 1'b1;
      error_code_q <= error_resp;
    end
  end

endmodule
