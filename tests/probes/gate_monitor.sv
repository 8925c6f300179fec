// Counter of the cycles in which one clock gate is closed, bound into every clock_gate.
module gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  int cycles = 0;
  int closed = 0;
  realtime first_open = -1;

  // Counted once the clk_dec reset is released, as the gates' enables are then defined.
  always @(posedge clk) begin
    if (scppm_decoder_tb.dut.rst_n === 1'b1) begin
      cycles++;
      if (enable === 1'b0 && test_enable === 1'b0) begin
        closed++;
      end else if (first_open < 0) begin
        first_open = $realtime;
      end
    end
  end

  final begin
    $display("GATE PROBE %m cycles %0d closed %0d first_open %.1f", cycles, closed, first_open);
  end

endmodule
