// 512 x 32 two-port SRAM with registered read data and gated port clocks.
module sram_512x32 #(
  parameter bit READ_PORT = 1'b1   // 0: port 1 unused, clocked in reset alone
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PORT 0, READ OR WRITE
  input  logic        cs0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  // PORT 1, READ
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0_pending;
  logic        port0_clk;
  logic        port1_clk;

  // PORT CLOCKS
  // Each port is clocked in the cycles that issue an access on it and in the cycle
  // after, and during reset. The macro keeps a row's wordline on from an access
  // until its next rising edge, so the edge after every access, taken with the chip
  // select low, closes the row before the other port can write into it.
  logic port0_selected;

  always_ff @(posedge clk) begin
    port0_selected <= cs0;
  end

  clock_gate u_port0_gate (
    .clk        (clk),
    .enable     (cs0 | port0_selected | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (port0_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~cs0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (macro_dout0),
    .clk1   (port1_clk),
    .csb1   (~cs1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // READ DATA
  // Read data leave the macro after the falling edge and are captured at the next
  // rising edge, so a read issued in cycle t is seen in cycle t+2.
  always_ff @(posedge clk) begin
    read0_pending <= cs0 & ~we0;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= macro_dout0;
    end
  end

  // PORT 1
  if (READ_PORT) begin : g_port1
    logic read1_pending;
    logic port1_selected;

    always_ff @(posedge clk) begin
      port1_selected <= cs1;
    end

    clock_gate u_port1_gate (
      .clk        (clk),
      .enable     (cs1 | port1_selected | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (port1_clk)
    );

    always_ff @(posedge clk) begin
      read1_pending <= cs1;
    end

    always_ff @(posedge clk) begin
      if (read1_pending) begin
        rdata1 <= macro_dout1;
      end
    end
  end else begin : g_port1
    // The unused port is clocked during reset alone, with its chip select low, so
    // that no row stays open on it from power-up.
    clock_gate u_port1_gate (
      .clk        (clk),
      .enable     (~rst_n),
      .test_enable(test_enable),
      .gated_clk  (port1_clk)
    );

    assign rdata1 = '0;
  end

  // no read of a word that the other port writes in the same cycle
`ifndef SYNTHESIS
  // The controls can hold their power-up values until the first edge resets
  // them, so the check starts at the second edge.
  logic check_armed;

  initial check_armed = 1'b0;

  always @(posedge clk) begin
    check_armed <= 1'b1;
    if (check_armed && cs0 && we0 && cs1) begin
      assert (addr0 != addr1)
        else $error("sram_512x32: read and write of word %0d in one cycle", addr0);
    end
  end
`endif

endmodule
