// AHB-Lite register file of the decoder, with its crossings to clk_dec.
module ahb_registers
  import scppm_pkg::*;
(
  // AHB-LITE
  input  logic                   HCLK,
  input  logic                   HRESETn,
  input  logic                   HSEL,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            HADDR,       // bits 1 and 0 ignored
  input  logic [1:0]             HTRANS,      // only NONSEQ and SEQ matter
  input  logic                   HWRITE,
  input  logic [2:0]             HSIZE,       // every access is a word access
  input  logic [31:0]            HWDATA,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   HREADY,
  output logic [31:0]            HRDATA,
  output logic                   HREADYOUT,
  output logic                   HRESP,
  output logic                   irq,

  // CLK_DEC SIDE
  input  logic                   clk_dec,
  input  logic                   dec_rst_n,
  input  logic                   test_mode,
  input  logic                   cfg_pull_request,
  output logic                   cfg_pull_done,
  output logic [CONFIG_BITS-1:0] cfg_pulled,
  input  logic                   cw_done,
  input  logic                   cw_error,
  input  logic                   cw_late_fail,
  input  logic [4:0]             cw_iterations,
  input  logic [15:0]            cw_iteration_cycles,
  input  logic                   frame_error,
  input  logic                   busy,
  output logic                   memtest_request_seen,
  output logic [9:0]             memtest_mask,        // HCLK, held from START until it is taken
  input  logic                   memtest_acknowledge,
  input  logic [29:0]            memtest_status,
  input  logic [31:0]            memtest_failure
);

  localparam logic [31:0] BLOCK_ID = 32'h5C9D_0001;

  // register word addresses
  localparam logic [9:0] ADDR_ID               = 10'd0;
  localparam logic [9:0] ADDR_CONFIG           = 10'd1;
  localparam logic [9:0] ADDR_STATUS           = 10'd2;
  localparam logic [9:0] ADDR_IRQ_STATUS       = 10'd3;
  localparam logic [9:0] ADDR_IRQ_ENABLE       = 10'd4;
  localparam logic [9:0] ADDR_CODEWORDS        = 10'd5;
  localparam logic [9:0] ADDR_FAILURES         = 10'd6;
  localparam logic [9:0] ADDR_LATE_FAILURES    = 10'd7;
  localparam logic [9:0] ADDR_FRAMING_ERRORS   = 10'd8;
  localparam logic [9:0] ADDR_ITERATION_CYCLES = 10'd9;
  localparam logic [9:0] ADDR_MEMTEST_CONTROL  = 10'd10;
  localparam logic [9:0] ADDR_MEMTEST_STATUS   = 10'd11;
  localparam logic [9:0] ADDR_MEMTEST_FAILURE  = 10'd12;

  // RESET OF THE HCLK ENDS
  // The HCLK ends of the configuration and status crossings clear at once on
  // either reset and release two HCLK edges after both have ended.
  logic hclk_cross_rst_n;
  logic dec_in_reset;

  reset_synchronizer u_hclk_cross_reset (
    .clk         (HCLK),
    .async_rst_n (dec_rst_n & HRESETn),
    .test_mode   (test_mode),
    .rst_n       (hclk_cross_rst_n)
  );

  always_ff @(posedge HCLK or negedge hclk_cross_rst_n) begin
    if (!hclk_cross_rst_n) begin
      dec_in_reset <= 1'b1;
    end else begin
      dec_in_reset <= 1'b0;
    end
  end

  // ADDRESS PHASE
  logic       access;
  logic       write_pending;
  logic [9:0] write_address;

  assign access = HSEL & HTRANS[1] & HREADY;

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      write_pending <= 1'b0;
      write_address <= '0;
    end else begin
      write_pending <= access & HWRITE;
      if (access && HWRITE) begin
        write_address <= HADDR[11:2];
      end
    end
  end

  // WRITE DATA PHASE
  logic                   write_config;
  logic                   write_irq_status;
  logic                   write_irq_enable;
  logic                   memtest_start;
  logic [1:0]             written_ppm;
  logic [1:0]             written_rate;
  logic [CONFIG_BITS-1:0] config_value;
  logic [CONFIG_BITS-1:0] config_next;
  logic [2:0]             irq_status;
  logic [2:0]             irq_status_next;
  logic [2:0]             irq_enable;
  logic [2:0]             irq_enable_next;
  logic [2:0]             irq_set;

  assign write_config     = write_pending & (write_address == ADDR_CONFIG);
  assign write_irq_status = write_pending & (write_address == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_pending & (write_address == ADDR_IRQ_ENABLE);
  assign memtest_start    = write_pending & (write_address == ADDR_MEMTEST_CONTROL) & HWDATA[0];

  // code 3 is stored as 2
  assign written_ppm  = (HWDATA[1:0] == 2'd3) ? 2'd2 : HWDATA[1:0];
  assign written_rate = (HWDATA[5:4] == 2'd3) ? 2'd2 : HWDATA[5:4];

  always_comb begin
    config_next = config_value;
    if (write_config) begin
      config_next = {HWDATA[21:16], HWDATA[11:8], written_rate, written_ppm};
    end
  end

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_irq_enable) begin
      irq_enable_next = HWDATA[2:0];
    end
  end

  // a set and a clear of one bit in the same cycle leave it set
  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status & ~HWDATA[2:0];
    end
    irq_status_next = irq_status_next | irq_set;
  end

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      config_value <= {6'd16, 4'd15, RATE_1_2, PPM16};
      irq_enable   <= '0;
      irq_status   <= '0;
      irq          <= 1'b0;
    end else begin
      config_value <= config_next;
      irq_enable   <= irq_enable_next;
      irq_status   <= irq_status_next;
      irq          <= |(irq_status_next & irq_enable_next);
    end
  end

  // CROSSINGS
  logic [31:0] codewords;
  logic [31:0] failures;
  logic [31:0] late_failures;
  logic [31:0] framing_errors;
  logic [15:0] iteration_cycles;
  logic [4:0]  last_iterations;
  logic        last_error;
  logic        status_busy;
  logic [29:0] memtest_status_copy;
  logic [31:0] memtest_failure_copy;
  logic        memtest_taken;
  logic        memtest_queued;
  logic        memtest_pending;
  logic [9:0]  memtest_mask_field;
  logic [9:0]  memtest_mask_next;
  logic        memtest_pending_next;

  ahb_config_crossing u_config_crossing (
    .HCLK             (HCLK),
    .hclk_cross_rst_n (hclk_cross_rst_n),
    .config_value     (config_value),
    .clk_dec          (clk_dec),
    .dec_rst_n        (dec_rst_n),
    .cfg_pull_request (cfg_pull_request),
    .cfg_pull_done    (cfg_pull_done),
    .cfg_pulled       (cfg_pulled)
  );

  ahb_status_crossing u_status_crossing (
    .clk_dec              (clk_dec),
    .dec_rst_n            (dec_rst_n),
    .cw_done              (cw_done),
    .cw_error             (cw_error),
    .cw_late_fail         (cw_late_fail),
    .cw_iterations        (cw_iterations),
    .cw_iteration_cycles  (cw_iteration_cycles),
    .frame_error          (frame_error),
    .busy                 (busy),
    .HCLK                 (HCLK),
    .hclk_cross_rst_n     (hclk_cross_rst_n),
    .codewords            (codewords),
    .failures             (failures),
    .late_failures        (late_failures),
    .framing_errors       (framing_errors),
    .iteration_cycles     (iteration_cycles),
    .last_iterations      (last_iterations),
    .last_error           (last_error),
    .status_busy          (status_busy),
    .memtest_status       (memtest_status),
    .memtest_failure      (memtest_failure),
    .memtest_status_copy  (memtest_status_copy),
    .memtest_failure_copy (memtest_failure_copy),
    .irq_set              (irq_set)
  );

  ahb_memtest_crossing u_memtest_crossing (
    .HCLK             (HCLK),
    .HRESETn          (HRESETn),
    .start            (memtest_start),
    .start_mask       (HWDATA[17:8]),
    .taken            (memtest_taken),
    .queued           (memtest_queued),
    .pending          (memtest_pending),
    .mask_field       (memtest_mask_field),
    .mask             (memtest_mask),
    .clk_dec          (clk_dec),
    .dec_rst_n        (dec_rst_n),
    .acknowledge      (memtest_acknowledge),
    .request_seen     (memtest_request_seen)
  );

  // values at the next edge, for a read right after a START
  assign memtest_mask_next    = (memtest_taken | memtest_queued) ? HWDATA[17:8] : memtest_mask_field;
  assign memtest_pending_next = memtest_pending | memtest_taken | memtest_queued;

  // READ DATA
  // HRDATA is loaded at the end of the address phase from the values that the
  // registers take at that edge, so a read right after a write sees the write.
  logic [31:0] read_value;

  always_comb begin
    case (HADDR[11:2])
      ADDR_ID:               read_value = BLOCK_ID;
      ADDR_CONFIG:           read_value = {10'd0, config_next[13:8], 4'd0, config_next[7:4], 2'd0, config_next[3:2], 2'd0, config_next[1:0]};
      ADDR_STATUS:           read_value = {15'd0, last_error, 3'd0, last_iterations, 6'd0, status_busy, dec_in_reset};
      ADDR_IRQ_STATUS:       read_value = {29'd0, irq_status_next};
      ADDR_IRQ_ENABLE:       read_value = {29'd0, irq_enable_next};
      ADDR_CODEWORDS:        read_value = codewords;
      ADDR_FAILURES:         read_value = failures;
      ADDR_LATE_FAILURES:    read_value = late_failures;
      ADDR_FRAMING_ERRORS:   read_value = framing_errors;
      ADDR_ITERATION_CYCLES: read_value = {16'd0, iteration_cycles};
      ADDR_MEMTEST_CONTROL:  read_value = {14'd0, memtest_mask_next, 8'd0};
      ADDR_MEMTEST_STATUS:   read_value = {2'd0, memtest_status_copy | {26'd0, memtest_pending_next, 3'd0}};
      ADDR_MEMTEST_FAILURE:  read_value = memtest_failure_copy;
      default:               read_value = 32'd0;
    endcase
  end

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      HRDATA <= '0;
    end else if (access && !HWRITE) begin
      HRDATA <= read_value;
    end
  end

  // no wait states and no errors
  assign HREADYOUT = 1'b1;
  assign HRESP     = 1'b0;

endmodule
