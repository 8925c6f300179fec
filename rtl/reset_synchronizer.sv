// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // Scan shift must never reset a flop, so test mode takes the pin directly. The
  // mux is a kit cell under dont_touch because synthesis merged a plain
  // assignment with the logic around it, which gave the pin a path past the
  // flops in functional mode too.
  (* dont_touch = "true" *)
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
