// 256 x 32 two-port SRAM with registered read data, gated port clocks and memory test access.
module sram_256x32 #(
  parameter bit PORT0_READS = 1'b1   // 0: port 0 only writes, rdata0 reads zero
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PORT 0, READ OR WRITE
  input  logic        cs0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  // PORT 1, READ
  input  logic        cs1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1,

  // MEMORY TEST
  input  logic        test_active,
  input  logic        test_select,
  input  logic        test_cs0,
  input  logic        test_cs1,
  input  logic        test_we0,
  input  logic [8:0]  test_address,      // words 256 to 511 take no access
  input  logic [4:0]  test_background,
  input  logic        test_invert,
  input  logic        test_clear,
  input  logic        compare_strobe0,
  input  logic        compare_strobe1,
  input  logic [4:0]  expected_background,
  input  logic        expected_invert,
  output logic        fail_pulse0,
  output logic        fail_pulse1,
  output logic        port0_fail,
  output logic        port1_fail
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read1_pending;
  logic        port0_clk;
  logic        port1_clk;

  // MACRO INPUTS
  // The test drives every input while it holds the memory.
  logic        test_in_range;
  logic        macro_cs0;
  logic        macro_we0;
  logic [7:0]  macro_addr0;
  logic [31:0] macro_din0;
  logic        macro_cs1;
  logic [7:0]  macro_addr1;

  assign test_in_range = test_select & ~test_address[8];

  // TEST DATA
  // Each wrapper forms its own words. Synthesis keeps the pattern module's
  // boundary, since flat synthesis would merge the wrappers' equal pattern logic
  // into 32-bit buses over the macro field.
  logic [31:0] write_word;

  memory_test_pattern u_write_pattern (
    .background (test_background),
    .invert     (test_invert),
    .word       (write_word)
  );

  assign macro_cs0   = test_active ? (test_cs0 & test_in_range) : cs0;
  assign macro_we0   = test_active ? test_we0 : we0;
  assign macro_addr0 = test_active ? test_address[7:0] : addr0;
  assign macro_din0  = test_active ? write_word : wdata0;
  assign macro_cs1   = test_active ? (test_cs1 & test_in_range) : cs1;
  assign macro_addr1 = test_active ? test_address[7:0] : addr1;

  // PORT CLOCKS
  // Each port is clocked in the cycles that issue an access on it and in the cycle
  // after, and during reset. The macro keeps a row's wordline on from an access
  // until its next rising edge, so the edge after every access, taken with the chip
  // select low, closes the row before the other port can write into it.
  logic port0_selected;
  logic port1_selected;

  always_ff @(posedge clk) begin
    port0_selected <= macro_cs0;
    port1_selected <= macro_cs1;
  end

  clock_gate u_port0_gate (
    .clk        (clk),
    .enable     (macro_cs0 | port0_selected | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (port0_clk)
  );

  clock_gate u_port1_gate (
    .clk        (clk),
    .enable     (macro_cs1 | port1_selected | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~macro_cs0),
    .web0   (~macro_we0),
    .wmask0 (4'hf),
    .addr0  (macro_addr0),
    .din0   (macro_din0),
    .dout0  (macro_dout0),
    .clk1   (port1_clk),
    .csb1   (~macro_cs1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

  // READ DATA
  // Read data leave the macro after the falling edge and are captured at the next
  // rising edge, so a read issued in cycle t is seen in cycle t+2.
  always_ff @(posedge clk) begin
    read1_pending <= macro_cs1;
  end

  always_ff @(posedge clk) begin
    if (read1_pending) begin
      rdata1 <= macro_dout1;
    end
  end

  // COMPARE
  // The read-data register of a test read issued in cycle t is compared in
  // cycle t+2. An unknown word counts as a mismatch, so that in simulation a
  // port whose clock never arrives fails too.
  logic [31:0] expected_word;
  logic        mismatch1;

  memory_test_pattern u_expected_pattern (
    .background (expected_background),
    .invert     (expected_invert),
    .word       (expected_word)
  );

  always_comb begin
    mismatch1 = compare_strobe1 & test_select;
    if (rdata1 == expected_word) begin
      mismatch1 = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_pulse1 <= 1'b0;
      port1_fail  <= 1'b0;
    end else begin
      fail_pulse1 <= mismatch1;
      if (test_clear) begin
        port1_fail <= 1'b0;
      end else if (mismatch1) begin
        port1_fail <= 1'b1;
      end
    end
  end

  if (PORT0_READS) begin : g_read0
    logic read0_pending;
    logic mismatch0;

    always_ff @(posedge clk) begin
      read0_pending <= macro_cs0 & ~macro_we0;
    end

    always_ff @(posedge clk) begin
      if (read0_pending) begin
        rdata0 <= macro_dout0;
      end
    end

    always_comb begin
      mismatch0 = compare_strobe0 & test_select;
      if (rdata0 == expected_word) begin
        mismatch0 = 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_pulse0 <= 1'b0;
        port0_fail  <= 1'b0;
      end else begin
        fail_pulse0 <= mismatch0;
        if (test_clear) begin
          port0_fail <= 1'b0;
        end else if (mismatch0) begin
          port0_fail <= 1'b1;
        end
      end
    end
  end else begin : g_no_read0
    assign rdata0      = '0;
    assign fail_pulse0 = 1'b0;
    assign port0_fail  = 1'b0;
  end

  // no read of a word that the other port writes in the same cycle
`ifndef SYNTHESIS
  // The controls can hold their power-up values until the first edge resets
  // them, so the check starts at the second edge.
  logic check_armed;

  initial check_armed = 1'b0;

  always @(posedge clk) begin
    check_armed <= 1'b1;
    if (check_armed && macro_cs0 && macro_we0 && macro_cs1) begin
      assert (macro_addr0 != macro_addr1)
        else $error("sram_256x32: read and write of word %0d in one cycle", macro_addr0);
    end
  end
`endif

endmodule
