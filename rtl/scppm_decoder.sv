// Top level of the SCPPM decoder block.
module scppm_decoder #(
  parameter int LANES = 16
) (
  // DECODER CLOCK AND RESET
  input  logic        clk_dec,
  input  logic        dec_rst_n,

  // SLOT INPUT
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [31:0] s_data,
  input  logic        s_last,

  // DATA OUTPUT
  output logic        m_valid,
  input  logic        m_ready,
  output logic [31:0] m_data,
  output logic        m_last,
  output logic        m_error,

  // AHB-LITE
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic        irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  import scppm_pkg::*;

  // RESET
  logic rst_n;

  reset_synchronizer u_dec_reset_sync (
    .clk       (clk_dec),
    .async_rst_n(dec_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // CLOCK GATES
  logic inner_clock_enable;
  logic outer_clock_enable;
  logic loader_active;
  logic clk_loader;
  logic clk_inner;
  logic clk_outer;
  logic clk_store;
  logic store_keep;
  logic store_read_back;
  logic store_busy;

  // Every gated clock also runs during reset, because the synchronized reset
  // can power up low without a falling edge, and a simulator then applies an
  // asynchronous reset only at a clock edge. The loader's clock runs only for
  // the work that its active output names and in any cycle with s_valid high:
  // the halves and load_enable do not hold it open (specification, section
  // Clock gates).
  clock_gate u_loader_gate (
    .clk        (clk_dec),
    .enable     (loader_active | s_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_loader)
  );

  clock_gate u_inner_gate (
    .clk        (clk_dec),
    .enable     (inner_clock_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_inner)
  );

  clock_gate u_outer_gate (
    .clk        (clk_dec),
    .enable     (outer_clock_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_outer)
  );

  // The decision store runs only through the outer halves that write or read
  // it and until its last memory access is done.
  clock_gate u_store_gate (
    .clk        (clk_dec),
    .enable     (store_keep | store_read_back | store_busy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_store)
  );

  // DECODE COPY OF THE CONFIGURATION
  logic [1:0] ppm;
  logic [1:0] rate;
  logic [5:0] weight;
  logic       first_iteration;

  // CONFIGURATION PULL
  logic                   cfg_pull_request;
  logic                   cfg_pull_done;
  logic [CONFIG_BITS-1:0] cfg_pulled;

  // CODEWORD HAND-OVER
  logic                   load_enable;
  logic                   cw_loaded;
  logic [CONFIG_BITS-1:0] cw_config;
  logic                   cw_take;
  logic                   frame_error;

  // HALF CONTROL
  logic inner_start;
  logic outer_start;
  logic inner_decoder_done;
  logic inner_interleaver_done;
  logic outer_decoder_done;
  logic outer_interleaver_done;

  // SLOT STREAMS
  logic        fwd_slot_valid;
  logic        fwd_slot_ready;
  logic [95:0] fwd_slot_llr;
  logic        bwd_slot_valid;
  logic        bwd_slot_ready;
  logic [95:0] bwd_slot_llr;

  // INNER PRIOR AND EXTRINSIC STREAMS
  logic        inner_fwd_valid;
  logic        inner_fwd_ready;
  logic [19:0] inner_fwd_prior;
  logic        inner_bwd_valid;
  logic        inner_bwd_ready;
  logic [19:0] inner_bwd_prior;
  logic        inner_ext_valid;
  logic        inner_ext_ready;
  logic [19:0] inner_ext;

  // OUTER PRIOR AND EXTRINSIC STREAMS
  logic        outer_fwd_valid;
  logic        outer_fwd_ready;
  logic [14:0] outer_fwd_prior;
  logic        outer_bwd_valid;
  logic        outer_bwd_ready;
  logic [16:0] outer_bwd_prior;
  logic        outer_ext_valid;
  logic        outer_ext_ready;
  logic [15:0] outer_ext;

  // DECISIONS
  logic        outer_decision_valid;
  logic        outer_decision_ready;
  logic        outer_decision_bit;
  logic        outer_decision_placed;
  logic        outer_decision_stored;
  logic        decision_valid;
  logic        decision_ready;
  logic [13:0] decision_step;
  logic        decision_bit;

  // DECISION STORE
  logic        store_request;
  logic        store_write;
  logic [10:0] store_word;
  logic [31:0] store_wdata;
  logic        store_done;
  logic [31:0] store_rdata;

  // STATUS EVENTS
  logic        cw_done;
  logic        cw_error;
  logic        cw_late_fail;
  logic [4:0]  cw_iterations;
  logic [15:0] cw_iteration_cycles;
  logic        busy;

  // EDGE METRICS
  logic        edge_rd_request;
  logic [6:0]  edge_rd_index;
  logic        edge_rd_done;
  logic [31:0] edge_rd_data;
  logic        edge_wr_request;
  logic [6:0]  edge_wr_index;
  logic [31:0] edge_wr_data;
  logic        edge_wr_done;

  logic        inner_edge_rd_request;
  logic [6:0]  inner_edge_rd_index;
  logic        inner_edge_wr_request;
  logic [6:0]  inner_edge_wr_index;
  logic [31:0] inner_edge_wr_data;
  logic        outer_edge_rd_request;
  logic [6:0]  outer_edge_rd_index;
  logic        outer_edge_wr_request;
  logic [6:0]  outer_edge_wr_index;
  logic [31:0] outer_edge_wr_data;

  // METRIC MEMORY
  logic        metric_select_outer;
  logic        metric_we;
  logic [7:0]  metric_waddr;
  logic [31:0] metric_wdata;
  logic        metric_re;
  logic [7:0]  metric_raddr;
  logic [31:0] metric_rdata;

  logic        inner_metric_we;
  logic [7:0]  inner_metric_waddr;
  logic [31:0] inner_metric_wdata;
  logic        inner_metric_re;
  logic [7:0]  inner_metric_raddr;
  logic        outer_metric_we;
  logic [7:0]  outer_metric_waddr;
  logic [31:0] outer_metric_wdata;
  logic        outer_metric_re;
  logic [7:0]  outer_metric_raddr;

  // SLOT MEMORY PORTS
  logic [3:0]        slot_cs;
  logic [3:0]        slot_we;
  logic [3:0][8:0]   slot_addr;
  logic [3:0][31:0]  slot_wdata;
  logic [3:0][31:0]  slot_rdata;

  // EXTRINSIC MEMORY PORTS
  logic [4:0]        ext_cs0;
  logic [4:0]        ext_we0;
  logic [4:0][8:0]   ext_addr0;
  logic [4:0][31:0]  ext_wdata0;
  logic [4:0][31:0]  ext_rdata0;
  logic [4:0]        ext_cs1;
  logic [4:0][8:0]   ext_addr1;
  logic [4:0][31:0]  ext_rdata1;

  // MEMORY TEST
  logic              clk_memory_test;
  logic              memtest_request_seen;
  logic [9:0]        memtest_mask;
  logic              memtest_acknowledge;
  logic [29:0]       memtest_status;
  logic [31:0]       memtest_failure;
  logic              test_claim;
  logic              test_active;
  logic [9:0]        test_select;         // bank 0-3 slot, 4-8 extrinsic, 9 metric
  logic              test_we0;
  logic              test_slot_cs0;
  logic              test_ext_cs0;
  logic              test_ext_cs1;
  logic              test_metric_cs1;
  logic [8:0]        test_address;
  logic [4:0]        test_background;
  logic              test_invert;
  logic              test_clear;
  logic              slot_compare_strobe0;
  logic              ext_compare_strobe0;
  logic              ext_compare_strobe1;
  logic              metric_compare_strobe1;
  logic [4:0]        expected_background;
  logic              expected_invert;
  logic [9:0]        fail_pulse0;
  logic [9:0]        fail_pulse1;
  logic [9:0]        port0_fail;
  logic [9:0]        port1_fail;

  // SLOT LOADER
  slot_loader u_slot_loader (
    .clk              (clk_loader),
    .rst_n            (rst_n),
    .s_valid          (s_valid),
    .s_ready          (s_ready),
    .s_data           (s_data),
    .s_last           (s_last),
    .active           (loader_active),
    .cfg_pull_request (cfg_pull_request),
    .cfg_pull_done    (cfg_pull_done),
    .cfg_pulled       (cfg_pulled),
    .load_enable      (load_enable & ~test_claim),
    .cw_loaded        (cw_loaded),
    .cw_config        (cw_config),
    .cw_take          (cw_take),
    .frame_error      (frame_error),
    .ppm              (ppm),
    .weight           (weight),
    .inner_start      (inner_start),
    .fwd_valid        (fwd_slot_valid),
    .fwd_ready        (fwd_slot_ready),
    .fwd_llr          (fwd_slot_llr),
    .bwd_valid        (bwd_slot_valid),
    .bwd_ready        (bwd_slot_ready),
    .bwd_llr          (bwd_slot_llr),
    .edge_rd_request  (edge_rd_request),
    .edge_rd_index    (edge_rd_index),
    .edge_rd_done     (edge_rd_done),
    .edge_rd_data     (edge_rd_data),
    .edge_wr_request  (edge_wr_request),
    .edge_wr_index    (edge_wr_index),
    .edge_wr_data     (edge_wr_data),
    .edge_wr_done     (edge_wr_done),
    .store_request    (store_request),
    .store_write      (store_write),
    .store_word       (store_word),
    .store_wdata      (store_wdata),
    .store_done       (store_done),
    .store_rdata      (store_rdata),
    .slot_cs          (slot_cs),
    .slot_we          (slot_we),
    .slot_addr        (slot_addr),
    .slot_wdata       (slot_wdata),
    .slot_rdata       (slot_rdata)
  );

  // INNER DECODER
  inner_decoder #(
    .LANES(LANES)
  ) u_inner_decoder (
    .clk              (clk_inner),
    .rst_n            (rst_n),
    .start            (inner_start),
    .done             (inner_decoder_done),
    .ppm              (ppm),
    .first_iteration  (first_iteration),
    .fwd_slot_valid   (fwd_slot_valid),
    .fwd_slot_ready   (fwd_slot_ready),
    .fwd_slot_llr     (fwd_slot_llr),
    .bwd_slot_valid   (bwd_slot_valid),
    .bwd_slot_ready   (bwd_slot_ready),
    .bwd_slot_llr     (bwd_slot_llr),
    .fwd_prior_valid  (inner_fwd_valid),
    .fwd_prior_ready  (inner_fwd_ready),
    .fwd_prior        (inner_fwd_prior),
    .bwd_prior_valid  (inner_bwd_valid),
    .bwd_prior_ready  (inner_bwd_ready),
    .bwd_prior        (inner_bwd_prior),
    .ext_valid        (inner_ext_valid),
    .ext_ready        (inner_ext_ready),
    .ext_data         (inner_ext),
    .metric_we        (inner_metric_we),
    .metric_waddr     (inner_metric_waddr),
    .metric_wdata     (inner_metric_wdata),
    .metric_re        (inner_metric_re),
    .metric_raddr     (inner_metric_raddr),
    .metric_rdata     (metric_rdata),
    .edge_rd_request  (inner_edge_rd_request),
    .edge_rd_index    (inner_edge_rd_index),
    .edge_rd_done     (edge_rd_done & ~metric_select_outer),
    .edge_rd_data     (edge_rd_data),
    .edge_wr_request  (inner_edge_wr_request),
    .edge_wr_index    (inner_edge_wr_index),
    .edge_wr_data     (inner_edge_wr_data),
    .edge_wr_done     (edge_wr_done & ~metric_select_outer)
  );

  // INTERLEAVER AND CROSSBAR
  interleaver u_interleaver (
    .clk              (clk_dec),
    .inner_clk        (clk_inner),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .inner_start      (inner_start),
    .outer_start      (outer_start),
    .inner_done       (inner_interleaver_done),
    .outer_done       (outer_interleaver_done),
    .ppm              (ppm),
    .rate             (rate),
    .first_iteration  (first_iteration),
    .inner_fwd_valid  (inner_fwd_valid),
    .inner_fwd_ready  (inner_fwd_ready),
    .inner_fwd_prior  (inner_fwd_prior),
    .inner_bwd_valid  (inner_bwd_valid),
    .inner_bwd_ready  (inner_bwd_ready),
    .inner_bwd_prior  (inner_bwd_prior),
    .inner_ext_valid  (inner_ext_valid),
    .inner_ext_ready  (inner_ext_ready),
    .inner_ext        (inner_ext),
    .outer_fwd_valid  (outer_fwd_valid),
    .outer_fwd_ready  (outer_fwd_ready),
    .outer_fwd_prior  (outer_fwd_prior),
    .outer_bwd_valid  (outer_bwd_valid),
    .outer_bwd_ready  (outer_bwd_ready),
    .outer_bwd_prior  (outer_bwd_prior),
    .outer_ext_valid  (outer_ext_valid),
    .outer_ext_ready  (outer_ext_ready),
    .outer_ext        (outer_ext),
    .ext_cs0          (ext_cs0),
    .ext_we0          (ext_we0),
    .ext_addr0        (ext_addr0),
    .ext_wdata0       (ext_wdata0),
    .ext_rdata0       (ext_rdata0),
    .ext_cs1          (ext_cs1),
    .ext_addr1        (ext_addr1),
    .ext_rdata1       (ext_rdata1)
  );

  // OUTER DECODER
  outer_decoder u_outer_decoder (
    .clk              (clk_outer),
    .rst_n            (rst_n),
    .start            (outer_start),
    .done             (outer_decoder_done),
    .rate             (rate),
    .first_iteration  (first_iteration),
    .fwd_prior_valid  (outer_fwd_valid),
    .fwd_prior_ready  (outer_fwd_ready),
    .fwd_prior        (outer_fwd_prior),
    .bwd_prior_valid  (outer_bwd_valid),
    .bwd_prior_ready  (outer_bwd_ready),
    .bwd_prior        (outer_bwd_prior),
    .ext_valid        (outer_ext_valid),
    .ext_ready        (outer_ext_ready),
    .ext_data         (outer_ext),
    .decision_valid   (outer_decision_valid),
    .decision_ready   (outer_decision_ready),
    .decision_step    (decision_step),
    .decision_bit     (outer_decision_bit),
    .decision_placed  (outer_decision_placed),
    .decision_stored  (outer_decision_stored),
    .metric_we        (outer_metric_we),
    .metric_waddr     (outer_metric_waddr),
    .metric_wdata     (outer_metric_wdata),
    .metric_re        (outer_metric_re),
    .metric_raddr     (outer_metric_raddr),
    .metric_rdata     (metric_rdata),
    .edge_rd_request  (outer_edge_rd_request),
    .edge_rd_index    (outer_edge_rd_index),
    .edge_rd_done     (edge_rd_done & metric_select_outer),
    .edge_rd_data     (edge_rd_data),
    .edge_wr_request  (outer_edge_wr_request),
    .edge_wr_index    (outer_edge_wr_index),
    .edge_wr_data     (outer_edge_wr_data),
    .edge_wr_done     (edge_wr_done & metric_select_outer)
  );

  // DECISION STORE
  decision_store u_decision_store (
    .clk           (clk_store),
    .rst_n         (rst_n),
    .rate          (rate),
    .outer_start   (outer_start),
    .keep          (store_keep),
    .read_back     (store_read_back),
    .busy          (store_busy),
    .in_valid      (outer_decision_valid),
    .in_ready      (outer_decision_ready),
    .in_bit        (outer_decision_bit),
    .in_placed     (outer_decision_placed),
    .in_stored     (outer_decision_stored),
    .out_valid     (decision_valid),
    .out_ready     (decision_ready),
    .out_bit       (decision_bit),
    .store_request (store_request),
    .store_write   (store_write),
    .store_word    (store_word),
    .store_wdata   (store_wdata),
    .store_done    (store_done),
    .store_rdata   (store_rdata)
  );

  // ITERATION CONTROL
  iteration_control u_iteration_control (
    .clk                    (clk_dec),
    .rst_n                  (rst_n),
    .cw_loaded              (cw_loaded),
    .cw_config              (cw_config),
    .cw_take                (cw_take),
    .load_enable            (load_enable),
    .ppm                    (ppm),
    .rate                   (rate),
    .weight                 (weight),
    .first_iteration        (first_iteration),
    .inner_start            (inner_start),
    .inner_decoder_done     (inner_decoder_done),
    .inner_interleaver_done (inner_interleaver_done),
    .outer_start            (outer_start),
    .outer_decoder_done     (outer_decoder_done),
    .outer_interleaver_done (outer_interleaver_done),
    .inner_clock_enable     (inner_clock_enable),
    .outer_clock_enable     (outer_clock_enable),
    .metric_select_outer    (metric_select_outer),
    .store_keep             (store_keep),
    .store_read_back        (store_read_back),
    .store_busy             (store_busy),
    .decision_valid         (decision_valid),
    .decision_ready         (decision_ready),
    .decision_step          (decision_step),
    .decision_bit           (decision_bit),
    .m_valid                (m_valid),
    .m_ready                (m_ready),
    .m_data                 (m_data),
    .m_last                 (m_last),
    .m_error                (m_error),
    .cw_done                (cw_done),
    .cw_error               (cw_error),
    .cw_late_fail           (cw_late_fail),
    .cw_iterations          (cw_iterations),
    .cw_iteration_cycles    (cw_iteration_cycles),
    .busy                   (busy)
  );

  // AHB-LITE REGISTERS
  ahb_registers u_ahb_registers (
    .HCLK                (HCLK),
    .HRESETn             (HRESETn),
    .HSEL                (HSEL),
    .HADDR               (HADDR),
    .HTRANS              (HTRANS),
    .HWRITE              (HWRITE),
    .HSIZE               (HSIZE),
    .HWDATA              (HWDATA),
    .HREADY              (HREADY),
    .HRDATA              (HRDATA),
    .HREADYOUT           (HREADYOUT),
    .HRESP               (HRESP),
    .irq                 (irq),
    .clk_dec             (clk_dec),
    .dec_rst_n           (rst_n),
    .test_mode           (test_mode),
    .cfg_pull_request    (cfg_pull_request),
    .cfg_pull_done       (cfg_pull_done),
    .cfg_pulled          (cfg_pulled),
    .cw_done             (cw_done),
    .cw_error            (cw_error),
    .cw_late_fail        (cw_late_fail),
    .cw_iterations       (cw_iterations),
    .cw_iteration_cycles (cw_iteration_cycles),
    .frame_error         (frame_error),
    .busy                (busy),
    .memtest_request_seen(memtest_request_seen),
    .memtest_mask        (memtest_mask),
    .memtest_acknowledge (memtest_acknowledge),
    .memtest_status      (memtest_status),
    .memtest_failure     (memtest_failure)
  );

  // MEMORY TEST
  // The acknowledge is in the enable because it may have to fall in IDLE,
  // once the request has gone.
  clock_gate u_memory_test_gate (
    .clk        (clk_dec),
    .enable     (memtest_request_seen | test_claim | memtest_acknowledge | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_memory_test)
  );

  memory_test u_memory_test (
    .clk                    (clk_memory_test),
    .rst_n                  (rst_n),
    .request_seen           (memtest_request_seen),
    .mask                   (memtest_mask),
    .acknowledge            (memtest_acknowledge),
    .loader_active          (loader_active),
    .decoder_busy           (busy),
    .m_valid                (m_valid),
    .test_claim             (test_claim),
    .test_active            (test_active),
    .test_select            (test_select),
    .test_we0               (test_we0),
    .test_slot_cs0          (test_slot_cs0),
    .test_ext_cs0           (test_ext_cs0),
    .test_ext_cs1           (test_ext_cs1),
    .test_metric_cs1        (test_metric_cs1),
    .test_address           (test_address),
    .test_background        (test_background),
    .test_invert            (test_invert),
    .test_clear             (test_clear),
    .slot_compare_strobe0   (slot_compare_strobe0),
    .ext_compare_strobe0    (ext_compare_strobe0),
    .ext_compare_strobe1    (ext_compare_strobe1),
    .metric_compare_strobe1 (metric_compare_strobe1),
    .expected_background    (expected_background),
    .expected_invert        (expected_invert),
    .fail_pulse0            (fail_pulse0),
    .fail_pulse1            (fail_pulse1),
    .port0_fail             (port0_fail),
    .port1_fail             (port1_fail),
    .status                 (memtest_status),
    .failure                (memtest_failure)
  );

  // EDGE PORT SELECTION
  assign edge_rd_request = metric_select_outer ? outer_edge_rd_request : inner_edge_rd_request;
  assign edge_rd_index   = metric_select_outer ? outer_edge_rd_index   : inner_edge_rd_index;
  assign edge_wr_request = metric_select_outer ? outer_edge_wr_request : inner_edge_wr_request;
  assign edge_wr_index   = metric_select_outer ? outer_edge_wr_index   : inner_edge_wr_index;
  assign edge_wr_data    = metric_select_outer ? outer_edge_wr_data    : inner_edge_wr_data;

  // METRIC MEMORY SELECTION
  assign metric_we    = metric_select_outer ? outer_metric_we    : inner_metric_we;
  assign metric_waddr = metric_select_outer ? outer_metric_waddr : inner_metric_waddr;
  assign metric_wdata = metric_select_outer ? outer_metric_wdata : inner_metric_wdata;
  assign metric_re    = metric_select_outer ? outer_metric_re    : inner_metric_re;
  assign metric_raddr = metric_select_outer ? outer_metric_raddr : inner_metric_raddr;

  // SLOT MEMORY
  sram_512x32 #(
    .READ_PORT(1'b0)
  ) u_slot_ram0 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (slot_cs[0]),
    .we0    (slot_we[0]),
    .addr0  (slot_addr[0]),
    .wdata0 (slot_wdata[0]),
    .rdata0 (slot_rdata[0]),
    .cs1    (1'b0),
    .addr1  (9'd0),
    .rdata1 (),
    .test_active         (test_active),
    .test_select         (test_select[0]),
    .test_cs0            (test_slot_cs0),
    .test_cs1            (1'b0),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (slot_compare_strobe0),
    .compare_strobe1     (1'b0),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[0]),
    .fail_pulse1         (fail_pulse1[0]),
    .port0_fail          (port0_fail[0]),
    .port1_fail          (port1_fail[0])
  );

  sram_512x32 #(
    .READ_PORT(1'b0)
  ) u_slot_ram1 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (slot_cs[1]),
    .we0    (slot_we[1]),
    .addr0  (slot_addr[1]),
    .wdata0 (slot_wdata[1]),
    .rdata0 (slot_rdata[1]),
    .cs1    (1'b0),
    .addr1  (9'd0),
    .rdata1 (),
    .test_active         (test_active),
    .test_select         (test_select[1]),
    .test_cs0            (test_slot_cs0),
    .test_cs1            (1'b0),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (slot_compare_strobe0),
    .compare_strobe1     (1'b0),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[1]),
    .fail_pulse1         (fail_pulse1[1]),
    .port0_fail          (port0_fail[1]),
    .port1_fail          (port1_fail[1])
  );

  sram_512x32 #(
    .READ_PORT(1'b0)
  ) u_slot_ram2 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (slot_cs[2]),
    .we0    (slot_we[2]),
    .addr0  (slot_addr[2]),
    .wdata0 (slot_wdata[2]),
    .rdata0 (slot_rdata[2]),
    .cs1    (1'b0),
    .addr1  (9'd0),
    .rdata1 (),
    .test_active         (test_active),
    .test_select         (test_select[2]),
    .test_cs0            (test_slot_cs0),
    .test_cs1            (1'b0),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (slot_compare_strobe0),
    .compare_strobe1     (1'b0),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[2]),
    .fail_pulse1         (fail_pulse1[2]),
    .port0_fail          (port0_fail[2]),
    .port1_fail          (port1_fail[2])
  );

  sram_512x32 #(
    .READ_PORT(1'b0)
  ) u_slot_ram3 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (slot_cs[3]),
    .we0    (slot_we[3]),
    .addr0  (slot_addr[3]),
    .wdata0 (slot_wdata[3]),
    .rdata0 (slot_rdata[3]),
    .cs1    (1'b0),
    .addr1  (9'd0),
    .rdata1 (),
    .test_active         (test_active),
    .test_select         (test_select[3]),
    .test_cs0            (test_slot_cs0),
    .test_cs1            (1'b0),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (slot_compare_strobe0),
    .compare_strobe1     (1'b0),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[3]),
    .fail_pulse1         (fail_pulse1[3]),
    .port0_fail          (port0_fail[3]),
    .port1_fail          (port1_fail[3])
  );

  // EXTRINSIC MEMORY
  sram_512x32 u_ext_ram0 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (ext_cs0[0]),
    .we0    (ext_we0[0]),
    .addr0  (ext_addr0[0]),
    .wdata0 (ext_wdata0[0]),
    .rdata0 (ext_rdata0[0]),
    .cs1    (ext_cs1[0]),
    .addr1  (ext_addr1[0]),
    .rdata1 (ext_rdata1[0]),
    .test_active         (test_active),
    .test_select         (test_select[4]),
    .test_cs0            (test_ext_cs0),
    .test_cs1            (test_ext_cs1),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (ext_compare_strobe0),
    .compare_strobe1     (ext_compare_strobe1),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[4]),
    .fail_pulse1         (fail_pulse1[4]),
    .port0_fail          (port0_fail[4]),
    .port1_fail          (port1_fail[4])
  );

  sram_512x32 u_ext_ram1 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (ext_cs0[1]),
    .we0    (ext_we0[1]),
    .addr0  (ext_addr0[1]),
    .wdata0 (ext_wdata0[1]),
    .rdata0 (ext_rdata0[1]),
    .cs1    (ext_cs1[1]),
    .addr1  (ext_addr1[1]),
    .rdata1 (ext_rdata1[1]),
    .test_active         (test_active),
    .test_select         (test_select[5]),
    .test_cs0            (test_ext_cs0),
    .test_cs1            (test_ext_cs1),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (ext_compare_strobe0),
    .compare_strobe1     (ext_compare_strobe1),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[5]),
    .fail_pulse1         (fail_pulse1[5]),
    .port0_fail          (port0_fail[5]),
    .port1_fail          (port1_fail[5])
  );

  sram_512x32 u_ext_ram2 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (ext_cs0[2]),
    .we0    (ext_we0[2]),
    .addr0  (ext_addr0[2]),
    .wdata0 (ext_wdata0[2]),
    .rdata0 (ext_rdata0[2]),
    .cs1    (ext_cs1[2]),
    .addr1  (ext_addr1[2]),
    .rdata1 (ext_rdata1[2]),
    .test_active         (test_active),
    .test_select         (test_select[6]),
    .test_cs0            (test_ext_cs0),
    .test_cs1            (test_ext_cs1),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (ext_compare_strobe0),
    .compare_strobe1     (ext_compare_strobe1),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[6]),
    .fail_pulse1         (fail_pulse1[6]),
    .port0_fail          (port0_fail[6]),
    .port1_fail          (port1_fail[6])
  );

  sram_512x32 u_ext_ram3 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (ext_cs0[3]),
    .we0    (ext_we0[3]),
    .addr0  (ext_addr0[3]),
    .wdata0 (ext_wdata0[3]),
    .rdata0 (ext_rdata0[3]),
    .cs1    (ext_cs1[3]),
    .addr1  (ext_addr1[3]),
    .rdata1 (ext_rdata1[3]),
    .test_active         (test_active),
    .test_select         (test_select[7]),
    .test_cs0            (test_ext_cs0),
    .test_cs1            (test_ext_cs1),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (ext_compare_strobe0),
    .compare_strobe1     (ext_compare_strobe1),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[7]),
    .fail_pulse1         (fail_pulse1[7]),
    .port0_fail          (port0_fail[7]),
    .port1_fail          (port1_fail[7])
  );

  sram_512x32 u_ext_ram4 (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (ext_cs0[4]),
    .we0    (ext_we0[4]),
    .addr0  (ext_addr0[4]),
    .wdata0 (ext_wdata0[4]),
    .rdata0 (ext_rdata0[4]),
    .cs1    (ext_cs1[4]),
    .addr1  (ext_addr1[4]),
    .rdata1 (ext_rdata1[4]),
    .test_active         (test_active),
    .test_select         (test_select[8]),
    .test_cs0            (test_ext_cs0),
    .test_cs1            (test_ext_cs1),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (ext_compare_strobe0),
    .compare_strobe1     (ext_compare_strobe1),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[8]),
    .fail_pulse1         (fail_pulse1[8]),
    .port0_fail          (port0_fail[8]),
    .port1_fail          (port1_fail[8])
  );

  // METRIC MEMORY
  sram_256x32 #(
    .PORT0_READS(1'b0)
  ) u_metric_ram (
    .clk    (clk_dec),
    .rst_n  (rst_n),
    .test_enable (scan_en),
    .cs0    (metric_we),
    .we0    (metric_we),
    .addr0  (metric_waddr),
    .wdata0 (metric_wdata),
    .rdata0 (),
    .cs1    (metric_re),
    .addr1  (metric_raddr),
    .rdata1 (metric_rdata),
    .test_active         (test_active),
    .test_select         (test_select[9]),
    .test_cs0            (test_we0),
    .test_cs1            (test_metric_cs1),
    .test_we0            (test_we0),
    .test_address        (test_address),
    .test_background     (test_background),
    .test_invert         (test_invert),
    .test_clear          (test_clear),
    .compare_strobe0     (1'b0),
    .compare_strobe1     (metric_compare_strobe1),
    .expected_background (expected_background),
    .expected_invert     (expected_invert),
    .fail_pulse0         (fail_pulse0[9]),
    .fail_pulse1         (fail_pulse1[9]),
    .port0_fail          (port0_fail[9]),
    .port1_fail          (port1_fail[9])
  );

  // SCAN OUTPUTS, DRIVEN BY THE CHAINS AFTER STITCHING
  assign scan_out = 12'd0;

  // The specification's rule for the inner and outer gates (section Clock
  // gates): each gated clock runs during its unit's halves and is stopped in
  // the other unit's halves and while the block is idle. The halves never
  // overlap and each lasts thousands of cycles, so four cycles after a half
  // starts the other unit's gate is closed, and four cycles after a codeword
  // is done the outer gate is closed. Only checks: synthesis reads no
  // assertion, and these add no register.
  always_ff @(posedge clk_dec) begin
    if (rst_n && !test_mode) begin
      assert (!inner_start || inner_clock_enable)
        else $error("scppm_decoder: inner half started with the inner clock stopped");
      assert (!outer_start || outer_clock_enable)
        else $error("scppm_decoder: outer half started with the outer clock stopped");
      assert (!$past(outer_start, 4) || !inner_clock_enable)
        else $error("scppm_decoder: inner clock running in an outer half");
      assert (!$past(inner_start, 4) || !outer_clock_enable)
        else $error("scppm_decoder: outer clock running in an inner half");
      assert (!$past(cw_done, 4) || !outer_clock_enable)
        else $error("scppm_decoder: outer clock running after the codeword is done");
    end
  end

endmodule
