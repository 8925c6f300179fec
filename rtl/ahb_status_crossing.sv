// Counters and status on clk_dec, copied to HCLK by a toggle handshake.
module ahb_status_crossing (
  // CLK_DEC HALF
  input  logic        clk_dec,
  input  logic        dec_rst_n,
  input  logic        cw_done,
  input  logic        cw_error,
  input  logic        cw_late_fail,
  input  logic [4:0]  cw_iterations,
  input  logic [15:0] cw_iteration_cycles,
  input  logic        frame_error,
  input  logic        busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0] memtest_status,      // bits 23 to 17 and 7 to 3 not copied
  input  logic [31:0] memtest_failure,     // bits 30 to 20 not copied
  /* verilator lint_on UNUSEDSIGNAL */

  // HCLK HALF
  input  logic        HCLK,
  input  logic        hclk_cross_rst_n,    // HRESETn or the clk_dec reset
  output logic [31:0] codewords,
  output logic [31:0] failures,
  output logic [31:0] late_failures,
  output logic [31:0] framing_errors,
  output logic [15:0] iteration_cycles,
  output logic [4:0]  last_iterations,
  output logic        last_error,
  output logic        status_busy,
  output logic [29:0] memtest_status_copy,
  output logic [31:0] memtest_failure_copy,
  output logic [2:0]  irq_set              // framing, failed, done
);

  localparam int SNAPSHOT_BITS = 4 * 32 + 16 + 5 + 1 + 1 + 18 + 21;

  // LIVE COUNTERS
  logic [31:0] live_codewords;
  logic [31:0] live_failures;
  logic [31:0] live_late_failures;
  logic [31:0] live_framing_errors;
  logic [15:0] live_iteration_cycles;
  logic [4:0]  live_iterations;
  logic        live_error;

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      live_codewords        <= '0;
      live_failures         <= '0;
      live_late_failures    <= '0;
      live_framing_errors   <= '0;
      live_iteration_cycles <= '0;
      live_iterations       <= '0;
      live_error            <= 1'b0;
    end else begin
      if (cw_done) begin
        live_codewords        <= live_codewords + 32'd1;
        live_iteration_cycles <= cw_iteration_cycles;
        live_iterations       <= cw_iterations;
        live_error            <= cw_error;
      end
      if (cw_done && cw_error) begin
        live_failures <= live_failures + 32'd1;
      end
      if (cw_done && cw_late_fail) begin
        live_late_failures <= live_late_failures + 32'd1;
      end
      if (frame_error) begin
        live_framing_errors <= live_framing_errors + 32'd1;
      end
    end
  end

  // SNAPSHOT, CLK_DEC HALF
  // Events wait here until the snapshot that carries the counters they
  // changed, so an interrupt bit is set together with its counter. This half
  // needs no clear on HRESETn, because the toggle handshake resynchronizes
  // and the first copy after that reset sets no interrupt bit.
  logic [2:0]               new_events;
  logic [2:0]               pending_events;
  logic [2:0]               snapshot_events;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic                     snapshot_toggle;
  logic                     acknowledge_toggle;
  logic                     acknowledge_sync;
  logic                     load_snapshot;

  assign new_events = {frame_error, cw_done & cw_error, cw_done & ~cw_error};

  synchronizer u_acknowledge_sync (
    .clk   (clk_dec),
    .rst_n (dec_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign load_snapshot = (snapshot_toggle == acknowledge_sync);

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      snapshot_toggle <= 1'b0;
      pending_events  <= '0;
      snapshot_events <= '0;
    end else if (load_snapshot) begin
      snapshot_toggle <= ~snapshot_toggle;
      snapshot_events <= pending_events;
      pending_events  <= new_events;
    end else begin
      pending_events <= pending_events | new_events;
    end
  end

  always_ff @(posedge clk_dec or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      snapshot <= '0;
    end else if (load_snapshot) begin
      snapshot <= {live_codewords,
                   live_failures,
                   live_late_failures,
                   live_framing_errors,
                   live_iteration_cycles,
                   live_iterations,
                   live_error,
                   busy,
                   memtest_status[29:24],
                   memtest_status[16:8],
                   memtest_status[2:0],
                   memtest_failure[31],
                   memtest_failure[19:0]};
    end
  end

  // SNAPSHOT, HCLK HALF
  logic                     request_sync;
  logic                     capture;
  logic                     copy_valid;
  logic                     counted_capture;
  logic [2:0]               copy_events;
  logic [SNAPSHOT_BITS-1:0] copy;

  synchronizer u_request_sync (
    .clk   (HCLK),
    .rst_n (hclk_cross_rst_n),
    .d     (snapshot_toggle),
    .q     (request_sync)
  );

  assign capture = request_sync ^ acknowledge_toggle;

  always_ff @(posedge HCLK or negedge hclk_cross_rst_n) begin
    if (!hclk_cross_rst_n) begin
      acknowledge_toggle <= 1'b0;
      copy_valid         <= 1'b0;
      counted_capture    <= 1'b0;
      copy_events        <= '0;
      copy               <= '0;
    end else begin
      counted_capture <= capture & copy_valid;
      if (capture) begin
        acknowledge_toggle <= request_sync;
        copy_valid         <= 1'b1;
        copy_events        <= snapshot_events;
        copy               <= snapshot;
      end
    end
  end

  // the first copy after either reset sets no interrupt bit
  assign irq_set = counted_capture ? copy_events : 3'd0;

  // COPIED FIELDS
  // Only the memory test's defined fields are copied. Its reserved bits and the
  // fail bits of ports that no test reads are tied to zero here, because
  // synthesis keeps constant registers.
  logic [5:0]  copy_port1_fail;
  logic [8:0]  copy_port0_fail;
  logic [2:0]  copy_test_state;        // failed, done, running
  logic        copy_failure_valid;
  logic [19:0] copy_failure_fields;

  assign {codewords,
          failures,
          late_failures,
          framing_errors,
          iteration_cycles,
          last_iterations,
          last_error,
          status_busy,
          copy_port1_fail,
          copy_port0_fail,
          copy_test_state,
          copy_failure_valid,
          copy_failure_fields} = copy;

  assign memtest_status_copy  = {copy_port1_fail, 7'd0, copy_port0_fail, 5'd0, copy_test_state};
  assign memtest_failure_copy = {copy_failure_valid, 11'd0, copy_failure_fields};

endmodule
