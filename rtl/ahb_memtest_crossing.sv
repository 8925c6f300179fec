// Memory test request from HCLK to clk_dec, with the bank mask held while it waits.
module ahb_memtest_crossing (
  // HCLK HALF
  input  logic       HCLK,
  input  logic       hclk_cross_rst_n,   // HRESETn or the clk_dec reset
  input  logic       start,              // a write of 1 to START
  input  logic [9:0] start_mask,
  output logic       taken,              // that write is accepted in this cycle
  output logic       pending,
  output logic [9:0] mask_field,         // MASK as read, zero after a reset
  output logic [9:0] mask,

  // CLK_DEC HALF
  input  logic       clk_dec,
  input  logic       dec_rst_n,
  input  logic       acknowledge,
  output logic       request_seen
);

  logic       request;
  logic       acknowledge_sync;
  logic       mask_valid;
  logic [9:0] mask_hold;

  // HCLK HALF
  // The acknowledge synchronizer resets to 1, so that no START is taken before
  // it has seen the acknowledge. A test that HRESETn alone left running still
  // holds the acknowledge, and a request taken then would be dropped unserved.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (HCLK),
    .rst_n (hclk_cross_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign taken = start & ~request & ~acknowledge_sync;

  always_ff @(posedge HCLK or negedge hclk_cross_rst_n) begin
    if (!hclk_cross_rst_n) begin
      request    <= 1'b0;
      mask_valid <= 1'b0;
    end else if (taken) begin
      request    <= 1'b1;
      mask_valid <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The held mask has no reset. A reset that clears the request leaves
  // request_seen high for two more clk_dec edges, in which the test may still
  // take the mask, so the mask must not change then.
  always_ff @(posedge HCLK) begin
    if (taken) begin
      mask_hold <= start_mask;
    end
  end

  assign pending    = request;
  assign mask_field = mask_valid ? mask_hold : 10'd0;
  assign mask       = mask_hold;

  // CLK_DEC HALF
  synchronizer u_request_sync (
    .clk   (clk_dec),
    .rst_n (dec_rst_n),
    .d     (request),
    .q     (request_seen)
  );

endmodule
