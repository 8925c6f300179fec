`timescale 1ns/1ps
module xprop_tb;

  localparam real DEC_PERIOD  = `DEC_PERIOD_NS;
  localparam real HCLK_PERIOD = 20.0;
  localparam real DEC_RESET   = 60.0;  // minimum lengths, from the specification
  localparam real HCLK_RESET  = 38.4;

  // CLOCKS
  // Asynchronous, with HCLK offset so that the edges drift against each other.
  logic clk_dec = 1'b0;
  logic HCLK    = 1'b0;
  always #(DEC_PERIOD / 2) clk_dec = ~clk_dec;
  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2) HCLK = ~HCLK;
  end

  // DESIGN
  logic        dec_rst_n = 1'b1;
  logic        HRESETn   = 1'b1;
  logic        s_valid   = 1'b0;
  logic [31:0] s_data    = '0;
  logic        s_last    = 1'b0;
  logic        m_ready   = 1'b1;
  logic        HSEL      = 1'b0;
  logic [11:0] HADDR     = '0;
  logic [1:0]  HTRANS    = 2'b00;
  logic        HWRITE    = 1'b0;
  logic [2:0]  HSIZE     = 3'b010;
  logic [31:0] HWDATA    = '0;
  logic        HREADY    = 1'b1;
  wire         s_ready;
  wire         m_valid;
  wire  [31:0] m_data;
  wire         m_last;
  wire         m_error;
  wire  [31:0] HRDATA;
  wire         HREADYOUT;
  wire         HRESP;
  wire         irq;
  wire  [11:0] scan_out;

  scppm_decoder dut (
    .clk_dec   (clk_dec),
    .dec_rst_n (dec_rst_n),
    .s_valid   (s_valid),
    .s_ready   (s_ready),
    .s_data    (s_data),
    .s_last    (s_last),
    .m_valid   (m_valid),
    .m_ready   (m_ready),
    .m_data    (m_data),
    .m_last    (m_last),
    .m_error   (m_error),
    .HCLK      (HCLK),
    .HRESETn   (HRESETn),
    .HSEL      (HSEL),
    .HADDR     (HADDR),
    .HTRANS    (HTRANS),
    .HWRITE    (HWRITE),
    .HSIZE     (HSIZE),
    .HWDATA    (HWDATA),
    .HREADY    (HREADY),
    .HRDATA    (HRDATA),
    .HREADYOUT (HREADYOUT),
    .HRESP     (HRESP),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out)
  );

  // MONITORS
  // From the first reset on, every control output is sampled at each edge of its own
  // clock, in reset as well as after it.
  bit    watching = 1'b0;
  string phase = "both resets from power-up";
  int    unknown_samples = 0;
  int    dec_samples = 0;
  int    hclk_samples = 0;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown_samples < 10) begin
        $display("FAIL xprop: %s is unknown at %0.1f ns (%s)", name, $realtime, phase);
      end
      unknown_samples++;
    end
  endtask

  always @(posedge clk_dec) begin
    if (watching) begin
      dec_samples++;
      note_unknown("s_ready", s_ready);
      note_unknown("m_valid", m_valid);
      note_unknown("m_last", m_last);
      note_unknown("m_error", m_error);
    end
  end

  always @(posedge HCLK) begin
    if (watching) begin
      hclk_samples++;
      note_unknown("HREADYOUT", HREADYOUT);
      note_unknown("HRESP", HRESP);
      note_unknown("irq", irq);
    end
  end

  // AHB-LITE
  int unknown_reads = 0;
  int reads = 0;

  // Each access starts just after an HCLK edge and ends just after the edge that ends
  // its data phase.
  task automatic align();
    @(posedge HCLK);
    #1;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    HSEL   = 1'b1;
    HTRANS = 2'b10;
    HWRITE = 1'b1;
    HADDR  = address;
    @(posedge HCLK);
    #1;
    HSEL   = 1'b0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
    HWDATA = data;
    align();
  endtask

  // HRDATA is sampled at the end of the data phase, just before the edge that ends it.
  task automatic ahb_read(logic [11:0] address);
    HSEL   = 1'b1;
    HTRANS = 2'b10;
    HWRITE = 1'b0;
    HADDR  = address;
    @(posedge HCLK);
    #1;
    HSEL   = 1'b0;
    HTRANS = 2'b00;
    #(HCLK_PERIOD - 2.0);
    reads++;
    if ($isunknown(HRDATA)) begin
      if (unknown_reads < 10) begin
        $display("FAIL xprop: HRDATA is %h after a read of 0x%03h (%s)", HRDATA, address, phase);
      end
      unknown_reads++;
    end
    #1;
  endtask

  // Every register, then one unlisted address
  task automatic read_registers();
    align();
    for (int address = 'h000; address <= 'h024; address += 4) begin
      ahb_read(address[11:0]);
    end
    ahb_read(12'h100);
  endtask

  // SLOT INPUT
  task automatic send_words(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(posedge clk_dec);
      #1;
      s_valid = 1'b1;
      s_data  = $urandom;
      @(posedge clk_dec);
      while (s_ready !== 1'b1) begin
        @(posedge clk_dec);
      end
      #1;
      s_valid = 1'b0;
      sent++;
    end
  endtask

  // RESETS
  // dec_rst_n asserts and releases at any time. HRESETn asserts at any time and is
  // released just after an HCLK edge, in step with HCLK as AHB releases it.
  task automatic pulse_dec_reset();
    dec_rst_n = 1'b0;
    #(DEC_RESET);
    dec_rst_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset();
    HRESETn = 1'b0;
    #(HCLK_RESET);
    @(posedge HCLK);
    #1;
    HRESETn = 1'b1;
  endtask

  task automatic settle();
    repeat (20) @(posedge HCLK);
  endtask

  int failures = 0;

  task automatic finish_phase();
    settle();
    read_registers();
    if (unknown_samples == 0 && unknown_reads == 0) begin
      $display("PASS xprop: %s, control outputs known in %0d clk_dec and %0d HCLK samples, HRDATA known in %0d reads",
               phase, dec_samples, hclk_samples, reads);
    end else begin
      $display("FAIL xprop: %s, %0d unknown control samples, %0d unknown reads", phase, unknown_samples, unknown_reads);
      failures++;
    end
    unknown_samples = 0;
    unknown_reads = 0;
    dec_samples = 0;
    hclk_samples = 0;
    reads = 0;
  endtask

  // A run that hangs on s_ready fails.
  initial begin
    #1ms;
    $fatal(1, "FAIL xprop: time-out in phase %s", phase);
  end

  // SEQUENCE
  initial begin
    // both resets from power-up, after time zero so that every flop sees them fall
    #1;
    fork
      pulse_dec_reset();
      pulse_hclk_reset();
      #0.1 watching = 1'b1;
    join
    finish_phase();

    // dec_rst_n alone, in the middle of a codeword's input
    phase = "dec_rst_n alone";
    align();
    ahb_write(12'h010, 32'h7);
    send_words(40);
    fork
      pulse_dec_reset();
      begin
        align();
        ahb_read(12'h008);
      end
    join
    send_words(10);
    finish_phase();

    // HRESETn alone, with an access in the first cycle after its release
    phase = "HRESETn alone";
    send_words(10);
    pulse_hclk_reset();
    ahb_read(12'h000);
    finish_phase();

    // both together
    phase = "both resets together";
    send_words(10);
    fork
      pulse_dec_reset();
      pulse_hclk_reset();
    join
    finish_phase();

    if (failures > 0) begin
      $fatal(1, "FAIL xprop: %0d of 4 reset phases failed", failures);
    end
    $display("xprop: 4 reset phases passed, clk_dec period %0.3f ns", DEC_PERIOD);
    $finish;
  end

endmodule
