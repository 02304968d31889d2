// Memory BIST for the 14 macros, all tested at once on one broadcast bus.
// A start from the registers or the TAP first drains the block, then the
// macros are taken and run March C- with a solid and a checkerboard background
// and a pass of 64-bit LFSR data. Reads and writes go through both ports in the
// same cycle, the read one address ahead of the write, so no edge reads the
// word that it writes.
module iwb_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // requests
  input  logic        bist_start,
  input  logic        tap_bist_req,
  output logic        tap_bist_ack,

  // drain
  output logic        drain,
  input  logic        ingress_idle,
  input  logic        lookup_idle,
  input  logic        store_empty,
  input  logic        outstanding,

  // macro bus
  output logic        bist_active,
  output logic [6:0]  bist_raddr,
  output logic        bist_ren,
  output logic        bist_ren_ways,
  output logic [6:0]  bist_waddr,
  output logic        bist_wen,
  output logic        bist_wen_ways,
  output logic [63:0] bist_wdata,
  output logic        bist_compare,
  output logic        bist_compare_ways,
  output logic [63:0] bist_expect,
  input  logic [13:0] bist_fail,

  // status
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail_any,
  output logic [13:0] bist_fail_map,
  output logic [31:0] bist_cycles
);

  localparam logic [63:0] LFSR_SEED    = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] CHECKER_EVEN = 64'h5555_5555_5555_5555;
  localparam logic [63:0] CHECKER_ODD  = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [7:0]  STEP_LAST    = 8'd128;

  // Two flush steps let the last compare pass through the wrapper's fail flop
  // into the fail map before done is set.
  localparam logic [7:0]  FLUSH_LAST   = 8'd1;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN
  } bist_state_t;

  typedef enum logic [1:0] {
    PASS_SOLID,
    PASS_CHECKER,
    PASS_RANDOM,
    PASS_FLUSH
  } bist_pass_t;

  bist_state_t state_q;
  logic        drain_q;
  logic        active_q;
  logic        idle_seen_q;
  logic        done_q;
  logic [13:0] fail_map_q;
  logic [31:0] cycles_q;
  logic        tap_req_core;
  logic        tap_taken_q;
  logic        tap_ack_q;
  logic        tap_new;
  logic        all_idle;
  logic        run_start;
  logic        take_macros;
  logic        run_end;
  logic        bist_clk;

  // sequencer
  bist_pass_t  pass_q;
  logic [2:0]  element_q;
  logic [7:0]  step_q;
  logic [63:0] lfsr_q;
  logic [63:0] lfsr_next;
  logic        march_pass;
  logic        random_pass;
  logic        element_read;
  logic        element_write;
  logic        element_down;
  logic        read_one;
  logic        write_one;
  logic        element_end;
  logic        issuing;
  logic        read_issue;
  logic        write_issue;
  logic [6:0]  step_previous;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] read_background;
  logic [63:0] write_background;
  logic [63:0] read_pattern;
  logic [63:0] write_pattern;

  // bus registers
  logic [6:0]  raddr_q;
  logic        ren_q;
  logic        ren_ways_q;
  logic [6:0]  waddr_q;
  logic        wen_q;
  logic        wen_ways_q;
  logic [63:0] wdata_q;
  logic [63:0] read_expect_q;
  logic        compare_q;
  logic        compare_ways_q;
  logic [63:0] expect_q;

  iwb_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_tap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_bist_req),
    .q     (tap_req_core)
  );

  // run control
  assign tap_new     = tap_req_core && !tap_ack_q && !tap_taken_q;
  assign all_idle    = ingress_idle && lookup_idle && store_empty && !outstanding;
  assign run_start   = (state_q == BIST_IDLE) && (bist_start || tap_new);
  assign take_macros = (state_q == BIST_DRAIN) && idle_seen_q && all_idle;
  assign run_end     = (state_q == BIST_RUN) && (pass_q == PASS_FLUSH) && (step_q == FLUSH_LAST);

  // The idle inputs must hold for two cycles in a row, which covers a beat
  // taken at the first edge after drain rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= BIST_IDLE;
      drain_q     <= 1'b0;
      active_q    <= 1'b0;
      idle_seen_q <= 1'b0;
    end else begin
      idle_seen_q <= (state_q == BIST_DRAIN) && all_idle;
      case (state_q)
        BIST_IDLE: begin
          if (run_start) begin
            state_q <= BIST_DRAIN;
            drain_q <= 1'b1;
          end
        end
        BIST_DRAIN: begin
          if (take_macros) begin
            state_q  <= BIST_RUN;
            active_q <= 1'b1;
          end
        end
        default: begin
          if (run_end) begin
            state_q  <= BIST_IDLE;
            drain_q  <= 1'b0;
            active_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // A TAP request seen before the macros are taken joins this run, a later
  // one gets the next run. A request withdrawn by trst_n is forgotten. A
  // request still new holds drain, so the ingress stays stopped through the
  // cycle between a run and the next one that the request starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_taken_q <= 1'b0;
      tap_ack_q   <= 1'b0;
    end else begin
      if (tap_new && (state_q != BIST_RUN)) begin
        tap_taken_q <= 1'b1;
      end else if (run_end || !tap_req_core) begin
        tap_taken_q <= 1'b0;
      end
      if (run_end && tap_taken_q && tap_req_core) begin
        tap_ack_q <= 1'b1;
      end else if (!tap_req_core) begin
        tap_ack_q <= 1'b0;
      end
    end
  end

  // The rest of the controller runs on its gated clock. The start edge
  // clears the status, drain_q is high from then until the run ends, which
  // covers the edge that takes the macros, and BIST-active holds the gate
  // open in bist mode. The state flops above and the request synchronizer
  // stay on the free clock, because the gate's enable comes from them.
  iwb_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (run_start || drain_q || active_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // status
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      done_q     <= 1'b0;
      fail_map_q <= '0;
      cycles_q   <= '0;
    end else if (run_start) begin
      done_q     <= 1'b0;
      fail_map_q <= '0;
      cycles_q   <= '0;
    end else if (state_q == BIST_RUN) begin
      cycles_q   <= cycles_q + 32'd1;
      fail_map_q <= fail_map_q | bist_fail;
      if (run_end) begin
        done_q <= 1'b1;
      end
    end
  end

  // element decode
  assign march_pass  = (pass_q == PASS_SOLID) || (pass_q == PASS_CHECKER);
  assign random_pass = pass_q == PASS_RANDOM;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    element_read  = 1'b0;
    element_write = 1'b0;
    element_down  = 1'b0;
    read_one      = 1'b0;
    write_one     = 1'b0;
    if (march_pass) begin
      case (element_q)
        3'd0: begin
          element_write = 1'b1;
        end
        3'd1: begin
          element_read  = 1'b1;
          element_write = 1'b1;
          write_one     = 1'b1;
        end
        3'd2: begin
          element_read  = 1'b1;
          element_write = 1'b1;
          read_one      = 1'b1;
        end
        3'd3: begin
          element_read  = 1'b1;
          element_write = 1'b1;
          element_down  = 1'b1;
          write_one     = 1'b1;
        end
        3'd4: begin
          element_read  = 1'b1;
          element_write = 1'b1;
          element_down  = 1'b1;
          read_one      = 1'b1;
        end
        default: begin
          element_read  = 1'b1;
        end
      endcase
    end else if (random_pass) begin
      element_write = element_q == 3'd0;
      element_read  = element_q == 3'd1;
    end
  end

  // Step s reads address s and writes address s-1, so an element of 128
  // addresses takes 129 steps.
  assign issuing       = (state_q == BIST_RUN) && (pass_q != PASS_FLUSH);
  assign element_end   = step_q == STEP_LAST;
  assign step_previous = step_q[6:0] - 7'd1;
  assign read_issue    = issuing && element_read && !step_q[7];
  assign write_issue   = issuing && element_write && (step_q != 8'd0);
  assign read_address  = element_down ? ~step_q[6:0] : step_q[6:0];
  assign write_address = element_down ? ~step_previous : step_previous;

  // backgrounds
  assign read_background  = (pass_q == PASS_CHECKER) ? (read_address[0] ? CHECKER_ODD : CHECKER_EVEN) : '0;
  assign write_background = (pass_q == PASS_CHECKER) ? (write_address[0] ? CHECKER_ODD : CHECKER_EVEN) : '0;
  assign read_pattern     = random_pass ? lfsr_q : (read_background ^ {64{read_one}});
  assign write_pattern    = random_pass ? lfsr_q : (write_background ^ {64{write_one}});

  // x^64 + x^63 + x^61 + x^60 + 1
  assign lfsr_next = {lfsr_q[62:0], lfsr_q[63] ^ lfsr_q[62] ^ lfsr_q[60] ^ lfsr_q[59]};

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      pass_q    <= PASS_SOLID;
      element_q <= 3'd0;
      step_q    <= 8'd0;
    end else if (take_macros) begin
      pass_q    <= PASS_SOLID;
      element_q <= 3'd0;
      step_q    <= 8'd0;
    end else if (issuing && element_end) begin
      step_q <= 8'd0;
      if (march_pass && (element_q == 3'd5)) begin
        pass_q    <= bist_pass_t'(pass_q + 2'd1);
        element_q <= 3'd0;
      end else if (random_pass && (element_q == 3'd1)) begin
        pass_q    <= PASS_FLUSH;
        element_q <= 3'd0;
      end else begin
        element_q <= element_q + 3'd1;
      end
    end else if (state_q == BIST_RUN) begin
      step_q <= step_q + 8'd1;
    end
  end

  // The LFSR restarts from the seed for the write and for the read element.
  always_ff @(posedge bist_clk) begin
    if (take_macros || element_end) begin
      lfsr_q <= LFSR_SEED;
    end else if (random_pass && (read_issue || write_issue)) begin
      lfsr_q <= lfsr_next;
    end
  end

  // bus registers
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      ren_q          <= 1'b0;
      ren_ways_q     <= 1'b0;
      wen_q          <= 1'b0;
      wen_ways_q     <= 1'b0;
      compare_q      <= 1'b0;
      compare_ways_q <= 1'b0;
    end else begin
      // way macros hold 64 words
      ren_q          <= read_issue;
      ren_ways_q     <= read_issue && !read_address[6];
      wen_q          <= write_issue;
      wen_ways_q     <= write_issue && !write_address[6];
      compare_q      <= ren_q;
      compare_ways_q <= ren_ways_q;
    end
  end

  always_ff @(posedge bist_clk) begin
    raddr_q       <= read_address;
    waddr_q       <= write_address;
    wdata_q       <= write_pattern;
    read_expect_q <= read_pattern;
    expect_q      <= read_expect_q;
  end

  // outputs
  assign drain             = drain_q || tap_new;
  assign bist_active       = active_q;
  assign bist_raddr        = raddr_q;
  assign bist_ren          = ren_q;
  assign bist_ren_ways     = ren_ways_q;
  assign bist_waddr        = waddr_q;
  assign bist_wen          = wen_q;
  assign bist_wen_ways     = wen_ways_q;
  assign bist_wdata        = wdata_q;
  assign bist_compare      = compare_q;
  assign bist_compare_ways = compare_ways_q;
  assign bist_expect       = expect_q;
  assign tap_bist_ack      = tap_ack_q;
  assign bist_busy         = (state_q != BIST_IDLE) || tap_new;
  assign bist_done         = done_q;
  assign bist_fail_any     = |fail_map_q;
  assign bist_fail_map     = fail_map_q;
  assign bist_cycles       = cycles_q;

endmodule
